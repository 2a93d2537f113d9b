#!/usr/bin/env python3
# ===========================================================================
# flat_timing.py : setup and hold over both levels, by instance
# ===========================================================================
"""Time the top and its partition instances flat, one corner and mode a session."""

import argparse
import shutil
import sys
import tempfile
from pathlib import Path

import flat_session as session

FIELDS = {"begin": 4, "annotation": 3, "slack": 9, "timer": 5, "end": 2}
CHECKS = ("setup", "hold")

# The groups' totals and the timer's come from the same slacks, rounded.
MATCH_PS = 0.05


# ---------------------------------------------------------------------------
# Judgement
# ---------------------------------------------------------------------------
def judge(sessions, instances, pending, output):
    """Summary rows and the number of failures, from each session's record."""
    groups = ["all", *instances, "top", "ports"]
    rows = []
    failures = 0

    def fail(text):
        nonlocal failures
        failures += 1
        output.say(f"FAIL {text}")

    for corner, mode, folder, faults in sessions:
        for fault in faults:
            fail(f"{corner} {mode}: {fault}")
        if faults:
            continue
        try:
            records = session.read_record(Path(folder) / "record.tsv", FIELDS)
        except ValueError as error:
            fail(f"{corner} {mode}: {error}")
            continue
        if records[0][1:] != ["flat_timing", corner, mode]:
            fail(f"{corner} {mode}: the record is of {' '.join(records[0][1:])}")
            continue

        slack = {}
        timer = {}
        annotation = None
        try:
            for record in records:
                where = f"{folder}: {' '.join(record[:3])}"
                if record[0] == "annotation":
                    annotation = [int(session.number(value, where)) for value in record[1:]]
                elif record[0] == "slack":
                    slack[record[1], record[2]] = [session.number(value, where) for value in record[3:7]] + record[7:]
                elif record[0] == "timer":
                    timer[record[1]] = [session.number(value, where) for value in record[2:]]
        except ValueError as error:
            fail(f"{corner} {mode}: {error}")
            continue

        missing = [f"{check} {group}" for check in CHECKS for group in groups if (check, group) not in slack]
        missing += [f"timer {check}" for check in CHECKS if check not in timer]
        missing += ["annotation"] if annotation is None else []
        missing += [name for name in [f"{check}_{group}.rpt" for check in CHECKS for group in groups]
                    + ["setup_paths.rpt", "hold_paths.rpt"]
                    if not (Path(folder) / name).is_file() or "slack" not in (Path(folder) / name).read_text()]
        if missing:
            fail(f"{corner} {mode}: sections missing: {', '.join(missing)}")
            continue

        unannotated, partial = annotation
        if unannotated or partial:
            if output.estimate:
                output.say(f"{corner} {mode}: {unannotated} nets without parasitics and {partial} with a part "
                           "of them, since the top has none")
            elif "flat_parasitics" in pending:
                output.say(f"open {corner} {mode}: {unannotated} nets without parasitics and {partial} with a "
                           "part of them, listed as flat_parasitics")
            else:
                fail(f"{corner} {mode}: {unannotated} nets without parasitics and {partial} with a part of them")

        for check in CHECKS:
            worst, total, count = timer[check]
            mine = slack[check, "all"]
            if abs(worst - mine[0]) > MATCH_PS or abs(total - mine[1]) > MATCH_PS + 1e-6 * abs(total) \
                    or int(count) != mine[2]:
                fail(f"{corner} {mode} {check}: the groups give WNS {mine[0]}, TNS {mine[1]}, {int(mine[2])} failing, "
                     f"the timer {worst}, {total}, {int(count)}")

            key = f"flat_timing_{check}_{corner}_{mode}"
            for group in groups:
                wns, tns, count, endpoints, start, end = slack[check, group]
                status = "met" if wns >= 0 else "miss"
                if group == "all":
                    if wns < 0 and key in pending:
                        status = "open"
                    elif wns < 0:
                        status = "FAIL"
                        failures += 1
                output.say(f"{status:<5} {corner:<3} {mode:<5} {check:<5} {group:<8} WNS {wns:9.2f} ps  "
                           f"TNS {tns:11.2f} ps  failing {int(count):6d} of {int(endpoints):6d}  {start} -> {end}")
                rows.append([corner, mode, check, group, f"{wns:.2f}", f"{tns:.2f}", int(count),
                             int(endpoints), status, start, end])
            if slack[check, "all"][0] < 0 and key in pending:
                output.say(f"open  {corner} {mode} {check}: listed as {key}")

    return rows, failures


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def self_test(instances):
    """Judge a good record and bad copies of it, and bad inputs; each must end as expected."""
    case = session.ROOT / "tests" / "cases" / "flat_timing" / "record.tsv"
    good = case.read_text().splitlines()
    groups = ["all", *instances, "top", "ports"]

    def negative(lines):
        changed = []
        for line in lines:
            parts = line.split("\t")
            if parts[:3] == ["slack", "hold", "all"] or parts[:3] == ["slack", "hold", instances[0]]:
                parts[3:6] = ["-4.00", "-4.00", "1"]
            if parts[:2] == ["timer", "hold"]:
                parts[2:5] = ["-4.00", "-4.00", "1"]
            changed.append("\t".join(parts))
        return changed

    cases = [
        ("good record", good, {}, set(), True),
        ("negative hold slack", negative(good), {}, set(), False),
        ("negative hold slack, listed", negative(good), {"flat_timing_hold_SS_func": "reason"}, set(), True),
        ("truncated record", good[:-3], {}, set(), False),
        ("unread line", good[:5] + ["slack\tsetup\tu_part0\tabc"] + good[5:], {}, set(), False),
        ("section missing", [line for line in good if not line.startswith(f"slack\thold\t{instances[2]}\t")],
         {}, set(), False),
        ("report missing", good, {}, {"hold_top.rpt"}, False),
        ("timer disagrees", [line.replace("timer\tsetup\t", "timer\tsetup\t-1") for line in good], {}, set(), False),
    ]

    def write_session(folder, lines, removed):
        shutil.rmtree(folder, ignore_errors=True)
        folder.mkdir()
        (folder / "record.tsv").write_text("\n".join(lines) + "\n")
        for report in [f"{check}_{group}.rpt" for check in CHECKS for group in groups] \
                + ["setup_paths.rpt", "hold_paths.rpt"]:
            if report not in removed:
                (folder / report).write_text("  12.00   slack (MET)\n")

    passed = True
    with tempfile.TemporaryDirectory() as folder:
        session_folder = Path(folder) / "SS_func"
        for name, lines, pending, removed, should_pass in cases:
            write_session(session_folder, lines, removed)
            output = session.Output(False, quiet=True)
            _, failures = judge([("SS", "func", session_folder, [])], instances, pending, output)
            passed &= report_case(name, failures == 0, should_pass, output.lines)

        # An estimate marks every line it prints
        write_session(session_folder, good, set())
        output = session.Output(True, quiet=True)
        judge([("SS", "func", session_folder, [])], instances, {}, output)
        passed &= report_case("estimate on every line", all(line.startswith("estimate") for line in output.lines),
                              True, output.lines[:1])

        # Crossing nets: a good pair of parasitics, then bad partition ones
        top_spef = case.parent / "top.spef"
        part_text = (case.parent / "part.spef").read_text()
        bad_parts = [
            ("crossing nets joined", part_text, True),
            ("crossing net missing in the partition", part_text.replace("*P rsp_valid O", "*I *6:A I"), False),
            ("parasitics line not understood", part_text.replace("*RES\n1 *6:Y", "*RES\n1 *6:Y *4:A"), False),
            ("parasitics units differ", part_text.replace("*C_UNIT 1 PF", "*C_UNIT 1 FF"), False),
        ]
        for name, text, should_pass in bad_parts:
            (Path(folder) / "part.spef").write_text(text)
            joined = Path(folder) / "joined.spef"
            try:
                nets, pins = session.stitch_spef.stitch(top_spef, Path(folder) / "part.spef", instances, joined)
                accepted = (nets, pins) == (2, 2) and "*I u_part0/port_buffer_out:Y O" in joined.read_text()
                reasons = [f"{nets} nets joined at {pins} partition pins"]
            except session.stitch_spef.SpefError as error:
                accepted, reasons = False, [f"FAIL {error}"]
            passed &= report_case(name, accepted, should_pass, reasons)

        # Inputs: a missing partition SPEF, then no top SPEF with and without --estimate
        files = {name: Path(folder) / name for name in ("part.v", "top.v", "cells.lib", "part.spef", "func.sdc")}
        for path in files.values():
            path.write_text("x\n")
        parser = argparse.ArgumentParser()
        session.add_arguments(parser)
        base = ["--part-netlist", str(files["part.v"]), "--top-netlist", str(files["top.v"]),
                "--libs", "SS", str(files["cells.lib"]), "--mode", "func", str(files["func.sdc"])]
        inputs = [
            ("missing partition SPEF", base + ["--part-spef", "SS", str(Path(folder) / "none.spef"), "--estimate"],
             False),
            ("no top SPEF", base + ["--part-spef", "SS", str(files["part.spef"])], False),
            ("no top SPEF, estimate", base + ["--part-spef", "SS", str(files["part.spef"]), "--estimate"], True),
        ]
        for name, arguments, should_pass in inputs:
            try:
                accepted = bool(session.check_inputs(parser.parse_args(arguments)))
                reasons = []
            except session.InputError as error:
                accepted = False
                reasons = [f"FAIL {error}"]
            passed &= report_case(name, accepted, should_pass, reasons)

    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return 0 if passed else 1


