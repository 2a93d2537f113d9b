#!/usr/bin/env python3
# ===========================================================================
# eco_source.py : patched copy of the sources for an ECO
# ===========================================================================
"""Copy the released sources, apply an ECO's patch and point its design
descriptions at the copy."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCES = ["rtl", "tb", "model", "tests", "design.json", "designs"]


def copy_sources(target):
    if target.exists():
        shutil.rmtree(target)
    target.mkdir(parents=True)
    for name in SOURCES:
        source = ROOT / name
        if source.is_dir():
            shutil.copytree(source, target / name)
        else:
            shutil.copy2(source, target / name)


def apply_patch(patch, target):
    result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                             "-d", str(target), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    sys.stdout.write(result.stdout)
    rejected = sorted(str(path.relative_to(target)) for path in target.rglob("*.rej"))
    if result.returncode != 0 or rejected:
        sys.stderr.write(result.stderr)
        sys.exit(f"eco_source: {patch} does not apply cleanly ({' '.join(rejected) or result.returncode})")


# Paths in a design description count from the project's root, so each one
# that the copy holds is moved into it.
def relocate(path_text, target, prefix):
    if (target / path_text).exists():
        return f"{prefix}/{path_text}"
    return path_text


def rewrite_description(path, target, prefix):
    design = json.loads(path.read_text())
    design["files"] = [relocate(name, target, prefix) for name in design["files"]]
    design["bench"]["files"] = [relocate(name, target, prefix) for name in design["bench"]["files"]]
    design["model"] = relocate(design["model"], target, prefix)
    path.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True, type=Path, help="the ECO's patch, with paths from the root")
    parser.add_argument("--out", required=True, type=Path, help="folder of the copy, below the root")
    arguments = parser.parse_args()

    if arguments.out.is_absolute() or ".." in arguments.out.parts:
        sys.exit(f"eco_source: {arguments.out} is not a folder below the project's root")
    target = ROOT / arguments.out
    copy_sources(target)
    apply_patch(arguments.patch, target)
    prefix = arguments.out.as_posix().rstrip("/")
    for description in [target / "design.json", *sorted((target / "designs").glob("*.json"))]:
        rewrite_description(description, target, prefix)
    print(f"eco_source: {arguments.patch} applied to a copy in {prefix}")


if __name__ == "__main__":
    main()
