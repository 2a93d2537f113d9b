# ===========================================================================
# flat_session.py : flat timer sessions over both levels
# ===========================================================================

import csv
import os
import re
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import stitch_spef

SCRIPTS = Path(__file__).resolve().parent
ROOT = SCRIPTS.parent

# Cells without a timing view, which the timer links as empty boxes
PHYSICAL_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)\w*$")

SESSION_TIMEOUT_S = 3 * 3600


class InputError(Exception):
    pass


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------
def add_arguments(parser):
    parser.add_argument("--top", default="stash_slice", help="top module")
    parser.add_argument("--top-netlist", help="final netlist of the top")
    parser.add_argument("--part-netlist", help="final netlist of the partition")
    parser.add_argument("--instances", nargs="+", default=["u_part0", "u_part1", "u_part2", "u_part3"],
                        help="partition instances in the top")
    parser.add_argument("--libs", nargs=2, action="append", default=[], metavar=("CORNER", "FILES"),
                        help="a corner's cell Liberty files, separated by spaces")
    parser.add_argument("--sram-libs", default="", help="SRAM Liberty files, read at every corner")
    parser.add_argument("--part-spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="the partition's parasitics at a corner")
    parser.add_argument("--top-spef", nargs=2, action="append", default=[], metavar=("CORNER", "FILE"),
                        help="the top's parasitics at a corner")
    parser.add_argument("--mode", nargs=2, action="append", default=[], metavar=("NAME", "SDC"),
                        help="a mode and its SDC files, separated by spaces")
    parser.add_argument("--out", default="build/flat", help="output folder")
    parser.add_argument("--pending", action="append", default=[], help="list of open items, read if it exists")
    parser.add_argument("--estimate", action="store_true",
                        help="run without the top's parasitics, and mark every figure as an estimate")
    parser.add_argument("--jobs", type=int, default=2, help="timer sessions at once")
    parser.add_argument("--sta", default=os.environ.get("STA", "sta"), help="timer program")
    parser.add_argument("--self-test", action="store_true", help="check that bad inputs fail, then stop")


def required_file(path, what):
    if not path:
        raise InputError(f"no {what} given")
    if not Path(path).is_file() or Path(path).stat().st_size == 0:
        raise InputError(f"{what} {path} is missing or empty")
    return str(Path(path).resolve())


def check_inputs(arguments):
    """The session plan, one entry a corner and mode, or InputError."""
    part_netlist = required_file(arguments.part_netlist, "partition netlist")
    top_netlist = required_file(arguments.top_netlist, "top netlist")
    srams = [required_file(path, "SRAM Liberty") for path in arguments.sram_libs.split()]
    if not arguments.libs:
        raise InputError("no corner given")
    if not arguments.mode:
        raise InputError("no mode given")

    part_spefs = dict(arguments.part_spef)
    top_spefs = dict(arguments.top_spef)
    modes = []
    for name, files in arguments.mode:
        sdc = [required_file(ROOT / path, f"SDC of mode {name}") for path in files.split()]
        if not sdc:
            raise InputError(f"mode {name} has no SDC")
        modes.append((name, sdc))

    plan = []
    for corner, files in arguments.libs:
        libs = [required_file(path, f"{corner} Liberty") for path in files.split()]
        if not libs:
            raise InputError(f"corner {corner} has no Liberty file")
        part_spef = required_file(part_spefs.get(corner), f"{corner} partition SPEF")
        top_spef = ""
        if corner in top_spefs or not arguments.estimate:
            if corner not in top_spefs:
                raise InputError(f"the top's parasitics are missing at {corner}: give --top-spef {corner} FILE, "
                                 "or --estimate for figures without them")
            top_spef = required_file(top_spefs[corner], f"{corner} top SPEF")
        for mode, sdc in modes:
            plan.append({
                "corner": corner, "mode": mode, "libs": libs + srams, "sdc": sdc,
                "part_spef": part_spef, "top_spef": top_spef,
                "netlists": [part_netlist, top_netlist],
            })
    return plan


def liberty_cells(paths):
    cells = []
    for path in paths.split():
        cells += re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", Path(path).read_text(), re.M)
    return cells


# ---------------------------------------------------------------------------
# Nets that cross into the partitions
# ---------------------------------------------------------------------------
def join_boundaries(arguments, plan, folder):
    """Join the two levels' parasitics of every crossing net, once a corner."""
    joined = {}
    for entry in plan:
        entry["boundary_spef"] = ""
        if not entry["top_spef"]:
            continue
        key = (entry["top_spef"], entry["part_spef"])
        if key not in joined:
            output = Path(arguments.out).resolve() / folder / f"boundary_{entry['corner']}.spef"
            output.parent.mkdir(parents=True, exist_ok=True)
            nets, pins = stitch_spef.stitch(entry["top_spef"], entry["part_spef"], arguments.instances, output)
            if not pins:
                raise stitch_spef.SpefError(f"no top net in {entry['top_spef']} reaches a partition pin")
            joined[key] = str(output)
        entry["boundary_spef"] = joined[key]


# ---------------------------------------------------------------------------
# Sessions
# ---------------------------------------------------------------------------
def run_sessions(arguments, plan, script, folder, extra):
    """Run one timer session a corner and mode; return their output folders and faults."""

    def run(session):
        output = Path(arguments.out).resolve() / folder / f"{session['corner']}_{session['mode']}"
        output.mkdir(parents=True, exist_ok=True)
        record = output / "record.tsv"
        if record.exists():
            record.unlink()
        environment = dict(os.environ)
        environment.update(extra)
        environment.update(session.get("environment", {}))
        environment.update({
            "FLAT_LIBS": " ".join(session["libs"]),
            "FLAT_NETLISTS": " ".join(session["netlists"]),
            "FLAT_TOP": arguments.top,
            "FLAT_INSTANCES": " ".join(arguments.instances),
            "FLAT_PART_SPEF": session["part_spef"],
            "FLAT_TOP_SPEF": session["top_spef"],
            "FLAT_BOUNDARY_SPEF": session["boundary_spef"],
            "FLAT_SDC": " ".join(session["sdc"]),
            "FLAT_ROOT": str(ROOT),
            "FLAT_CORNER": session["corner"],
            "FLAT_MODE": session["mode"],
            "FLAT_OUT": str(output),
        })
        command = [arguments.sta, "-no_init", "-no_splash", "-exit", str(SCRIPTS / script)]
        log = output / "sta.log"
        try:
            with open(log, "w") as handle:
                status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                        timeout=SESSION_TIMEOUT_S).returncode
        except subprocess.TimeoutExpired:
            return output, [f"the timer ran past {SESSION_TIMEOUT_S} s"]
        except OSError as error:
            return output, [f"the timer did not start: {error}"]
        faults = log_faults(log)
        if status != 0:
            faults.append(f"the timer exited with {status}, see {log}")
        return output, faults

    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        return list(pool.map(run, plan))


