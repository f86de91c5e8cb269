#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_NS = 0.4
FIGURE = "setup_slack_ns"

# Stage, log under the results folder, and the lines that give its worst setup slack, the last of each counting.
# The first line is the functional view, after the stage's margin, with the test pins held as sign-off holds
# them. A log from before that report has only the second, which carries no margin.
MARGIN = r"^{stage}: func setup wns \S+ at slow, (\S+) after a margin"
STAGES = [
    ("placement", "place/place.log", [MARGIN.format(stage="place"), r"^worst slack max (\S+)"]),
    ("clock tree", "cts/cts.log", [MARGIN.format(stage="cts"), r"^cts: setup wns (\S+)"]),
    ("global route", "route/route.log",
     [MARGIN.format(stage="global_route_repaired"), r"^global_route_repaired: setup wns (\S+)"]),
]

def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(1)


def stage_slack(results, log, patterns):
    path = results / log
    if not path.is_file():
        fail(f"{path} does not exist")
    text = path.read_text(errors="replace")
    for index, pattern in enumerate(patterns):
        found = re.findall(pattern, text, re.M)
        if found:
            return float(found[-1]), index == 0
    fail(f"{path} has no line matching '{patterns[-1]}'")


def signoff_slack(report):
    data = json.loads(report.read_text())
    figures = dict(data.get("figures", {}))
    for check in data.get("checks", {}).values():
        figures.update(check.get("figures", {}))
    if FIGURE not in figures:
        return None
    # sign-off records each figure with its value, older reports give the number alone
    value = figures[FIGURE]
    if isinstance(value, dict):
        value = value["value"]
    return float(value), f"sign-off's {FIGURE} in {report}"


def report_slack(path):
    text = path.read_text(errors="replace")
    found = re.findall(r"^\S+: func setup wns (\S+)", text, re.M)
    view = "functional view"
    if not found:
        found = re.findall(r"^(?:\S+: setup wns|worst slack max) (\S+)", text, re.M)
        view = "older log without the functional view"
    if not found:
        fail(f"{path} gives no worst setup slack")
    return float(found[-1]), f"the last figure of {path}, {view}"


def main():
    parser = argparse.ArgumentParser(description="compare each stage's setup slack with the extracted post-route slack")
    parser.add_argument("--results", type=Path, default=ROOT / "build", help="folder of the stage logs")
    parser.add_argument("--report", type=Path, help="sign-off's report.json")
    parser.add_argument("--timing", type=Path, help="a timing report of the routed block with extracted parasitics")
    args = parser.parse_args()

    # sign-off's figure where its slack check has run, else the routed block's own timing report
    found = signoff_slack(args.report) if args.report and args.report.is_file() else None
    if found is None and args.timing:
        if not args.timing.is_file():
            fail(f"{args.timing} does not exist")
        found = report_slack(args.timing)
    if found is None:
        fail("neither sign-off's report.json nor a timing report gives the routed block's setup slack")
    final, source = found

    print(f"{'stage':<13} {'slack ns':>9} {'final ns':>9} {'margin ns':>10}  verdict")
    failures = []
    for name, log, patterns in STAGES:
        slack, functional = stage_slack(args.results, log, patterns)
        margin = final - slack
        if margin < 0:
            verdict = "optimistic"
            failures.append(f"{name}: {slack:.3f} ns is {-margin:.3f} ns above the final {final:.3f} ns")
        elif margin > LIMIT_NS:
            verdict = "too pessimistic"
            failures.append(f"{name}: {slack:.3f} ns is {margin:.3f} ns below the final {final:.3f} ns, "
                            f"beyond {LIMIT_NS} ns")
        else:
            verdict = "ok"
        if not functional:
            verdict += ", older log without the functional view"
        print(f"{name:<13} {slack:>9.3f} {final:>9.3f} {margin:>10.3f}  {verdict}")
    print(f"stage_margins: final figure from {source}")
    for message in failures:
        print(f"stage_margins: FAIL {message}")
    if failures:
        sys.exit(1)
    print("stage_margins: pass")


if __name__ == "__main__":
    main()
