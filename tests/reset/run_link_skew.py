#!/usr/bin/env python3
import argparse
import itertools
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from run_reset import Failure, run  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests/reset/link_skew_tb.sv"
SOURCES = ["rtl/dfu_pkg.sv", "rtl/dfu_sync_2ff.sv", "rtl/dfu_reset_sync.sv", "rtl/dfu_apb_slave.sv",
           "rtl/dfu_config_link.sv"]
FIELDS = ["phase", "request", "run", "fields", "acknowledge", "response", "pin", "sync", "fall", "drop", "start"]

# masters as (drop, start): the dropping master's write has its setup after E(-drop) and is let go at the
# fall, the starting master's write has its setup after E(start); 0 leaves that master out
MASTERS = [(0, 1), (0, 2), (0, 3), (1, 1), (2, 1), (3, 1)]
DELAYS = range(0, 1001, 100)


def sweep():
    cases = []

    # request against link_run at every phase, the pin mid-cycle
    for phase, request, run, (drop, start) in itertools.product(range(0, 1000, 20), DELAYS, DELAYS, MASTERS):
        cases.append((phase, request, run, 1000, 500, 1000, 0, 0, 4700, drop, start))

    # the pin close to clk_apb edges, with its two wires, the fields and the way back at both ends
    skews = [(0, 100), (1000, 0), (0, 1000), (500, 500)]
    for fall, pin, sync, fields, back, phase, (request, run), (drop, start) in itertools.product(
            [100, 900, 4700, 9100, 9900], [0, 1000], [0, 1000], [0, 1000], [0, 1000], [80, 500, 920], skews, MASTERS):
        cases.append((phase, request, run, fields, back, back, pin, sync, fall, drop, start))
    return cases


def parse_case(text):
    values = {}
    for item in text.split():
        name, _, value = item.partition("=")
        if name not in FIELDS or not re.fullmatch(r"-?[0-9]+", value):
            raise Failure(f"bad case field '{item}', expected NAME=PS with NAME one of {' '.join(FIELDS)}")
        values[name] = int(value)
    defaults = {"fields": 1000, "acknowledge": 500, "response": 1000, "pin": 0, "sync": 0, "fall": 4700,
                "drop": 0, "start": 2}
    missing = [name for name in FIELDS if name not in values and name not in defaults]
    if missing:
        raise Failure(f"case '{text}' lacks {' '.join(missing)}")
    return tuple(values.get(name, defaults.get(name)) for name in FIELDS)


def summarize(failures):
    by_master = defaultdict(set)
    by_reason = defaultdict(set)
    second_path = defaultdict(list)
    for line in failures:
        match = re.match(r"FAIL (.*?): (.*)", line)
        values = dict(item.split("=") for item in match.group(1).split())
        by_master[(values["drop"], values["start"])].add(match.group(1))
        by_reason[re.sub(r"(0x)?[0-9a-fx]*[0-9][0-9a-fx]*", "N", match.group(2))].add(match.group(1))
        if values["drop"] == "0" and values["start"] == "2" and values["fall"] == "4700" and values["pin"] == "0" \
                and values["sync"] == "0" and values["fields"] == "1000" and "performed during the APB reset" in line:
            point = (int(values["phase"]), int(values["request"]), int(values["run"]))
            if point not in second_path[int(values["run"]) - int(values["request"])]:
                second_path[int(values["run"]) - int(values["request"])].append(point)
    for (drop, start), names in sorted(by_master.items()):
        print(f"failing cases with drop={drop} start={start}: {len(names)}")
    for reason, names in sorted(by_reason.items(), key=lambda item: -len(item[1])):
        print(f"{len(names):6d} cases: {reason}")
    if second_path:
        print("write first sampled at E3, pin mid-cycle, performed during the reset, by link_run minus request delay:")
        for skew, points in sorted(second_path.items()):
            phases = sorted({phase for phase, _, _ in points})
            print(f"  {skew:+5d} ps: {len(points)} points, phases {phases[0]} to {phases[-1]} ps, "
                  f"for example phase={points[0][0]} request={points[0][1]} run={points[0][2]}")


