#!/usr/bin/env python3
# ===========================================================================
# handoff.py : hand-off files, read-back records and their judgement
# ===========================================================================
"""Gather and judge the hand-off views of the stash slice and its partition."""

import argparse
import hashlib
import json
import os
import re
import shutil
import sys
import tempfile
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pin_order  # noqa: E402
import port_budgets  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PART = "filter_part"
TOP = "stash_slice"
LEVELS = (PART, TOP)
INSTANCES = ("u_part0", "u_part1", "u_part2", "u_part3")
FLAT_GROUPS = ("all", *INSTANCES, "top", "ports")

# Liberty values are written with two decimals in ps.
ROUND_PS = 0.005
# The timer's figures are recorded with four decimals.
RECORD_PS = 0.0001


class HandoffError(Exception):
    pass


class Record:
    """Lines of ok/FAIL judgements, printed and written to a file."""

    def __init__(self, path=None, quiet=False):
        self.path = path
        self.quiet = quiet
        self.lines = []

    def say(self, status, item, detail=""):
        self.lines.append((status, item, detail))
        if not self.quiet:
            print(f"{status:<4} {item}: {detail}" if detail else f"{status:<4} {item}", flush=True)

    def check(self, good, item, detail=""):
        self.say("ok" if good else "FAIL", item, detail)
        return good

    @property
    def failures(self):
        return sum(1 for status, _, _ in self.lines if status == "FAIL")

    def write(self):
        if self.path:
            Path(self.path).parent.mkdir(parents=True, exist_ok=True)
            Path(self.path).write_text("".join(f"{s}\t{i}\t{d}\n" for s, i, d in self.lines))


# ---------------------------------------------------------------------------
# Files
# ---------------------------------------------------------------------------
def digest(path):
    value = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            value.update(block)
    return value.hexdigest()


def copy(source, target):
    """Copy a file and return the digest of what was copied."""
    value = hashlib.sha256()
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    with open(source, "rb") as reader, open(target, "wb") as writer:
        for block in iter(lambda: reader.read(1 << 22), b""):
            value.update(block)
            writer.write(block)
    return value.hexdigest()


def present(path):
    return Path(path).is_file() and Path(path).stat().st_size > 0


def stamp_digests(path, side):
    """A stage stamp's digests of its inputs or outputs, by real path."""
    data = json.loads(Path(path).read_text())
    return {os.path.realpath(name): value for name, value in data.get(side, {}).items()}


def check_stage(record, folder, level, stage, outputs, inputs=()):
    """The files are the ones that the stage last wrote, from these inputs."""
    stamp = Path(folder) / f"{stage}.stamp"
    if not present(stamp):
        record.check(False, f"{level} {stage} stamp", f"{stamp} is missing")
        return
    written = stamp_digests(stamp, "outputs")
    read = stamp_digests(stamp, "inputs")
    for side, files, digests in (("wrote", outputs, written), ("read", inputs, read)):
        for path in files:
            if not present(path):
                record.check(False, f"{level} {stage}", f"{path} is missing or empty")
                continue
            real = os.path.realpath(path)
            good = real in digests and digests[real] == digest(path)
            state = f"is as the stage {side} it" if good else f"differs from what the stage {side}"
            record.check(good, f"{level} {stage}", f"{path} {state}")


# The slice's sign-off configuration; an ECO'd slice has its own. A speed
# grade adds its suffix to the build folders, constraint folders and
# configurations of both levels.
TOP_CONFIG = {"name": TOP}
GRADE = {"suffix": ""}


def signoff_config(level):
    name = TOP_CONFIG["name"] if level == TOP else level + GRADE["suffix"]
    return tomllib.loads((ROOT / "signoff" / f"{name}.toml").read_text())


def spef_design(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\*DESIGN\s+"([^"]*)"', line)
            if match:
                return match[1]
            if line.startswith("*NAME_MAP"):
                break
    return None


