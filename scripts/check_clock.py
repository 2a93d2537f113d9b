#!/usr/bin/env python3
# ===========================================================================
# check_clock.py : clock insertion, skew and tree slew over both levels
# ===========================================================================
"""Measure the mesh clock at every register and SRAM clock pin of both levels, flat."""

import argparse
import re
import shutil
import sys
import tempfile
from pathlib import Path

import flat_session as session

FIELDS = {"begin": 4, "annotation": 3, "sink": 6, "entry": 4, "slew_limit": 3, "slew": 4, "end": 3}

# The specification's clock limits, held at every corner and mode
INSERTION_LIMIT_PS = 645.0
SKEW_LIMIT_PS = 120.0


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
def judge(sessions, instances, pending, output, insertion_limit=INSERTION_LIMIT_PS, skew_limit=SKEW_LIMIT_PS):
    """Summary rows and the number of failures, from each session's record."""
    rows = []
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        output.say(f"FAIL {text}")

    def verdict(key, over, text):
        nonlocal failures
        if not over:
            output.say(f"met   {text}")
        elif key in pending:
            output.say(f"open  {text}, listed as {key}")
        else:
            failures += 1
            output.say(f"FAIL  {text}")

    for corner, mode, folder, faults, arrivals in sessions:
        for fault in faults:
            fail(f"{corner} {mode}: {fault}")
        if faults:
            continue
        try:
            records = session.read_record(Path(folder) / "record.tsv", FIELDS)
            if records[0][1:] != ["check_clock", corner, mode]:
                raise ValueError(f"the record is of {' '.join(records[0][1:])}")
            sinks = [(pin, owner, kind, session.number(late, pin), session.number(early, pin))
                     for _, pin, owner, kind, late, early in (row for row in records if row[0] == "sink")]
            entries = {row[1]: session.number(row[2], row[1]) for row in records if row[0] == "entry"}
            limits = {row[1]: session.number(row[2], row[1]) for row in records if row[0] == "slew_limit"}
            slews = [(row[1], row[2], session.number(row[3], row[2])) for row in records if row[0] == "slew"]
            annotation = [[int(session.number(value, "annotation")) for value in row[1:]]
                          for row in records if row[0] == "annotation"]
            if int(session.number(records[-1][2], "sink count")) != len(sinks):
                raise ValueError(f"the record holds {len(sinks)} sinks of the {records[-1][2]} measured")
        except ValueError as error:
            fail(f"{corner} {mode}: {error}")
            continue

        missing = [f"{clock} tree slew" for clock in limits if not any(slew[0] == clock for slew in slews)]
        if arrivals:
            missing += [name for name in [*instances, "top"] if not any(sink[1] == name for sink in sinks)]
            missing += [f"{name} entry" for name in instances if name not in entries]
            missing += [] if any(sink[2] == "sram" for sink in sinks) else ["SRAM clock pins"]
        elif not limits:
            missing += ["clock-path slew limit"]
        missing += [] if annotation else ["annotation"]
        if missing:
            fail(f"{corner} {mode}: sections missing: {', '.join(missing)}")
            continue

        unannotated, partial = annotation[0]
        if unannotated or partial:
            text = f"{corner} {mode}: {unannotated} nets without parasitics and {partial} with a part of them"
            if output.estimate:
                output.say(f"{text}, since the top has none")
            else:
                verdict("flat_parasitics", True, text)

        # Arrivals by instance and by level
        scopes = [(name, [sink for sink in sinks if sink[1] == name]) for name in [*instances, "top"]]
        scopes.append(("partitions", [sink for sink in sinks if sink[1] != "top"]))
        scopes.append(("both levels", sinks))
        for name, members in scopes if arrivals else []:
            late = [sink[3] for sink in members]
            srams = [sink[3] for sink in members if sink[2] == "sram"]
            entry = entries.get(name)
            output.say(f"      {corner:<3} {mode:<5} {name:<11} {len(members):6d} pins  "
                       f"insertion {min(late):7.2f} to {max(late):7.2f} ps  "
                       f"SRAMs {len(srams):3d}" + (f" {min(srams):7.2f} to {max(srams):7.2f} ps" if srams else "")
                       + (f"  entry {entry:7.2f} ps" if entry is not None else ""))
            rows.append([corner, mode, name, len(members), f"{min(late):.2f}", f"{max(late):.2f}",
                         f"{max(late) - min(late):.2f}", len(srams), "" if entry is None else f"{entry:.2f}"])

        # Insertion and skew, on the late arrival of the rising edge
        if arrivals:
            latest = max(sinks, key=lambda sink: sink[3])
            earliest = min(sinks, key=lambda sink: sink[3])
            over = [sink for sink in sinks if sink[3] > insertion_limit]
            verdict(f"flat_clock_insertion_{corner}_{mode}", over,
                    f"{corner} {mode} insertion {latest[3]:.2f} ps at {latest[0]}, limit {insertion_limit:.0f}, "
                    f"{len(over)} pins over")
            skew = latest[3] - earliest[3]
            verdict(f"flat_clock_skew_{corner}_{mode}", skew > skew_limit,
                    f"{corner} {mode} skew {skew:.2f} ps from {earliest[0]} to {latest[0]}, limit {skew_limit:.0f}")

        # Tree slew, where the mode limits it
        if not limits:
            output.say(f"      {corner} {mode}: no clock-path slew limit in this mode, tree slew not judged")
        for clock, limit in limits.items():
            tree = [slew for slew in slews if slew[0] == clock]
            worst = max(tree, key=lambda slew: slew[2])
            over = [slew for slew in tree if slew[2] > limit]
            verdict(f"flat_clock_slew_{corner}_{mode}", over,
                    f"{corner} {mode} {clock} tree slew {worst[2]:.2f} ps at {worst[1]} over {len(tree)} pins, "
                    f"limit {limit:.0f}, {len(over)} pins over")

    return rows, failures


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def self_test(instances):
    """Judge a good record and bad copies of it, and bad inputs; each must end as expected."""
    case = session.ROOT / "tests" / "cases" / "check_clock" / "record.tsv"
    good = case.read_text().splitlines()
    lates = [float(line.split("\t")[4]) for line in good if line.startswith("sink\t")]

    def edit(kind, column, value, count=1):
        changed = []
        for line in good:
            parts = line.split("\t")
            if parts[0] == kind and count:
                parts[column] = value
                count -= 1
            changed.append("\t".join(parts))
        return changed

    cases = [
        ("good record", good, {}, {}, True),
        ("insertion limit below the measured", good, {}, {"insertion_limit": max(lates) - 1}, False),
        ("skew limit below the measured", good, {}, {"skew_limit": max(lates) - min(lates) - 1}, False),
        ("insertion over the limit", edit("sink", 4, "700.00"), {}, {}, False),
        ("insertion over the limit, listed", edit("sink", 4, "700.00"),
         {"flat_clock_insertion_SS_func": "reason", "flat_clock_skew_SS_func": "reason"}, {}, True),
        ("tree slew over the limit", edit("slew", 3, "75.00"), {}, {}, False),
        ("truncated record", good[:-4], {}, {}, False),
        ("sink lost", [line for number, line in enumerate(good) if number != 5], {}, {}, False),
        ("unread line", good[:4] + ["sink\tu_part0/x/CLK\tu_part0\tregister\tabc\t1.0"] + good[4:], {}, {}, False),
        ("no SRAM clock pin", [line.replace("\tsram\t", "\tregister\t") for line in good], {}, {}, False),
    ]

    passed = True
    with tempfile.TemporaryDirectory() as folder:
        session_folder = Path(folder) / "SS_func"
        for name, lines, pending, limits, should_pass in cases:
            shutil.rmtree(session_folder, ignore_errors=True)
            session_folder.mkdir()
            (session_folder / "record.tsv").write_text("\n".join(lines) + "\n")
            output = session.Output(False, quiet=True)
            _, failures = judge([("SS", "func", session_folder, [], True)], instances, pending, output, **limits)
            passed &= report_case(name, failures == 0, should_pass, output.lines)

        # A missing SPEF stops the check before any session
        files = {name: Path(folder) / name for name in ("part.v", "top.v", "cells.lib", "top.spef", "func.sdc")}
        for path in files.values():
            path.write_text("x\n")
        parser = argparse.ArgumentParser()
        session.add_arguments(parser)
        arguments = parser.parse_args([
            "--part-netlist", str(files["part.v"]), "--top-netlist", str(files["top.v"]),
            "--libs", "SS", str(files["cells.lib"]), "--mode", "func", str(files["func.sdc"]),
            "--part-spef", "SS", str(Path(folder) / "none.spef"), "--top-spef", "SS", str(files["top.spef"])])
        try:
            accepted, reasons = bool(session.check_inputs(arguments)), []
        except session.InputError as error:
            accepted, reasons = False, [f"FAIL {error}"]
        passed &= report_case("missing partition SPEF", accepted, False, reasons)

        # An estimate marks every line it prints
        (session_folder / "record.tsv").write_text("\n".join(good) + "\n")
        output = session.Output(True, quiet=True)
        judge([("SS", "func", session_folder, [], True)], instances, {}, output)
        passed &= report_case("estimate on every line", all(line.startswith("estimate") for line in output.lines),
                              True, output.lines[:1])

    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return 0 if passed else 1