def main():
    parser = argparse.ArgumentParser(description="APB reset against skewed crossing wires, in Icarus")
    parser.add_argument("--out", type=Path, required=True, help="work folder")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--case", action="append", default=[], metavar="NAME=PS ...",
                        help="run this case instead of the sweep, for example 'phase=80 request=0 run=100'")
    parser.add_argument("--jobs", type=int, default=3, choices=[1, 2, 3])
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.time()
    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        files = [ROOT / name for name in SOURCES]
        for entry in arguments.replace:
            original, copy = entry.split("=", 1)
            original = (ROOT / original).resolve()
            if original not in files:
                raise Failure(f"{original} is not simulated here")
            files[files.index(original)] = Path(copy).resolve()
        for path in files + [BENCH]:
            if not path.exists():
                raise Failure(f"{path} does not exist")

        image = out / "link_skew_tb.vvp"
        if image.exists():
            image.unlink()
        run(["iverilog", "-g2012", "-s", "link_skew_tb", "-o", str(image)] + [str(path) for path in files + [BENCH]],
            "iverilog", out / "iverilog.log", arguments.timeout)
        compiled = time.time()

        cases = [parse_case(text) for text in arguments.case] if arguments.case else sweep()
        jobs = min(arguments.jobs, len(cases))
        if shutil.which("vvp") is None:
            raise Failure("vvp is not installed")
        processes = []
        for job in range(jobs):
            part = cases[job::jobs]
            case_file = out / f"cases_{job}.txt"
            case_file.write_text("".join(" ".join(str(value) for value in case) + "\n" for case in part))
            log = out / f"simulation_{job}.log"
            handle = open(log, "w")
            process = subprocess.Popen(["vvp", "-n", str(image), f"+cases={case_file}"], stdout=handle,
                                       stderr=subprocess.STDOUT, cwd=ROOT)
            processes.append((process, handle, log, len(part)))
        for process, handle, log, _ in processes:
            try:
                process.wait(timeout=max(1, arguments.timeout - (time.time() - compiled)))
            except subprocess.TimeoutExpired:
                for other, _, _, _ in processes:
                    other.kill()
                raise Failure(f"vvp ran past {arguments.timeout} s, see {log}")
            finally:
                handle.close()
        finished = time.time()

        failures = []
        errors = []
        closest = []
        for process, _, log, count in processes:
            lines = log.read_text().splitlines()
            failing = [line for line in lines if line.startswith("FAIL ")]
            failures += failing
            errors += [line for line in lines if line.startswith("LINK SKEW ERROR")]
            verdicts = [line for line in lines if line in ("LINK SKEW PASS", "LINK SKEW FAIL")]
            totals = [line for line in lines if line.startswith("CASES ")]
            closest += [int(line.split()[2]) for line in lines if line.startswith("CLOSEST TOGGLE ")]
            if process.returncode != 0 or len(verdicts) != 1 or not totals or int(totals[-1].split()[1]) != count:
                errors.append(f"{log} did not run its {count} cases to the end")
            elif verdicts == ["LINK SKEW PASS"] and failing:
                errors.append(f"{log} passes with failing cases")
    except Failure as error:
        print(f"FAIL {error}")
        print("LINK SKEW FAIL")
        return 1

    (out / "failures.txt").write_text("".join(line + "\n" for line in failures))
    failed = len({re.match(r"FAIL (.*?): ", line).group(1) for line in failures})
    print(f"cases: {len(cases)}, failed: {failed}")
    toggles = [value for value in closest if value >= 0]
    if toggles:
        print(f"closest request toggle before the fall of link_run: {min(toggles)} ps")
    for line in errors:
        print(line)
    if failures:
        summarize(failures)
        for line in failures[:10]:
            print(line)
        print(f"all failures in {out / 'failures.txt'}")
    print(f"time: iverilog {compiled - started:.0f} s, simulation {finished - compiled:.0f} s in {jobs} jobs")
    if failures or errors:
        print("LINK SKEW FAIL")
        return 1
    print("LINK SKEW PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