def files(arguments):
    out = Path(arguments.out)
    build = Path(arguments.build)
    record = Record(out / "check" / "files.tsv")
    folder = {level: build / (level + GRADE["suffix"]) for level in LEVELS}
    if arguments.top_build:
        folder[TOP] = Path(arguments.top_build)
    final = {level: folder[level] / "final" for level in LEVELS}
    stage = {PART: "finish", TOP: arguments.top_stage}

    # Final databases as their stages wrote them, and the merged GDS from
    # the final DEF and the partition's GDS of now
    for level in LEVELS:
        outputs = [final[level] / name for name in ("final.odb", "final.def", "final.v")]
        check_stage(record, folder[level], level, stage[level], outputs)
        check_stage(record, folder[level], level, "gds", [final[level] / "final.gds"], [final[level] / "final.def"])
    check_stage(record, folder[TOP], TOP, "gds", [], [final[PART] / "final.gds"])

    # The GDS that sign-off judges
    top_config = signoff_config(TOP)
    judged = top_config.get("files", {}).get("gds", "")
    record.check(os.path.realpath(ROOT / judged) == os.path.realpath(final[TOP] / "final.gds"), "sign-off GDS",
                 f"the configuration names {judged}")
    gds_digest = copy(final[TOP] / "final.gds", out / TOP / f"{TOP}.gds")
    stamp = folder[TOP] / "gds.stamp"
    wanted = stamp_digests(stamp, "outputs").get(os.path.realpath(final[TOP] / "final.gds")) if present(stamp) else None
    record.check(gds_digest == wanted, "GDS copy", f"{out / TOP / (TOP + '.gds')} sha256 {gds_digest[:16]}")

    # Netlists, the slice's with the partition as a cell
    top_netlist = (final[TOP] / "final.v").read_text()
    instances = re.findall(rf"^\s*{PART}\s+(\S+)\s*\(", top_netlist, re.M)
    record.check(sorted(instances) == sorted(INSTANCES), "slice netlist",
                 f"{PART} instances: {' '.join(instances) or 'none'}")
    record.check(not re.search(rf"^\s*module\s+{PART}\b", top_netlist, re.M), "slice netlist",
                 f"no module {PART} inside, so the partition stays a cell")
    part_netlist = (final[PART] / "final.v").read_text()
    record.check(bool(re.search(rf"^\s*module\s+{PART}\b", part_netlist, re.M)), "partition netlist",
                 f"module {PART}")
    for level in LEVELS:
        copy(final[level] / "final.v", out / level / f"{level}.v")

    # Sign-off's parasitics, one file for each corner
    spef_dirs = dict(arguments.spef)
    for level in LEVELS:
        for corner in arguments.corners:
            path = Path(spef_dirs.get(level, "")) / f"{corner}.spef"
            if not record.check(present(path), f"{level} parasitics {corner}", str(path)):
                continue
            design = spef_design(path)
            record.check(design == level, f"{level} parasitics {corner}", f"design {design}")
            copy(path, out / level / f"{level}_{corner}.spef")

    # Each mode names the one SDC that the SDC step reads; the hand-off gets
    # the timer's copies of it, one for each corner
    for level in LEVELS:
        modes = signoff_config(level).get("mode", [])
        record.check(bool(modes), f"{level} modes", " ".join(mode.get("name", "?") for mode in modes))
        for mode in modes:
            sources = mode.get("sdc", [])
            wanted = f"constraints/{level}{GRADE['suffix']}/{mode['name']}.sdc"
            record.check(sources == [wanted] and present(ROOT / wanted), f"{level} SDC {mode['name']}",
                         f"sign-off reads {' '.join(sources)}, the SDC step {wanted}")

    # Flat timing reports, newer than both final netlists
    flat = Path(arguments.flat)
    newest_netlist = max((final[level] / "final.v").stat().st_mtime for level in LEVELS)
    modes = [mode["name"] for mode in top_config.get("mode", [])]
    reports = [f"{check}_{group}.rpt" for check in ("setup", "hold") for group in FLAT_GROUPS]
    reports += ["setup_paths.rpt", "hold_paths.rpt", "record.tsv"]
    for corner in arguments.flat_corners:
        for mode in modes:
            folder = flat / "timing" / f"{corner}_{mode}"
            bad = [name for name in reports if not present(folder / name)
                   or (name.endswith(".rpt") and "slack" not in (folder / name).read_text())]
            stale = [name for name in reports if present(folder / name)
                     and (folder / name).stat().st_mtime < newest_netlist]
            detail = f"{len(reports)} reports in {folder}"
            if bad or stale:
                detail = (f"missing or without slack: {' '.join(bad[:4])}; "
                          f"older than the final netlists: {' '.join(stale[:4])}")
            record.check(not bad and not stale, f"flat timing {corner} {mode}", detail)
            for name in reports:
                if present(folder / name):
                    copy(folder / name, out / "flat" / f"{corner}_{mode}" / name)
    summary = flat / "summary.csv"
    fresh = present(summary) and summary.stat().st_mtime >= newest_netlist
    if record.check(fresh, "flat timing summary", str(summary)):
        copy(summary, out / "flat" / "summary.csv")

    record.write()
    print(f"handoff files: {record.failures} failures")
    return 1 if record.failures else 0


# ---------------------------------------------------------------------------
# SDC without some commands, and the wrapper netlist
# ---------------------------------------------------------------------------
def filter_sdc(text, commands):
    """The SDC without the named commands, and the number of commands dropped."""
    kept = []
    dropped = 0
    skipping = False
    for line in text.splitlines():
        if skipping:
            skipping = line.rstrip().endswith("\\")
            continue
        words = line.split()
        if words and words[0] in commands:
            dropped += 1
            skipping = line.rstrip().endswith("\\")
            continue
        kept.append(line)
    return "\n".join(kept) + "\n", dropped


def sdc(arguments):
    text, dropped = filter_sdc(Path(arguments.input).read_text(), set(arguments.drop))
    header = (f"# Written by scripts/handoff.py from {arguments.input}, without {', '.join(arguments.drop)}"
              f" ({dropped} dropped)\n")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text(header + text)
    print(f"handoff sdc: {arguments.out}, {dropped} commands dropped")
    return 0


