#!/usr/bin/env python3
"""Mutants of a change's new logic, each run through sign-off's bench check.

Each mutant is a patch that applies to the checkout's sources, or, for an engineering change made on a copy,
after the change's own patches. For each, the sources are copied and patched, the sign-off configuration is
copied with its design and models pointed at that copy, and sign-off runs the bench alone. A mutant is caught when any run of the bench fails. The script fails when a
mutant survives, and when a bench did not run at all (a mutant that does not build, a missing report).
"""

import argparse
import json
import re
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path


def prepare(mutant, args):
    folder = args.out / mutant.stem
    if folder.exists():
        shutil.rmtree(folder)
    patches = folder / "patches"
    patches.mkdir(parents=True)
    for patch in sorted(args.change.glob("*.patch")) if args.change else []:
        shutil.copy2(patch, patches / patch.name)
    # named to sort after the change's patches
    shutil.copy2(mutant, patches / f"zz_{mutant.name}")
    source = folder / "src"
    result = subprocess.run([sys.executable, str(Path(__file__).parent / "apply_patch.py"), str(patches), str(source)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return None, f"does not apply: {result.stderr.strip() or result.stdout.strip()}"
    text = args.config.read_text()
    text = re.sub(r'^name = .*$', f'name = "{args.config.stem}_{mutant.stem}"', text, count=1, flags=re.M)
    if args.eco_src:
        prefix = args.eco_src.as_posix().rstrip("/") + "/"
        if prefix not in text:
            return None, f"the configuration names nothing under {prefix}"
        text = text.replace(prefix, source.as_posix() + "/")
    else:
        # the checkout's own configuration names the design and the memory model from the root
        for name in ('"design.json"', '"tb/models/'):
            if name not in text:
                return None, f"the configuration does not name {name}"
            text = text.replace(name, f'"{source.as_posix()}/{name[1:]}')
    config = folder / "config.toml"
    config.write_text(text)
    return config, None


def run(mutant, args):
    config, problem = prepare(mutant, args)
    if problem:
        return mutant.stem, "not run", problem
    folder = config.parent
    with open(folder / "signoff.log", "w") as log:
        subprocess.run(["signoff", "run", str(config), "--only", "bench", "--out", str(folder / "signoff")],
                       stdout=log, stderr=subprocess.STDOUT)
    report = folder / "signoff" / "report.json"
    if not report.exists():
        return mutant.stem, "not run", f"no report, see {folder / 'signoff.log'}"
    items = json.loads(report.read_text())["checks"].get("bench", {}).get("items", [])
    runs = [item for item in items if item["name"].startswith("run/")]
    if not runs:
        errors = "; ".join(item.get("text", "") for item in items)[:200]
        return mutant.stem, "not run", f"the bench ran no test: {errors}"
    failed = [item for item in runs if item["status"] != "pass"]
    if failed:
        first = failed[0]
        return mutant.stem, "caught", f"{len(failed)} of {len(runs)} runs fail, first {first['name'][4:]}: " \
            f"{first['text'][:150]}"
    return mutant.stem, "survived", f"all {len(runs)} runs pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mutants", type=Path, required=True, help="folder of mutant patches")
    parser.add_argument("--change", type=Path, help="folder of an engineering change's patches, applied first")
    parser.add_argument("--config", type=Path, required=True, help="the sign-off configuration")
    parser.add_argument("--eco-src", type=Path, help="the change's patched copy that the configuration names")
    parser.add_argument("--out", type=Path, required=True, help="folder for the mutants' copies and runs")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if (args.change is None) != (args.eco_src is None):
        sys.exit("run_mutants: --change and --eco-src go together")

    mutants = sorted(args.mutants.glob("*.patch"))
    if not mutants:
        sys.exit(f"run_mutants: no mutants in {args.mutants}")
    args.out.mkdir(parents=True, exist_ok=True)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda mutant: run(mutant, args), mutants))

    for name, verdict, text in results:
        print(f"{name:18} {verdict:9} {text}")
    counts = {verdict: sum(1 for result in results if result[1] == verdict) for verdict in ("caught", "survived", "not run")}
    print(f"run_mutants: {len(results)} mutants, {counts['caught']} caught, {counts['survived']} survived, "
          f"{counts['not run']} not run")
    if counts["survived"] or counts["not run"]:
        sys.exit(1)


if __name__ == "__main__":
    main()
