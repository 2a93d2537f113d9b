#!/usr/bin/env python3
# ===========================================================================
# check_vt.py : SLVT share of cells at each level
# ===========================================================================
"""Count cells by threshold flavour at each level and over both levels.

The share is taken by cell count, since the limit is a share of cells.
Fill, tap and other physical-only cells are left out of the count, and so
are macros. Cell area is reported beside the count.
"""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent

# ---------------------------------------------------------------------------
# Limits and kit
# ---------------------------------------------------------------------------
SLVT_LIMIT_PCT = 32.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_CLASSES = {"CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP"}
KIT_LEFS = ["platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef", "platforms/asap7/lef/fakeram*.lef"]
BAD_CASES = ROOT / "tests" / "cases" / "vt_bad"


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def read_lef(paths):
    """Return master -> (class, area in um2)."""
    masters = {}
    for path in paths:
        macro, kind, area = None, None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.replace(";", " ").split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, kind, area = words[1], "", 0.0
            elif macro and words and words[0] == "CLASS":
                kind = " ".join(words[1:])
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                area = float(words[1]) * float(words[3])
            elif macro and words[:2] == ["END", macro]:
                masters[macro] = (kind, area)
                macro = None
    return masters


# ---------------------------------------------------------------------------
# Design files
# ---------------------------------------------------------------------------
def read_def(path):
    """Return (design name, list of masters) from a DEF's components."""
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}") from error
    text = re.sub(r"#[^\n]*", "", text)
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.S | re.M)
    if not design or not section:
        raise Unreadable(f"{path}: no DESIGN or no complete COMPONENTS section")
    masters = []
    for statement in section.group(2).split(";"):
        if not statement.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)", statement)
        if not match:
            raise Unreadable(f"{path}: unparsed component '{statement.strip()[:60]}'")
        masters.append(match.group(2))
    if len(masters) != int(section.group(1)):
        raise Unreadable(f"{path}: COMPONENTS {section.group(1)} but {len(masters)} listed")
    return design.group(1), masters


def read_verilog(path):
    """Return (top module name, list of masters) from a structural netlist."""
    try:
        modules = netlist.read_netlist(path)
    except netlist.NetlistError as error:
        raise Unreadable(str(error)) from error
    used = {instance.master for module in modules.values() for instance in module.instances}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise Unreadable(f"{path}: {len(tops)} top modules")
    masters = [instance.master for instance in modules[tops[0]].instances]
    for instance in modules[tops[0]].instances:
        if instance.master in modules:
            raise Unreadable(f"{path}: hierarchical netlist, give the partition as its own file")
    return tops[0], masters


def read_design(path):
    if not Path(path).is_file():
        raise Unreadable(f"{path}: no such file")
    if str(path).endswith(".def"):
        return read_def(path)
    if str(path).endswith(".v"):
        return read_verilog(path)
    raise Unreadable(f"{path}: neither .def nor .v")


# ---------------------------------------------------------------------------
# Counting
# ---------------------------------------------------------------------------
def empty_tally():
    return {"count": {flavour: 0 for flavour in FLAVOURS.values()},
            "area": {flavour: 0.0 for flavour in FLAVOURS.values()},
            "physical": 0, "macros": 0, "partitions": 0, "unknown": {}}


def tally(masters, lef, partition_master):
    result = empty_tally()
    for master in masters:
        if partition_master and master == partition_master:
            result["partitions"] += 1
            continue
        if master not in lef:
            result["unknown"][master] = result["unknown"].get(master, 0) + 1
            continue
        kind, area = lef[master]
        if kind.startswith("BLOCK"):
            result["macros"] += 1
            continue
        if kind in PHYSICAL_CLASSES:
            result["physical"] += 1
            continue
        flavour = FLAVOUR.search(master)
        if not flavour:
            result["unknown"][master] = result["unknown"].get(master, 0) + 1
            continue
        result["count"][FLAVOURS[flavour.group(1)]] += 1
        result["area"][FLAVOURS[flavour.group(1)]] += area
    return result


def combine(top, partition, copies):
    result = empty_tally()
    for flavour in FLAVOURS.values():
        result["count"][flavour] = top["count"][flavour] + copies * partition["count"][flavour]
        result["area"][flavour] = top["area"][flavour] + copies * partition["area"][flavour]
    result["physical"] = top["physical"] + copies * partition["physical"]
    result["macros"] = top["macros"] + copies * partition["macros"]
    return result


