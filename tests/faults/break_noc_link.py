# deliberate bad input for the NoC stage check: the last flop before one link output becomes a buffer
# usage: break_noc_link.py NETLIST OUTPUT [PORT]

import re
import sys

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+\s|[^\s;]+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main(source, target, port="noc_n_data[7]", top="dfu_top"):
    with open(source) as stream:
        text = stream.read()

    # the top module alone, since net names repeat in other modules
    begin = re.search(rf"^module {top}\b", text, re.M)
    if not begin:
        sys.exit(f"break_noc_link: no module {top} in {source}")
    end = text.index("endmodule", begin.end())

    drivers = {}
    instances = {}
    for match in INSTANCE.finditer(text, begin.end(), end):
        cell, name, body = match.group(2), match.group(3).strip(), match.group(4)
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[name] = (match, cell, pins)
        for pin in ("Y", "QN", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name

    # from the port back through buffers and inverters to its flop
    net = port
    for _ in range(20):
        if net not in drivers:
            sys.exit(f"break_noc_link: no driver of {net}")
        match, cell, pins = instances[drivers[net]]
        if "DFF" in cell or cell.startswith("SDF"):
            break
        if not (cell.startswith("BUF") or cell.startswith("INV") or cell.startswith("HB")):
            sys.exit(f"break_noc_link: {port} is driven through {cell}")
        net = pins["A"]
    else:
        sys.exit(f"break_noc_link: no flop found before {port}")

    output = pins.get("QN", pins.get("Q"))
    replacement = f"{match.group(1)}BUFx2_ASAP7_75t_L {match.group(3).strip()} (\n    .A({pins['D']} ),\n    .Y({output} )\n  );"
    with open(target, "w") as stream:
        stream.write(text[:match.start()] + replacement + text[match.end():])
    print(f"break_noc_link: {match.group(3).strip()} ({cell}) before {port} is now a buffer in {target}")


if __name__ == "__main__":
    main(*sys.argv[1:])