def wrapper(arguments):
    """A module with the slice's ports, each joined straight to one cell of it."""
    declarations = []
    with open(arguments.netlist) as handle:
        inside = False
        for line in handle:
            if re.match(rf"^\s*module\s+{arguments.top}\b", line):
                inside = True
                continue
            if not inside:
                continue
            match = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", line)
            if match:
                declarations.append((match[1], (match[2] or "").strip(), match[3]))
            elif re.match(r"^\s*(wire|endmodule)\b", line) or re.match(r"^\s*\w+\s+\S+\s*\(", line):
                break
    if not declarations:
        raise HandoffError(f"no ports of {arguments.top} found in {arguments.netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"// Written by scripts/handoff.py: {arguments.top} as one cell, its ports joined straight through",
             f"module handoff_wrapper ({', '.join(names)});"]
    lines += [f"  {kind} {width + ' ' if width else ''}{name};" for kind, width, name in declarations]
    lines.append(f"  {arguments.top} u_slice ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"handoff wrapper: {len(names)} ports in {arguments.out}")
    return 0


# ---------------------------------------------------------------------------
# Liberty tables of one output pin
# ---------------------------------------------------------------------------
def block_end(text, start):
    """Index just past the brace that closes the group opened at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise HandoffError("a Liberty group is not closed")


def numbers(text):
    return [float(value) for value in re.sub(r'[\\"\s]', "", text).split(",") if value]


def read_arcs(path, cell, port, clock):
    """Pin capacitance by edge and the clock-to-output tables of one pin.

    Returns ({'rise': cap, 'fall': cap}, [{'edge', 'slews', 'loads', 'rows', 'early'}, ...]).
    """
    text = Path(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{", text):
        body = text[match.start():block_end(text, match.start())]
        variables = dict(re.findall(r"(variable_\d)\s*:\s*(\w+)\s*;", body))
        indices = {name: numbers(values) for name, values in re.findall(r'(index_\d)\s*\(\s*"([^"]*)"\s*\)', body)}
        templates[match[1]] = (variables, indices)

    cell_match = re.search(rf'\bcell\s*\(\s*"?{re.escape(cell)}"?\s*\)\s*\{{', text)
    if not cell_match:
        raise HandoffError(f"{path}: no cell {cell}")
    cell_text = text[cell_match.start():block_end(text, cell_match.start())]
    pin_match = re.search(rf'\bpin\s*\(\s*"?{re.escape(port)}"?\s*\)\s*\{{', cell_text)
    if not pin_match:
        raise HandoffError(f"{path}: no pin {port} in {cell}")
    pin_text = cell_text[pin_match.start():block_end(cell_text, pin_match.start())]

    caps = {}
    for edge in ("rise", "fall"):
        match = re.search(rf"\b{edge}_capacitance\s*:\s*([-\d.eE+]+)\s*;", pin_text)
        plain = re.search(r"\bcapacitance\s*:\s*([-\d.eE+]+)\s*;", pin_text)
        if not (match or plain):
            raise HandoffError(f"{path}: pin {port} has no capacitance")
        caps[edge] = float((match or plain)[1])

    arcs = []
    for match in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
        body = pin_text[match.start():block_end(pin_text, match.start())]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        if not related or related[1] != clock or not kind or kind[1] != "rising_edge":
            continue
        for edge in ("rise", "fall"):
            table = re.search(rf"\bcell_{edge}\s*\(\s*(\w+)\s*\)\s*\{{\s*values\s*\(([^)]*)\)", body)
            if not table:
                raise HandoffError(f"{path}: a {clock} arc of {port} has no cell_{edge} table")
            variables, indices = templates[table[1]]
            if variables.get("variable_1") != "input_net_transition" or \
                    variables.get("variable_2") != "total_output_net_capacitance":
                raise HandoffError(f"{path}: table {table[1]} is not by clock slew and load")
            values = numbers(table[2])
            slews, loads = indices["index_1"], indices["index_2"]
            if len(values) != len(slews) * len(loads):
                raise HandoffError(f"{path}: table {table[1]} of {port} has {len(values)} values")
            rows = [values[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
            arcs.append({"edge": edge, "slews": slews, "loads": loads, "rows": rows})
    if len(arcs) != 4:
        raise HandoffError(f"{path}: {len(arcs) // 2} {clock} arcs of {port}, two (early and late) expected")

    # Of the two arcs of each edge, the early one is the faster at every point
    for edge in ("rise", "fall"):
        first, second = [arc for arc in arcs if arc["edge"] == edge]
        pairs = [(a, b) for row_a, row_b in zip(first["rows"], second["rows"]) for a, b in zip(row_a, row_b)]
        if first["loads"] == second["loads"] and all(a <= b for a, b in pairs):
            first["early"], second["early"] = True, False
        elif first["loads"] == second["loads"] and all(b <= a for a, b in pairs):
            first["early"], second["early"] = False, True
        else:
            # Tables on different loads: compare at the shared first load
            early_first = first["rows"][0][0] <= second["rows"][0][0]
            first["early"], second["early"] = early_first, not early_first
    return caps, arcs


def loads(arguments):
    caps, arcs = read_arcs(arguments.lib, arguments.cell, arguments.port, arguments.clock)
    values = set()
    for arc in arcs:
        for load in arc["loads"]:
            values.add(round(max(0.0, load - caps[arc["edge"]]), 4))
    print(" ".join(f"{value:.4f}" for value in sorted(values)))
    return 0


# ---------------------------------------------------------------------------
# Tolerance of a table lookup
# ---------------------------------------------------------------------------
def interpolation(arc, load):
    """Value at the zero-slew row and the bound of its interpolation error.

    Between two table loads the timer draws a straight line. The bound takes
    the delay's slope inside that interval to stay within the chord's slope
    plus or minus the largest difference between the chord and a
    neighbouring segment. The delay then departs from the chord by at most
    that difference times the distance to the nearer end of the interval.
    """
    if arc["slews"][0] != 0.0:
        raise HandoffError("the view's first clock slew is not 0, so an ideal clock edge needs no slew lookup")
    row = arc["rows"][0]
    points = arc["loads"]
    if not points[0] <= load <= points[-1]:
        raise HandoffError(f"load {load:.4f} fF lies outside the table ({points[0]} to {points[-1]} fF)")
    index = max(i for i in range(len(points) - 1) if points[i] <= load)
    left, right = points[index], points[index + 1]
    slopes = [(row[i + 1] - row[i]) / (points[i + 1] - points[i]) for i in range(len(points) - 1)]
    chord = slopes[index]
    value = row[index] + chord * (load - left)
    if load in (left, right):
        return value, 0.0, (left, right)
    neighbours = [slopes[i] for i in (index - 1, index + 1) if 0 <= i < len(slopes)]
    if not neighbours:
        raise HandoffError("the table has one segment, so no slope bounds its interpolation")
    spread = max(abs(slope - chord) for slope in neighbours)
    return value, spread * min(load - left, right - load), (left, right)


# ---------------------------------------------------------------------------
# Records of the timing sessions
# ---------------------------------------------------------------------------
def read_session(path, kind):
    """Arrivals {(source, side, edge, load): (ps, start)} and other lines of a session record."""
    if not present(path):
        raise HandoffError(f"{path} is missing or empty")
    lines = [line.split("\t") for line in Path(path).read_text().splitlines() if line]
    if lines[0][:2] != ["begin", kind] or lines[-1][:2] != ["end", kind]:
        raise HandoffError(f"{path}: the record does not run from begin to end")
    arrivals = {}
    other = []
    for words in lines[1:-1]:
        if words[0] == "arrival" and len(words) == 7:
            try:
                arrivals[tuple(words[1:5])] = (float(words[5]), words[6])
            except ValueError:
                raise HandoffError(f"{path}: line not understood: {' '.join(words)}") from None
        else:
            other.append(words)
    return arrivals, other


def sdc_load(path, port):
    """The port's load in an SDC written by the timer, 0 if it has none."""
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^set_load\s+(?:-pin_load\s+)?(\S+)\s+\[get_ports \{([^}]*)\}\]", line)
        if match and port in match[2].split():
            return float(match[1])
    return 0.0


