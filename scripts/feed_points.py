#!/usr/bin/env python3
# ===========================================================================
# feed_points.py : top supply feed points on the SoC's strap grid
# ===========================================================================
"""Write or check the top's supply feed points for sign-off's drop check.

The SoC's M8 straps run east to west above the slice, 40 um apart: VDD at
y = 40j + 10 and VSS at y = 40j + 30, counted from the die's lower left
corner. Each joins every M7 strap of its net that it crosses, so a feed
point stands on every VDD M7 strap at y = 40j + 10 and on every VSS M7
strap at y = 40j + 30.
"""
import argparse
import re
import sys
from pathlib import Path

PITCH = 40.0
OFFSETS = {"VDD": 10.0, "VSS": 30.0}
LAYER = "M7"
BEGIN = "# feed points: begin"
END = "# feed points: end"


# ---------------------------------------------------------------------------
# M7 straps of each supply net
# ---------------------------------------------------------------------------
def read_straps(def_path):
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not special:
        raise ValueError(f"{def_path}: no units, die area or special nets")
    scale = float(units.group(1))
    die_box = [int(value) / scale for value in die.groups()]
    straps = {name: [] for name in OFFSETS}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M)[1:]:
        name = block.split()[0]
        if name not in straps:
            continue
        pattern = rf"{LAYER} \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)"
        for x1, y1, x2, y2 in re.findall(pattern, block):
            if x2 not in ("*", x1):
                continue
            straps[name].append((int(x1) / scale, int(y1) / scale, int(y2) / scale))
    for name, found in straps.items():
        if not found:
            raise ValueError(f"{def_path}: no vertical {LAYER} strap on {name}")
    return die_box, straps


# ---------------------------------------------------------------------------
# Points on the grid
# ---------------------------------------------------------------------------
def feed_points(die_box, straps):
    points = {}
    x_low, y_low, x_high, y_high = die_box
    for name, offset in OFFSETS.items():
        chosen = []
        for x, bottom, top in straps[name]:
            row = y_low + offset
            while row < y_high:
                if bottom <= row <= top:
                    chosen.append((x, row))
                row += PITCH
        points[name] = sorted(set(chosen))
    return points


def toml_block(points):
    lines = [BEGIN, "# Written by scripts/feed_points.py from the top's final DEF; do not edit."]
    for name, chosen in points.items():
        entries = ", ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in chosen)
        lines.append(f"sources.{name} = [{entries}]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("config", help="sign-off configuration that holds the block")
    parser.add_argument("--write", action="store_true", help="replace the block instead of checking it")
    arguments = parser.parse_args()

    try:
        die_box, straps = read_straps(arguments.def_file)
        text = Path(arguments.config).read_text()
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1
    block = toml_block(feed_points(die_box, straps))
    found = re.search(rf"^{re.escape(BEGIN)}.*?^{re.escape(END)}", text, re.M | re.S)
    if found is None:
        print(f"FAIL {arguments.config}: no feed point block")
        return 1
    if arguments.write:
        Path(arguments.config).write_text(text[:found.start()] + block + text[found.end():])
        print(f"wrote the feed points of {arguments.def_file} to {arguments.config}")
        return 0
    if found.group(0) != block:
        print(f"FAIL {arguments.config}: feed points differ from those of {arguments.def_file}; rerun with --write")
        return 1
    print(f"pass {arguments.config}: feed points match {arguments.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