def report_case(name, passed, should_pass, lines):
    good = passed == should_pass
    print(f"{'ok  ' if good else 'BAD '} {name}: {'passes' if passed else 'fails'}, "
          f"{'as it should' if good else 'and it should not'}")
    for line in [line for line in lines if "FAIL" in line][:1] or lines[:1]:
        print(f"       {line}")
    return good


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    session.add_arguments(parser)
    arguments = parser.parse_args()
    if arguments.self_test:
        return self_test(arguments.instances)

    try:
        plan = session.check_inputs(arguments)
    except (session.InputError, OSError) as error:
        print(f"FAIL {error}")
        print("FLAT TIMING FAIL")
        return 1

    estimate = any(not entry["top_spef"] for entry in plan)
    output = session.Output(estimate)
    if estimate:
        output.say("the top's parasitics are missing, so top nets have no wire delay")

    try:
        session.join_boundaries(arguments, plan, "timing")
    except (session.stitch_spef.SpefError, OSError, ValueError) as error:
        output.say(f"FAIL crossing nets: {error}")
        output.say("FLAT TIMING FAIL")
        return 1

    results = session.run_sessions(arguments, plan, "flat_timing.tcl", "timing", {"FLAT_PORT_BUDGETS": "1"})
    sessions = [(entry["corner"], entry["mode"], folder, faults) for entry, (folder, faults) in zip(plan, results)]
    rows, failures = judge(sessions, arguments.instances, session.read_pending(arguments.pending), output)

    table = Path(arguments.out) / ("summary_estimate.csv" if estimate else "summary.csv")
    header = ["basis", "corner", "mode", "check", "group", "wns_ps", "tns_ps", "failing", "endpoints",
              "status", "worst_start", "worst_end"]
    session.write_table(table, header, [["estimate" if estimate else "extracted", *row] for row in rows])
    output.say(f"table in {table}")
    output.say("FLAT TIMING FAIL" if failures else "FLAT TIMING PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
