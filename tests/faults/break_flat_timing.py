# deliberate bad inputs for the flat timing run: an unlinked cell, a cut netlist, a constraint that matches nothing
# and an extraction that annotates only the core clock's port net
# usage: break_flat_timing.py OUT [LANE_NETLIST [SDC]]
import pathlib
import re
import sys


def main(out, netlist="build/lane/6_final.v", sdc="constraints/dfu_func.sdc"):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    text = pathlib.Path(netlist).read_text()

    cell = re.search(r"^(\s*)(\w+_ASAP7_75t_\w+)(\s+)", text, re.M)
    if not cell:
        sys.exit(f"break_flat_timing: no ASAP7 cell in {netlist}")
    (out / "unlinked.v").write_text(text[:cell.start(2)] + "NO_SUCH_CELL_ASAP7_75t_L" + text[cell.end(2):])
    (out / "cut.v").write_text(text[:len(text) * 3 // 5])
    (out / "unmatched.sdc").write_text(f"source {pathlib.Path(sdc).resolve()}\nset_load 5 [get_ports no_such_port]\n")
    (out / "one_net.spef").write_text("\n".join([
        '*SPEF "ieee 1481-1999"', '*DESIGN "dfu_top"', '*DATE ""', '*VENDOR ""', '*PROGRAM ""', '*VERSION ""',
        '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER |", "*DELIMITER :", "*BUS_DELIMITER []",
        "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "",
        "*D_NET clk_core 0.001", "*CONN", "*P clk_core I", "*CAP", "1 clk_core 0.001", "*END", ""]))
    print(f"break_flat_timing: unlinked.v ({cell.group(2)} renamed), cut.v, unmatched.sdc and one_net.spef in {out}")


if __name__ == "__main__":
    main(*sys.argv[1:])
