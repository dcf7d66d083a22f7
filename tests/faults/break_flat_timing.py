# deliberate bad inputs for the flat timing run: an unlinked cell, a cut netlist and a constraint that matches nothing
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
    print(f"break_flat_timing: unlinked.v ({cell.group(2)} renamed), cut.v and unmatched.sdc in {out}")


if __name__ == "__main__":
    main(*sys.argv[1:])
