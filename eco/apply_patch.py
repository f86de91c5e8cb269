#!/usr/bin/env python3
"""Copy the checkout's sources into a build folder and apply one engineering change's patches to the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

SOURCES = ["design.json", "rtl", "tb", "model", "checks"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("change", type=Path, help="folder of the change's patches, such as eco/background")
    parser.add_argument("out", type=Path, help="folder for the patched copy, under build/")
    args = parser.parse_args()

    patches = sorted(args.change.glob("*.patch"))
    if not patches:
        sys.exit(f"apply_patch: no patches in {args.change}")

    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for source in SOURCES:
        path = Path(source)
        if path.is_dir():
            shutil.copytree(path, args.out / path, ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(path, args.out / path)

    for patch in patches:
        result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", str(args.out),
                                 "-i", str(patch.resolve())], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0:
            sys.exit(f"apply_patch: {patch} does not apply\n{result.stderr}")

    # sign-off runs from the checkout's root, so the copy's design names its own files by their path from there
    design_path = args.out / "design.json"
    design = json.loads(design_path.read_text())
    prefix = args.out.as_posix().rstrip("/") + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    design_path.write_text(json.dumps(design, indent=2) + "\n")

    lines = sum(1 for patch in patches for line in patch.read_text().splitlines()
                if line[:1] in "+-" and not line.startswith(("+++", "---")))
    print(f"apply_patch: {len(patches)} patches, {lines} lines changed, applied to {args.out}")


if __name__ == "__main__":
    main()
