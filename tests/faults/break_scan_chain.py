#!/usr/bin/env python3
# deliberate bad inputs for the scan flush: a copy of a stitched netlist with one chain broken
import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def pin(block, name):
    match = re.search(rf"\.{name}\(([^()]*)\)", block)
    return match.group(1).strip() if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", type=Path)
    parser.add_argument("copy", type=Path)
    parser.add_argument("--fault", required=True, choices=["scan-input", "scan-enable", "clock-gate"],
                        help="scan-input ties one flop's SI to 0, scan-enable ties one flop's SE to 0, "
                             "clock-gate ties one clock gate's SE to 0")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    instances = list(INSTANCE.finditer(text))
    if arguments.fault == "clock-gate":
        candidates = [match for match in instances if match.group(2).startswith("ICG")]
        target_pin = "SE"
    else:
        candidates = [match for match in instances if match.group(2).startswith("SDFH")]
        target_pin = "SI" if arguments.fault == "scan-input" else "SE"
        if arguments.fault == "scan-enable":
            # a flop whose D is its SI net would shift correctly with SE at 0
            candidates = [match for match in candidates if pin(match.group(4), "D") != pin(match.group(4), "SI")]
    if not candidates:
        print(f"no instance for fault {arguments.fault} in {arguments.netlist}")
        return 1

    victim = candidates[len(candidates) // 2]
    block = victim.group(4)
    if pin(block, target_pin) is None:
        print(f"{victim.group(3)} has no {target_pin} pin connection")
        return 1
    broken = re.sub(rf"\.{target_pin}\([^()]*\)", f".{target_pin}(1'b0)", block, count=1)
    start, end = victim.span(4)
    arguments.copy.parent.mkdir(parents=True, exist_ok=True)
    arguments.copy.write_text(text[:start] + broken + text[end:])
    print(f"{arguments.fault}: {victim.group(2)} {victim.group(3)} pin {target_pin} "
          f"'{pin(block, target_pin)}' tied to 1'b0 in {arguments.copy}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