def compare(record, out, corner, port):
    """The slice's view against flat timing on one register-to-port path."""
    check = out / "check"
    view = out / TOP / f"{TOP}_{corner}.lib"
    caps, arcs = read_arcs(view, TOP, port, "clk_mesh")
    readback, _ = read_session(check / f"read_lib_{corner}.tsv", "read_lib")
    flat, other = read_session(check / f"flat_{corner}.tsv", "flat_path")
    load = sdc_load(check / f"read_lib_{corner}.sdc", port)

    # The flat session: every net annotated, one launching register
    register = None
    for words in other:
        if words[0] == "annotation":
            record.check(words[1:] == ["0", "0"], f"{corner} flat parasitics",
                         f"{words[1]} nets without parasitics, {words[2]} with a part of them")
        elif words[0] == "start":
            record.check(words[2:4] == ["1", "1"], f"{corner} flat path",
                         f"{port} is launched by {words[4] if len(words) > 4 else 'nothing'}"
                         f" ({words[2]} start points, {words[3]} registers)")
            register = words[4] if len(words) > 4 else None

    record.check(register is not None, f"{corner} flat path", "the launching register is recorded")
    rows = []
    for side in ("max", "min"):
        for edge in ("rise", "fall"):
            arc = next(arc for arc in arcs if arc["edge"] == edge and arc["early"] == (side == "min"))
            total = caps[edge] + load
            value, bound, (left, right) = interpolation(arc, total)
            where = f"{corner} {side} {edge}"
            try:
                derated, _ = readback["view", side, edge, "sdc"]
                nominal, _ = readback["nominal", side, edge, "sdc"]
                flat_value, flat_start = flat["flat", side, edge, "sdc"]
            except KeyError:
                record.check(False, where, "an arrival at the SDC's load is missing")
                continue
            record.check(abs(nominal - value) <= ROUND_PS + RECORD_PS, f"{where} view read back",
                         f"the timer gives {nominal:.4f} ps without derates, the table {value:.4f} ps")
            # The path starts at the register's clock pin, and its data at an output of that register
            record.check(register is not None and flat_start.rsplit("/", 1)[0] == register.rsplit("/", 1)[0],
                         f"{where} flat start", flat_start)

            factor = derated / nominal
            tolerance = factor * (bound + ROUND_PS) + 2 * RECORD_PS
            difference = derated - flat_value
            record.check(abs(difference) <= tolerance, f"{where} view against flat",
                         f"view {derated:.3f} ps, flat {flat_value:.3f} ps, difference {difference:+.3f} ps, "
                         f"tolerance {tolerance:.3f} ps (interpolation between {left} and {right} fF "
                         f"{factor * bound:.3f}, rounding {factor * ROUND_PS:.3f}; load {total:.4f} fF, "
                         f"derate {factor:.4f})")

            # The view's own departure from flat timing at the table loads around the SDC's
            sampled = []
            for point in (left, right):
                keys = [key for key in readback if key[:3] == ("view", side, edge) and key[3] != "sdc"
                        and abs(float(key[3]) + caps[edge] - point) < 1e-3]
                if keys and ("flat", side, edge, keys[0][3]) in flat:
                    sampled.append(readback[keys[0]][0] - flat[("flat", side, edge, keys[0][3])][0])
            departures = " and ".join(f"{value:+.3f} ps" for value in sampled)
            record.check(len(sampled) == 2, f"{where} view at its table loads",
                         f"{departures} against flat at {left} and {right} fF")
            rows.append((corner, side, edge, total, derated, flat_value, difference, tolerance, sampled))
    return rows


