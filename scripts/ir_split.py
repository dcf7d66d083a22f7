import argparse
import json
import pathlib
import re
import sys

LEVELS = {"dfu": "top", "lane": "partition", "fusion": "partition"}
ITEM = re.compile(r"^(\d+(?:\.\d+)?(?:e[+-]?\d+)?) % \(at most [^)]*\), (\d+(?:\.\d+)?(?:e[+-]?\d+)?) mV at (.+)$")


def fail(message):
    print(f"IR FAIL: {message}")
    sys.exit(1)


def budget(specification):
    """The total per rail and the top's and a partition's shares, as the specification states them."""
    text = " ".join(pathlib.Path(specification).read_text().split())
    total = re.search(r"Static IR drop may reach (\d+(?:\.\d+)?)% of the supply on each rail in all", text)
    shares = re.search(r"shared out as (\d+(?:\.\d+)?)% for the top's mesh and (\d+(?:\.\d+)?)% within each partition", text)
    if not total or not shares:
        fail(f"{specification} states no IR-drop budget split between the levels")
    return float(total.group(1)), {"top": float(shares.group(1)), "partition": float(shares.group(2))}


def drops(level, folder):
    """The worst drop in percent of each supply net, from the ir check of the level's report."""
    path = pathlib.Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{level}: no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{level}: {path} is not JSON ({error})")
    check = report.get("checks", {}).get("ir")
    if not check:
        fail(f"{level}: {path} holds no ir check")
    found = {}
    for item in check.get("items", []):
        net = item.get("name", "").removeprefix("drop/")
        match = ITEM.match(item.get("text", ""))
        if not item.get("name", "").startswith("drop/") or not match:
            fail(f"{level}: unparsed ir item in {path}: {item.get('name')}: {item.get('text')}")
        if item.get("status") == "error":
            fail(f"{level}: the ir check could not measure {net}: {item.get('text')}")
        found[net] = (float(match.group(1)), float(match.group(2)), match.group(3))
    if not found:
        fail(f"{level}: the ir check in {path} measured no supply net")
    return found


def main():
    parser = argparse.ArgumentParser(description="each level's static IR drop against its share, and their sum against the whole")
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's sign-off output folder (default build/signoff/LEVEL)")
    parser.add_argument("--specification", default="doc/specification.rst")
    arguments = parser.parse_args()

    folders = {level: f"build/signoff/{level}" for level in LEVELS}
    for entry in arguments.report:
        level, _, folder = entry.partition("=")
        if level not in LEVELS or not folder:
            fail(f"--report {entry}: give one of {', '.join(LEVELS)} and a folder")
        folders[level] = folder

    total, shares = budget(arguments.specification)
    if shares["top"] + shares["partition"] > total:
        fail(f"the shares {shares['top']}% and {shares['partition']}% exceed the {total}% per rail")

    # each level against its share
    measured = {level: drops(level, folder) for level, folder in folders.items()}
    faults = 0
    for level, nets in measured.items():
        share = shares[LEVELS[level]]
        for net, (percent, millivolts, where) in sorted(nets.items()):
            verdict = "ok" if percent <= share else "over"
            faults += verdict == "over"
            print(f"{level:7} {net:4} {percent:6.3f}% {millivolts:7.2f} mV  share {share}%  {verdict}  at {where}")

    # drops add: the top's worst on a rail plus the worst inside any partition
    top = measured["dfu"]
    for net in sorted(top):
        missing = [level for level in folders if net not in measured[level]]
        if missing:
            fail(f"{net} is measured at the top but not in {', '.join(missing)}")
        inside = max((measured[level][net][0], level) for level in folders if LEVELS[level] == "partition")
        whole = top[net][0] + inside[0]
        verdict = "ok" if whole <= total else "over"
        faults += verdict == "over"
        print(f"sum     {net:4} {whole:6.3f}% (top {top[net][0]:.3f}% + {inside[1]} {inside[0]:.3f}%)  budget {total}%  {verdict}")

    if faults:
        fail(f"{faults} drops over their budget")
    print(f"IR PASS: every level within its share and every rail within {total}%")


if __name__ == "__main__":
    main()
