#!/usr/bin/env python3
# ===========================================================================
# check_route.py : routed figures against the list of open items
# ===========================================================================
"""Fail on router violations or negative slack that no open item lists."""

import argparse
import sys
from pathlib import Path

# ---------------------------------------------------------------------------
# Figures and the rows that may list their misses
# ---------------------------------------------------------------------------
# A miss is listed by a row of the project's own, DESIGN_route_NAME, since
# sign-off judges the same layout under its own keys.
RULES = [
    ("setup_wns_ps", lambda value: float(value) >= 0.0, "setup"),
    ("hold_wns_ps", lambda value: float(value) >= 0.0, "hold"),
    ("drc_count", lambda value: int(value) == 0, "drc"),
    ("overflow", lambda value: int(value) == 0, "overflow"),
    ("wiring_faults", lambda value: int(value) == 0, "wiring"),
]
REQUIRED = {"setup_wns_ps", "hold_wns_ps", "drc_count"}


def read_figures(path):
    figures = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise ValueError(f"{path}:{number}: unread line '{line}'")
        figures[parts[0]] = parts[1].strip()
    return figures


def read_keys(paths):
    keys = set()
    for path in paths:
        if not Path(path).is_file():
            continue
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                keys.add(line.split(None, 1)[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="sign-off name of the level")
    parser.add_argument("--pending", action="append", required=True, help="a list of open items, read if it exists")
    parser.add_argument("figures", nargs="+", help="figure files of the routed stages")
    arguments = parser.parse_args()

    keys = read_keys(arguments.pending)
    passes = failures = 0
    for path in arguments.figures:
        try:
            figures = read_figures(path)
        except (OSError, ValueError) as error:
            print(f"FAIL {path}: {error}")
            failures += 1
            continue
        for key in sorted(REQUIRED - figures.keys()):
            print(f"FAIL {path}: no figure {key}")
            failures += 1
        for key, good, name in RULES:
            if key not in figures:
                continue
            try:
                passed = good(figures[key])
            except ValueError:
                print(f"FAIL {path}: {key} is '{figures[key]}', not a number")
                failures += 1
                continue
            if passed:
                print(f"pass {path}: {key} {figures[key]}")
                passes += 1
            elif f"{arguments.design}_route_{name}" in keys:
                print(f"open {path}: {key} {figures[key]}, listed as {arguments.design}_route_{name}")
                passes += 1
            else:
                print(f"FAIL {path}: {key} {figures[key]}, and no open item lists it")
                failures += 1

    print(f"{passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
