#!/usr/bin/env python3
# deliberate bad inputs for the reset simulation: a copy of one RTL file with one control register left without reset
import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

FAULTS = {
    "apb-error": ("rtl/dfu_apb_slave.sv", "slave_run", "error <= 1'b0;"),
    "stream-valid": ("rtl/dfu_stream_slice.sv", "rst_n", "out_valid <= 1'b0;"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", type=Path)
    parser.add_argument("--fault", required=True, choices=sorted(FAULTS))
    arguments = parser.parse_args()

    name, reset, statement = FAULTS[arguments.fault]
    source = ROOT / name
    text = source.read_text()
    block = re.search(rf"if \(!{reset}\) begin\n(.*?)\n\s*end else begin", text, re.DOTALL)
    if not block or statement not in block.group(1):
        print(f"no '{statement}' under the reset in {source}")
        return 1
    start, end = block.span(1)
    lines = [line for line in block.group(1).split("\n") if statement not in line]
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text[:start] + "\n".join(lines) + text[end:])
    print(f"{arguments.copy}: {name} without '{statement}' under its reset")
    return 0


if __name__ == "__main__":
    sys.exit(main())