def sets_clock_slew(files):
    return any(re.search(r"^\s*set_max_transition\b.*-clock_path", Path(path).read_text(), re.M) for path in files)


def report_case(name, passed, should_pass, lines):
    good = passed == should_pass
    print(f"{'ok  ' if good else 'BAD '} {name}: {'passes' if passed else 'fails'}, "
          f"{'as it should' if good else 'and it should not'}")
    for line in [line for line in lines if "FAIL" in line][:1] or lines[-1:]:
        print(f"       {line}")
    return good


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    session.add_arguments(parser)
    parser.add_argument("--clock-port", default="clk_mesh", help="top clock port at the corner pin")
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.instances)

    try:
        plan = session.check_inputs(arguments)
        sram_cells = session.liberty_cells(arguments.sram_libs)
    except (session.InputError, OSError) as error:
        print(f"FAIL {error}")
        print("CLOCK CHECK FAIL")
        return 1

    # Arrivals are judged in the main mode. Other modes are read only for a
    # clock-path slew limit that their SDC sets.
    main_mode = arguments.mode[0][0]
    for entry in plan:
        entry["environment"] = {"FLAT_ARRIVALS": "1" if entry["mode"] == main_mode else "0"}
    plan = [entry for entry in plan if entry["mode"] == main_mode or sets_clock_slew(entry["sdc"])]

    estimate = any(not entry["top_spef"] for entry in plan)
    output = session.Output(estimate)
    if estimate:
        output.say("the top's parasitics are missing, so top nets have no wire delay")

    # Port budgets don't move clock arrivals, so the SDC is read without them.
    extra = {"FLAT_PORT_BUDGETS": "0", "FLAT_CLOCK_PORT": arguments.clock_port,
             "FLAT_SRAM_CELLS": " ".join(sram_cells)}
    try:
        session.join_boundaries(arguments, plan, "clock")
    except (session.stitch_spef.SpefError, OSError, ValueError) as error:
        output.say(f"FAIL crossing nets: {error}")
        output.say("CLOCK CHECK FAIL")
        return 1

    results = session.run_sessions(arguments, plan, "check_clock.tcl", "clock", extra)
    sessions = [(entry["corner"], entry["mode"], folder, faults, entry["mode"] == main_mode)
                for entry, (folder, faults) in zip(plan, results)]
    rows, failures = judge(sessions, arguments.instances, session.read_pending(arguments.pending), output)

    table = Path(arguments.out) / ("clock_estimate.csv" if estimate else "clock.csv")
    header = ["basis", "corner", "mode", "scope", "pins", "min_insertion_ps", "max_insertion_ps", "spread_ps",
              "srams", "entry_ps"]
    session.write_table(table, header, [["estimate" if estimate else "extracted", *row] for row in rows])
    output.say(f"table in {table}")
    output.say("CLOCK CHECK FAIL" if failures else "CLOCK CHECK PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