def clock_insertion(record, out, corners, clocks=("clk_mesh", "clk_fabric")):
    """Each slice view carries its clock tree's insertion at its clock pins."""
    for corner in corners:
        text = (out / TOP / f"{TOP}_{corner}.lib").read_text()
        for clock in clocks:
            match = re.search(rf'\bpin\s*\(\s*"?{clock}"?\s*\)\s*\{{', text)
            if not match:
                record.check(False, f"{corner} {clock} insertion", "no such pin in the view")
                continue
            pin_text = text[match.start():block_end(text, match.start())]
            found = {}
            for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", pin_text):
                body = pin_text[timing.start():block_end(pin_text, timing.start())]
                kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
                table = re.search(r"\bcell_rise\s*\(\s*\w+\s*\)\s*\{\s*values\s*\(([^)]*)\)", body)
                if kind and table and kind[1] in ("min_clock_tree_path", "max_clock_tree_path"):
                    found[kind[1]] = numbers(table[1])[0]
            early = found.get("min_clock_tree_path", 0)
            late = found.get("max_clock_tree_path", 0)
            record.check(len(found) == 2 and 0 < early <= late, f"{corner} {clock} insertion",
                         f"{found.get('min_clock_tree_path', '-')} to {found.get('max_clock_tree_path', '-')} ps "
                         "at an ideal edge, without derates")


# ---------------------------------------------------------------------------
# Judgement of the whole hand-off
# ---------------------------------------------------------------------------
def level_modes(level):
    return [mode["name"] for mode in signoff_config(level).get("mode", [])]


def expected_files(corners, flat_corners, modes):
    names = []
    for level in LEVELS:
        names += [f"{level}/{level}.lef", f"{level}/{level}.v"]
        names += [f"{level}/{level}_{corner}.lib" for corner in corners]
        names += [f"{level}/{level}_{corner}.spef" for corner in corners]
        names += [f"{level}/{level}_{mode}_{corner}.sdc" for mode in level_modes(level) for corner in corners]
    names.append(f"{TOP}/{TOP}.gds")
    names += [f"doc/{PART}{GRADE['suffix']}_port_budgets.txt", "doc/stash_slice_pin_order.txt", "flat/summary.csv"]
    reports = [f"{check}_{group}.rpt" for check in ("setup", "hold") for group in FLAT_GROUPS]
    for corner in flat_corners:
        for mode in modes:
            names += [f"flat/{corner}_{mode}/{name}" for name in reports + ["setup_paths.rpt", "hold_paths.rpt"]]
    return names


