#!/usr/bin/env python3
# ===========================================================================
# equiv.py : eqcheck of a final netlist against the RTL
# ===========================================================================
"""Prove a layout netlist equal to the RTL with gatesyn's stages and eqcheck."""

import filecmp
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

GATESYN = os.environ.get("GATESYN", "gatesyn")
EQCHECK = os.environ.get("EQCHECK", "eqcheck")
SYNTH_SCRIPT = Path(__file__).with_name("synth.tcl")

# Physical cells without logic, which the netlist copy leaves out
PHYSICAL_CELLS = re.compile(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$")


def run(command, log, **options):
    print("+", " ".join(str(word) for word in command))
    with open(log, "w") as channel:
        return subprocess.run([str(word) for word in command], stdout=channel, stderr=subprocess.STDOUT, **options).returncode


def words(name):
    return os.environ.get(name, "").split()


# ---------------------------------------------------------------------------
# Netlist copy without the removed ports and physical cells
# ---------------------------------------------------------------------------
def netlist_copy(source, target, top, removed):
    text = Path(source).read_text()
    header = re.search(rf"module\s+{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"equiv: no module {top} in {source}")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port not in removed]
    if len(kept) + len(removed) != len(ports):
        sys.exit(f"equiv: {source} lacks a port among {' '.join(removed)}")
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    for port in removed:
        text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"equiv: no output declaration of {port} in {source}")
    lines = [line for line in text.splitlines() if not PHYSICAL_CELLS.match(line)]
    Path(target).write_text("\n".join(lines) + "\n")


def main():
    top = os.environ["SYNTH_TOP"]
    folder = Path(os.environ["EQUIV_DIR"]).resolve()
    netlist = Path(os.environ["EQUIV_NETLIST"]).resolve()
    flow_synthesis = Path(os.environ["EQUIV_SYNTH_NETLIST"]).resolve()
    sources = words("SYNTH_FILES")
    libraries = [str(Path(lib).resolve()) for lib in words("EQUIV_LIBS")]
    removed = words("EQUIV_REMOVE_PORTS")
    clocks = words("EQUIV_CLOCKS")
    constants = dict(entry.split("=") for entry in words("EQUIV_CONSTANTS"))

    # eqcheck refuses linked paths and inputs in its own folder, so it runs in
    # the resolved folder with its inputs one folder below.
    if folder.exists():
        shutil.rmtree(folder)
    inputs = folder / "in"
    outputs = folder / "out"
    inputs.mkdir(parents=True)
    outputs.mkdir()

    # -----------------------------------------------------------------------
    # Synthesis again, keeping its stages
    # -----------------------------------------------------------------------
    # The stages guide the search. They belong to the flow's netlist only if
    # this run writes the same netlist, byte for byte.
    synthesis = folder / "synth"
    environment = dict(os.environ, SYNTH_DIR=str(synthesis), SYNTH_STAGES=str(inputs / "stages"))
    if run([GATESYN, SYNTH_SCRIPT], folder / "synth.log", env=environment) != 0:
        sys.exit("equiv: synthesis with stages failed")
    if not filecmp.cmp(synthesis / f"{top}.v", flow_synthesis, shallow=False):
        sys.exit(f"equiv: synthesis with stages differs from {flow_synthesis}")

    # -----------------------------------------------------------------------
    # Reference and netlist
    # -----------------------------------------------------------------------
    reference = [GATESYN, "ref", "--top", top, "-o", inputs / "ref.v", "--findings", inputs / "ref.findings"]
    for lib in libraries:
        reference += ["--lib", lib]
    for port in removed:
        reference += ["--remove-port", port]
    if run(reference + sources, folder / "ref.log") != 0:
        sys.exit("equiv: the reference was not written")
    netlist_copy(netlist, inputs / "net.v", top, removed)

    # -----------------------------------------------------------------------
    # Job
    # -----------------------------------------------------------------------
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{top}'",
        f"verilog_design2_top: '{top}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}",
        "hints: ['in/stages']",
        f"threads: {os.environ.get('THREADS', '8')}",
        f"budget_wall_s: {os.environ.get('EQUIV_WALL_S', '3600')}",
        "report_json: out/report.json",
        "log_file: out/eqcheck.log",
    ]
    # With two clocks the control rule leaves every run undecided. Crossings
    # between them are judged by sign-off's crossings check instead.
    if len(clocks) > 1:
        job.append("control_rule: off")
    (folder / "job.yaml").write_text("\n".join(job) + "\n")

    # -----------------------------------------------------------------------
    # Proof
    # -----------------------------------------------------------------------
    # Only exit 0 is a pass: 2 is no answer, which a real fault can give too.
    status = run([EQCHECK, "--config", "job.yaml"], folder / "eqcheck.out", cwd=folder)
    verdict = {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(status, f"refused or failed ({status})")
    print(f"equiv: {netlist.name} against the RTL of {top}: {verdict}")
    if status != 0:
        return 1
    (folder / "result.txt").write_text(f"{top} {netlist} equivalent\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
