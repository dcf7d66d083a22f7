#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests/reset/dfu_reset_tb.sv"
MODELS = [ROOT / "rtl/sim/fakeram7_256x34.sv", ROOT / "rtl/sim/fakeregfile_64x64.sv",
          ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv"]
BLACK_BOXES = ["fakeram7_256x34", "fakeregfile_64x64", "ICGx1_ASAP7_75t_R"]


class Failure(Exception):
    pass


def run(command, tool, log, timeout):
    if shutil.which(command[0]) is None:
        raise Failure(f"{tool} is not installed")
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            raise Failure(f"{tool} ran past {timeout} s, see {log}")
    if result.returncode != 0:
        raise Failure(f"{tool} failed with exit code {result.returncode}, see {log}")


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation of dfu_top in Icarus")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--timeout", type=int, default=1200)
    parser.add_argument("plusargs", nargs="*", help="bench plusargs, for example +core_reset_ns=80")
    arguments = parser.parse_args()

    started = time.time()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads((ROOT / "design.json").read_text())
        files = [ROOT / name for name in design["files"]]
        for entry in arguments.replace:
            original, copy = entry.split("=", 1)
            original = (ROOT / original).resolve()
            if original not in files:
                raise Failure(f"{original} is not an RTL file of design.json")
            files[files.index(original)] = Path(copy).resolve()
        for path in files + MODELS + [BENCH]:
            if not path.exists():
                raise Failure(f"{path} does not exist")

        # Icarus cannot read the RTL itself (unpacked arrays of packed vectors, arrays driven both by assign
        # and always_ff, variable indices in constant contexts), so slang elaborates it and yosys writes it
        # as plain Verilog. Its muxes merge unknown selects bit by bit, which is more pessimistic than an if.
        netlist = out / "dfu_top_rtl.v"
        black_boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
        sources = " ".join(str(path) for path in files + MODELS)
        script = out / "convert.ys"
        script.write_text(
            f"read_slang -D SYNTHESIS --top {design['top']} {black_boxes} {sources}\n"
            f"hierarchy -top {design['top']}\n"
            "proc\n"
            "bwmuxmap\n"
            "opt_clean\n"
            f"write_verilog -noattr {netlist}\n")
        if netlist.exists():
            netlist.unlink()
        run(["yosys", "-q", str(script)], "yosys", out / "convert.log", arguments.timeout)
        text = netlist.read_text()
        # every flop must start unknown
        if re.search(r"^\s*initial\b", text, re.MULTILINE) or re.search(r"^\s*reg\b[^;]*=", text, re.MULTILINE):
            raise Failure(f"{netlist} gives a register an initial value")
        converted = time.time()

        image = out / "dfu_reset_tb.vvp"
        models = [str(path) for path in MODELS]
        run(["iverilog", "-g2012", "-s", "dfu_reset_tb", "-o", str(image), str(netlist)] + models + [str(BENCH)],
            "iverilog", out / "iverilog.log", arguments.timeout)
        compiled = time.time()
        log = out / "simulation.log"
        run(["vvp", "-n", str(image)] + arguments.plusargs, "vvp", log, arguments.timeout)
        finished = time.time()
    except Failure as error:
        print(f"FAIL {error}")
        print("RESET FAIL")
        return 1

    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith(("rst_", "RESET", "STATUS")) or "samples after reset" in line:
            print(line)
    print(f"time: conversion {converted - started:.0f} s, iverilog {compiled - converted:.0f} s, "
          f"simulation {finished - compiled:.0f} s")
    verdicts = [line for line in lines if line in ("RESET PASS", "RESET FAIL")]
    if verdicts == ["RESET PASS"] and not any(line.startswith("RESET ERROR") for line in lines):
        return 0
    if not verdicts:
        print("FAIL the bench did not finish")
        print("RESET FAIL")
    return 1

if __name__ == "__main__":
    sys.exit(main())