def judge_records(record, out, corners, flat_corners):
    """Every record that the earlier steps wrote holds only passes."""
    check = out / "check"
    for name in ["files.tsv", "gds.tsv", "read_lef.tsv"]:
        path = check / name
        if not present(path):
            record.check(False, name, f"{path} is missing or empty")
            continue
        lines = [line.split("\t") for line in path.read_text().splitlines() if line]
        failed = [" ".join(words) for words in lines if words[0] != "ok"]
        record.check(not failed, name, f"{len(lines)} checks" + (f", failed: {failed[0]}" if failed else ""))
    for corner in corners:
        try:
            _, other = read_session(check / f"read_lib_{corner}.tsv", "read_lib")
        except HandoffError as error:
            record.check(False, f"Liberty read-back {corner}", str(error))
            continue
        pins = [words for words in other if words[0] in ("ok", "FAIL") and words[1] == "pins"]
        failed = [" ".join(words) for words in other if words[0] == "FAIL"]
        record.check(len(pins) == len(LEVELS) and not failed, f"Liberty read-back {corner}",
                     "; ".join(" ".join(words[2:5]) for words in pins) + (f"; failed: {failed[0]}" if failed else ""))
    for level in LEVELS:
        for mode in level_modes(level):
            for corner in corners:
                where = f"SDC read-back {level} {mode} {corner}"
                try:
                    _, other = read_session(check / f"read_sdc_{level}_{mode}_{corner}.tsv", "read_sdc")
                except HandoffError as error:
                    record.check(False, where, str(error))
                    continue
                failed = [" ".join(words) for words in other if words[0] == "FAIL"]
                done = {words[1]: " ".join(words[2:]) for words in other if words[0] == "ok"}
                record.check(not failed and {"helper", "read", "constraints"} <= set(done), where,
                             f"failed: {failed[0]}" if failed else f"{done.get('constraints')}, "
                             f"{done.get('references')}")


# Commands that only the project's helper gives, or that read another file
HELPER_WORDS = ("at_mean_arrival", "mean_clock_arrival", "clock_arrival", "/opt/signoff")


def helper_lines(text):
    """Lines of an SDC that source a file or lean on the sign-off command's helper."""
    found = []
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words and not words[0].startswith("#") and (
                words[0] in ("source", "include") or any(word in line for word in HELPER_WORDS)):
            found.append(f"line {number}: {line.strip()[:80]}")
    return found


def sdc_texts(record, out):
    """No SDC of the hand-off sources a file or names the helper."""
    for level in LEVELS:
        for path in sorted((out / level).glob("*.sdc")):
            lines = helper_lines(path.read_text())
            record.check(not lines, f"SDC {path.name}", lines[0] if lines else "sources no file and needs no helper")


def manifest(record, out, names, write=True):
    """Every view is there and holds something; the list goes to MANIFEST.tsv."""
    rows = []
    for name in names:
        path = out / name
        if record.check(present(path), "file", name if present(path) else f"{name} is missing or empty") and write:
            rows.append(f"{name}\t{path.stat().st_size}\t{digest(path)}")
    if write:
        (out / "MANIFEST.tsv").write_text("path\tbytes\tsha256\n" + "\n".join(rows) + "\n")


def judge(arguments):
    out = Path(arguments.out)
    record = Record(out / "check" / "summary.tsv")
    modes = [mode["name"] for mode in signoff_config(TOP).get("mode", [])]
    judge_records(record, out, arguments.corners, arguments.flat_corners)
    sdc_texts(record, out)
    clock_insertion(record, out, arguments.corners)
    for corner in arguments.flat_corners:
        try:
            compare(record, out, corner, arguments.port)
        except HandoffError as error:
            record.check(False, f"{corner} view against flat", str(error))
    manifest(record, out, expected_files(arguments.corners, arguments.flat_corners, modes))
    record.write()
    print("HANDOFF FAIL" if record.failures else "HANDOFF PASS")
    return 1 if record.failures else 0


# ---------------------------------------------------------------------------
# Self-test
# ---------------------------------------------------------------------------
def report_case(name, passed, should_pass, detail=""):
    good = passed == should_pass
    print(f"{'ok  ' if good else 'BAD '} {name}: {'passes' if passed else 'fails'}, "
          f"{'as it should' if good else 'and it should not'}" + (f" ({detail})" if detail else ""))
    return good


def damage_lef(text, case, port):
    if case == "pin":
        block = re.search(rf"^  PIN {re.escape(port)}\n.*?^  END {re.escape(port)}\n", text, re.M | re.S)
        return text[:block.start()] + text[block.end():]
    if case == "obstruction":
        return re.sub(r"^    LAYER M7 ;\n     RECT [^\n]*\n", "", text, count=1, flags=re.M)
    if case == "outline":
        return re.sub(r"^  SIZE (\S+) BY", lambda m: f"  SIZE {float(m[1]) + 1.0:.3f} BY", text, count=1, flags=re.M)
    raise ValueError(case)


