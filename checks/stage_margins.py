#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LIMIT_NS = 0.4
FIGURE = "setup_slack_ns"

# stage, log under the results folder, the line that gives its worst setup slack, and which one counts
STAGES = [
    ("placement", "place/place.log", r"^worst slack max (\S+)", 0),
    ("clock tree", "cts/cts.log", r"^cts: setup wns (\S+)", -1),
    ("global route", "route/route.log", r"^global_route_repaired: setup wns (\S+)", -1),
]

def fail(message):
    print(f"stage_margins: FAIL {message}")
    sys.exit(1)


def stage_slack(results, log, pattern, which):
    path = results / log
    if not path.is_file():
        fail(f"{path} does not exist")
    found = re.findall(pattern, path.read_text(errors="replace"), re.M)
    if not found:
        fail(f"{path} has no line matching '{pattern}'")
    return float(found[which])


def signoff_slack(report):
    data = json.loads(report.read_text())
    figures = dict(data.get("figures", {}))
    for check in data.get("checks", {}).values():
        figures.update(check.get("figures", {}))
    if FIGURE not in figures:
        return None
    return float(figures[FIGURE]), f"sign-off's {FIGURE} in {report}"


def report_slack(path):
    found = re.findall(r"^(?:\S+: setup wns|worst slack max) (\S+)", path.read_text(errors="replace"), re.M)
    if not found:
        fail(f"{path} gives no worst setup slack")
    return float(found[-1]), f"the last figure of {path}"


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
    for name, log, pattern, which in STAGES:
        slack = stage_slack(args.results, log, pattern, which)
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
        print(f"{name:<13} {slack:>9.3f} {final:>9.3f} {margin:>10.3f}  {verdict}")
    print(f"stage_margins: final figure from {source}")
    for message in failures:
        print(f"stage_margins: FAIL {message}")
    if failures:
        sys.exit(1)
    print("stage_margins: pass")


if __name__ == "__main__":
    main()