def log_faults(log):
    faults = []
    unmatched = 0
    with open(log, errors="replace") as lines:
        for line in lines:
            if line.startswith("Error"):
                faults.append(f"{log}: {line.strip()}")
            match = re.match(r"Warning 198: .* module (\S+) not found", line)
            if match and not PHYSICAL_CELLS.match(match[1]):
                faults.append(f"{log}: no timing view of {match[1]}")
            if re.match(r"Warning \d+: \S+\.spef line \d+, .* not found", line):
                unmatched += 1
    if unmatched:
        faults.append(f"{log}: {unmatched} parasitic entries name objects that the netlist lacks")
    return faults


# ---------------------------------------------------------------------------
# Records
# ---------------------------------------------------------------------------
def read_record(path, fields):
    """Rows of a session record, checked against the field count of each kind."""
    rows = []
    path = Path(path)
    if not path.is_file():
        raise ValueError(f"{path} is missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split("\t")
        if parts[0] not in fields or len(parts) != fields[parts[0]]:
            raise ValueError(f"{path}:{number}: line not understood: '{line}'")
        rows.append(parts)
    if not rows or rows[0][0] != "begin" or rows[-1][0] != "end":
        raise ValueError(f"{path}: the record does not run from begin to end")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ValueError(f"{where}: '{text}' is not a number") from None


def read_pending(paths):
    keys = {}
    for path in paths:
        if not Path(path).is_file():
            continue
        for line in Path(path).read_text().splitlines():
            if line.strip() and not line.lstrip().startswith("#"):
                parts = line.split(None, 1)
                keys[parts[0]] = parts[1].strip() if len(parts) > 1 else ""
    return keys


class Output:
    """Printed lines, each marked when the figures are estimates."""

    def __init__(self, estimate, quiet=False):
        self.estimate = estimate
        self.quiet = quiet
        self.lines = []

    def say(self, text):
        line = f"estimate  {text}" if self.estimate else text
        self.lines.append(line)
        if not self.quiet:
            print(line, flush=True)


def write_table(path, header, rows):
    path = Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(header)
        table.writerows(rows)