def self_test(arguments):
    out = Path(arguments.out)
    bad = Path(arguments.bad)
    bad.mkdir(parents=True, exist_ok=True)
    passed = True

    # Damaged LEFs for the layout tool's read-back, run next by make
    for case, level in (("pin", TOP), ("obstruction", TOP), ("outline", PART)):
        folder = bad / f"lef_{case}"
        folder.mkdir(parents=True, exist_ok=True)
        lef = out / level / f"{level}.lef"
        damaged = damage_lef(lef.read_text(), case, arguments.port)
        if damaged == lef.read_text():
            raise HandoffError(f"the {case} damage changed nothing in {lef}")
        (folder / f"{level}.lef").write_text(damaged)
        top_layer = "M7" if level == TOP else "M6"
        pins = out / level / f"{level}.pins.tsv"
        (folder / "checks").write_text(f"{level} {folder / (level + '.lef')} {pins} {top_layer}\n")

    # SDCs for the read-back in a fresh session: the project's own, which
    # sources the helper, and a hand-off SDC whose reference pin is not in
    # the netlist
    written = out / PART / f"{PART}_func_SS.sdc"
    written_text = written.read_text()
    pin = re.search(r"-reference_pin \[get_pins \{([^}]*)/CLK\}\]", written_text)
    if not pin:
        raise HandoffError(f"{written} has no reference pin to damage")
    for case, damaged in (("sdc_helper", (ROOT / "constraints" / PART / "func.sdc").read_text()),
                          ("sdc_pin", written_text.replace(pin[1], pin[1] + "_gone", 1))):
        (bad / case).mkdir(parents=True, exist_ok=True)
        (bad / case / f"{PART}_func_SS.sdc").write_text(damaged)

    # A slice view without one of its pins, for the Liberty read-back
    view = (out / TOP / f"{TOP}_SS.lib").read_text()
    block = re.search(r'\n\s*pin\("mesh_ack_credit"\)\s*\{', view)
    (bad / "lib_pin").mkdir(parents=True, exist_ok=True)
    (bad / "lib_pin" / f"{TOP}_SS.lib").write_text(view[:block.start()] + "\n" + view[block_end(view, block.start()):])

    # The judge on the real records, and on damaged copies of them
    with tempfile.TemporaryDirectory() as folder:
        copy_out = Path(folder) / "handoff"
        shutil.copytree(out / "check", copy_out / "check")
        (copy_out / TOP).mkdir(parents=True)
        for corner in ("SS", "FF"):
            shutil.copyfile(out / TOP / f"{TOP}_{corner}.lib", copy_out / TOP / f"{TOP}_{corner}.lib")

        def run_compare():
            record = Record(quiet=True)
            try:
                compare(record, copy_out, "SS", arguments.port)
            except HandoffError as error:
                record.check(False, "compare", str(error))
            return record

        record = run_compare()
        passed &= report_case("view against flat, as recorded", record.failures == 0, True,
                              next((f"{i}: {d}" for s, i, d in record.lines if s == "FAIL"), ""))
        flat_path = copy_out / "check" / "flat_SS.tsv"
        original = flat_path.read_text()
        tolerance = max(line_tolerance(d) for s, i, d in record.lines if i.endswith("view against flat"))

        def shifted(line):
            words = line.split("\t")
            if words[:5] == ["arrival", "flat", "max", "rise", "sdc"]:
                words[5] = f"{float(words[5]) + tolerance + 1.0:.4f}"
            return "\t".join(words)
        flat_path.write_text("\n".join(shifted(line) for line in original.splitlines()) + "\n")
        record = run_compare()
        passed &= report_case("flat arrival moved by the tolerance and 1 ps", record.failures == 0, False,
                              next((d for s, i, d in record.lines if s == "FAIL"), ""))
        flat_path.write_text("\n".join(original.splitlines()[:-1]) + "\n")
        record = run_compare()
        passed &= report_case("flat record cut short", record.failures == 0, False,
                              next((d for s, i, d in record.lines if s == "FAIL"), ""))
        flat_path.write_text(original.replace("annotation\t0\t0", "annotation\t3\t0"))
        record = run_compare()
        passed &= report_case("flat nets without parasitics", record.failures == 0, False)
        flat_path.write_text(original)

        # An empty view and a missing one
        record = Record(quiet=True)
        (copy_out / TOP / f"{TOP}_TT.lib").write_text("")
        manifest(record, copy_out, [f"{TOP}/{TOP}_SS.lib", f"{TOP}/{TOP}_TT.lib", f"{PART}/{PART}.lef"], write=False)
        passed &= report_case("empty and missing views", record.failures == 0, False,
                              f"{record.failures} of 3 files fail")

        # A stage stamp that no longer matches its file
        build = Path(folder) / "build"
        (build / PART / "final").mkdir(parents=True)
        data = build / PART / "final" / "final.def"
        data.write_text("DESIGN filter_part ;\n")
        (build / PART / "finish.stamp").write_text(
            '{"outputs": {"%s": "%s"}, "inputs": {}}' % (data, "0" * 64))
        record = Record(quiet=True)
        check_stage(record, build, PART, "finish", [data])
        passed &= report_case("file changed since its stage", record.failures == 0, False)

    # Hand-off SDC text: the written one passes, one that sources the helper
    # or calls its procedure fails
    passed &= report_case("hand-off SDC as written", not helper_lines(written_text), True)
    for name, line in (("SDC that sources the helper", "source /opt/signoff/sdc.tcl"),
                       ("SDC that calls the helper", "set reference [at_mean_arrival clk_mesh]")):
        passed &= report_case(name, not helper_lines(written_text + line + "\n"), False)

    # SDC filter: a dropped command that runs over two lines
    text, dropped = filter_sdc("create_clock -period 1 [get_ports c]\nset_load 4 \\\n  [all_outputs]\nset_x 1\n",
                               {"set_load"})
    passed &= report_case("SDC command over two lines dropped", dropped == 1 and "all_outputs" not in text
                          and "set_x" in text, True)

    # Table generators on bad pin lists and constraints
    die = [0, 0, 100000, 100000]
    cases = [("pin on the north edge", {"a": [("INPUT", "M5", [500, 99916, 524, 100000])]}),
             ("pin on no edge", {"a": [("INPUT", "M5", [500, 500, 524, 584])]}),
             ("pin with two shapes", {"a": [("INPUT", "M5", [500, 0, 524, 84]), ("INPUT", "M5", [600, 0, 624, 84])]})]
    for name, pins in cases:
        try:
            pin_order.place(1000, die, pins)
            accepted = True
        except pin_order.PinError:
            accepted = False
        passed &= report_case(name, accepted, False)
    good = pin_order.place(1000, die, {"a": [("INPUT", "M4", [0, 500, 84, 524])],
                                       "b": [("INPUT", "M5", [500, 0, 524, 84])]})
    passed &= report_case("pins on the west and south edges", [row[0] for row in good] == ["west", "south"], True)

    sdc_text = ("create_clock -name clk -period 833.0000 [get_ports {clk}]\n"
                "set_input_delay 643.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {a}]\n"
                "set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay [get_ports {a}]\n")
    with tempfile.TemporaryDirectory() as folder:
        path = Path(folder) / "func.sdc"
        for name, text, ports, should_pass in (
                ("budget of an input", sdc_text, {"a": "input", "clk": "input"}, True),
                ("port without a budget", sdc_text, {"a": "input", "b": "output", "clk": "input"}, False),
                ("output with an input delay", sdc_text, {"a": "output", "clk": "input"}, False),
                ("delay line not understood", sdc_text + "set_output_delay 5 [get_ports b]\n",
                 {"a": "input", "clk": "input"}, False)):
            path.write_text(text)
            try:
                rows = port_budgets.budgets(ports, [("func", port_budgets.read_constraints(path))])
                accepted = not should_pass or rows[0][2][1:3] == (190.0, 643.0)
            except port_budgets.BudgetError:
                accepted = False
            passed &= report_case(name, accepted, should_pass)

    print("SELF-TEST PASS" if passed else "SELF-TEST FAIL")
    return 0 if passed else 1