def share(values):
    total = sum(values.values())
    return 100.0 * values["SLVT"] / total if total else 0.0


def row(label, result):
    counts, areas = result["count"], result["area"]
    return (f"{label:<28} {sum(counts.values()):>8} {counts['RVT']:>8} {counts['LVT']:>8} {counts['SLVT']:>8} "
            f"{share(counts):>8.1f}% {sum(areas.values()):>10.1f} {share(areas):>8.1f}%")


def check(partition_path, top_path, lef_paths, limit):
    """Return (passed, report lines)."""
    lef = read_lef(lef_paths)
    report = [f"{'Level':<28} {'Cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT':>9} {'Area um2':>10} "
              f"{'SLVT':>9}", f"{'':<28} {'':>8} {'':>8} {'':>8} {'':>8} {'count':>9} {'':>10} {'area':>9}"]
    faults = []
    levels = {}
    partition_master = None
    for name, path in (("partition", partition_path), ("top", top_path)):
        if path is None:
            continue
        try:
            design, masters = read_design(path)
        except Unreadable as error:
            faults.append(f"unreadable: {error}")
            continue
        if name == "partition":
            partition_master = design
        result = tally(masters, lef, partition_master if name == "top" else None)
        levels[name] = (design, result)
        report.append(row(design, result))
        for master, count in sorted(result["unknown"].items()):
            faults.append(f"unknown cell {master} ({count} in {design})")
        if share(result["count"]) > limit:
            faults.append(f"{design}: SLVT share {share(result['count']):.1f}% of cells, limit {limit:.0f}%")
    if "partition" in levels and "top" in levels:
        copies = levels["top"][1]["partitions"]
        if copies == 0:
            faults.append(f"the top holds no instance of {partition_master}")
        both = combine(levels["top"][1], levels["partition"][1], copies)
        report.append(row(f"both levels ({copies} partitions)", both))
        if share(both["count"]) > limit:
            faults.append(f"both levels: SLVT share {share(both['count']):.1f}% of cells, limit {limit:.0f}%")
    for design, result in levels.values():
        report.append(f"{design}: {result['physical']} physical-only cells and {result['macros']} macros not counted")
    if top_path is not None and partition_path is None:
        faults.append("no partition file, so the share over both levels cannot be taken")
    return not faults, report + [f"fault: {fault}" for fault in faults]


# ---------------------------------------------------------------------------
# Bad inputs
# ---------------------------------------------------------------------------
# Each case must fail for its own reason. The last file is absent on purpose.
SELF_TEST = [
    ("slvt_heavy.v", "SLVT share"),
    ("unknown_cell.v", "unknown cell"),
    ("truncated.def", "unreadable"),
    ("absent.def", "unreadable"),
]


def self_test(lef_paths, limit):
    status = 0
    for name, reason in SELF_TEST:
        passed, report = check(BAD_CASES / name, None, lef_paths, limit)
        caught = not passed and any(reason in line for line in report if line.startswith("fault:"))
        found = [line for line in report if line.startswith("fault:")]
        verdict = "PASS: failed as it should" if caught else "FAIL: not caught"
        print(f"check_vt self-test {name}: {verdict} ({'; '.join(found) or 'no fault'})")
        status |= 0 if caught else 1
    return status


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--partition", help="final DEF or netlist of the partition")
    parser.add_argument("--top", help="final DEF or netlist of the top")
    parser.add_argument("--lef", nargs="*", help="cell and macro LEF files (default: the kit's)")
    parser.add_argument("--limit", type=float, default=SLVT_LIMIT_PCT, help="SLVT share limit in percent")
    parser.add_argument("--self-test", action="store_true", help="run the planted bad inputs, which must fail")
    options = parser.parse_args()

    lef_paths = options.lef
    if not lef_paths:
        flow_home = os.environ.get("FLOW_HOME", "")
        lef_paths = sorted(path for pattern in KIT_LEFS for path in glob.glob(os.path.join(flow_home, pattern)))
        if not flow_home or not lef_paths:
            print("check_vt: FAIL: no LEF files (FLOW_HOME not set or kit missing)")
            return 1
    if options.self_test:
        return self_test(lef_paths, options.limit)
    if not options.partition and not options.top:
        print("check_vt: FAIL: no design file given")
        return 1

    passed, report = check(options.partition, options.top, lef_paths, options.limit)
    for line in report:
        print(line)
    print(f"check_vt: {'PASS' if passed else 'FAIL'} (SLVT at most {options.limit:.0f}% of cells by count)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
