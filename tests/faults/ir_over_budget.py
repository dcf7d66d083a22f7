# deliberate bad input for the IR split check: copies of each level's sign-off report with one drop over its share
# usage: ir_over_budget.py OUT [LEVEL=FOLDER ...]; a level without a report gets a generated one within its share
import json
import pathlib
import sys

SHARES = {"dfu": 1.5, "lane": 1.0, "fusion": 1.0}


def item(net, percent, share):
    millivolts = 7.0 * percent
    return {"name": f"drop/{net}", "status": "pass" if percent <= share else "fail",
            "text": f"{percent:.5g} % (at most {share:.5g}), {millivolts:.3g} mV at generated (0, 0)"}


def main(out, *sources):
    folders = {level: pathlib.Path(f"build/signoff/{level}") for level in SHARES}
    for entry in sources:
        level, _, folder = entry.partition("=")
        folders[level] = pathlib.Path(folder)

    for level, share in SHARES.items():
        source = folders[level] / "report.json"
        if source.is_file():
            report = json.loads(source.read_text())
        else:
            report = {"name": level, "generated": "by tests/faults/ir_over_budget.py, without a sign-off run",
                      "checks": {"ir": {"status": "pass", "items": [item(net, 0.6 * share, share) for net in ("VDD", "VSS")]}}}
        if level == "lane":
            items = report["checks"]["ir"]["items"]
            items[0] = item(items[0]["name"].removeprefix("drop/"), share + 0.4, share)
        target = pathlib.Path(out) / level
        target.mkdir(parents=True, exist_ok=True)
        (target / "report.json").write_text(json.dumps(report, indent=1) + "\n")
        print(f"ir_over_budget: {target / 'report.json'} from {source if source.is_file() else 'nothing'}")


if __name__ == "__main__":
    main(*sys.argv[1:])