def line_tolerance(detail):
    match = re.search(r"tolerance ([\d.]+) ps", detail)
    return float(match[1]) if match else 0.0


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--suffix", default="", help="a speed grade's suffix of folders and configurations, such as _1300")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("files", help="check the final files against their stages and copy them")
    command.add_argument("--out", required=True)
    command.add_argument("--build", required=True)
    command.add_argument("--spef", nargs=2, action="append", default=[], metavar=("LEVEL", "FOLDER"))
    command.add_argument("--flat", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--flat-corners", nargs="+", required=True)
    command.add_argument("--top-build", help="the slice's build folder, if not BUILD/stash_slice")
    command.add_argument("--top-stage", default="finish", help="the stage that writes the slice's final files")
    command.add_argument("--top-config", default=TOP, help="the slice's sign-off configuration in signoff/")

    command = commands.add_parser("sdc", help="write an SDC without some of its commands")
    command.add_argument("--in", dest="input", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--drop", nargs="+", required=True)

    command = commands.add_parser("wrapper", help="write a netlist that holds the slice as one cell")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)

    command = commands.add_parser("loads", help="print the loads at which the slice's view is sampled on a port")
    command.add_argument("--lib", required=True)
    command.add_argument("--cell", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--clock", required=True)

    command = commands.add_parser("judge", help="judge every read-back record and compare the view with flat timing")
    command.add_argument("--out", required=True)
    command.add_argument("--port", required=True)
    command.add_argument("--corners", nargs="+", required=True)
    command.add_argument("--flat-corners", nargs="+", required=True)
    command.add_argument("--top-config", default=TOP, help="the slice's sign-off configuration in signoff/")

    command = commands.add_parser("self-test", help="damage copies of the views and records, which must then fail")
    command.add_argument("--out", required=True)
    command.add_argument("--bad", required=True)
    command.add_argument("--port", required=True)

    arguments = parser.parse_args()
    GRADE["suffix"] = arguments.suffix
    TOP_CONFIG["name"] = getattr(arguments, "top_config", TOP)
    action = {"files": files, "sdc": sdc, "wrapper": wrapper, "loads": loads, "judge": judge,
              "self-test": self_test}[arguments.command]
    try:
        return action(arguments)
    except (HandoffError, OSError, ValueError, KeyError) as error:
        print(f"handoff {arguments.command}: FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
