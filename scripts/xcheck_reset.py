#!/usr/bin/env python3
# ===========================================================================
# xcheck_reset.py : no control output unknown after reset
# ===========================================================================
"""Run the testbench's xcheck test in a four-state simulator.

The simulator command comes from FOUR_STATE_SIM (set by the tools make
include). It is called as: FOUR_STATE_SIM -f LIST [-v CELLS] PLUSARGS.
"""

import argparse
import os
import pathlib
import shlex
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
FILE_LIST = ROOT / "tests" / "cases" / "xcheck_reset.f"
SCRATCH = ROOT / "build" / "bench" / "xcheck"
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
PLUSARGS = ["+test=xcheck", "+seed=1", "+period_ns=0.833"]
TIME_LIMIT_S = 600

# Top ports, for the wrapper that leaves one output undriven
PORTS = [
    ("input", "", "clk_mesh"), ("input", "", "clk_fabric"),
    ("input", "", "rst_mesh_n"), ("input", "", "rst_fabric_n"),
    ("input", "", "br_hint_valid"), ("output", "", "br_hint_ready"),
    ("input", "[63:0]", "br_hint_header"), ("input", "[511:0]", "br_hint_line"),
    ("input", "", "mesh_upd_valid"), ("input", "[5:0]", "mesh_upd_core"),
    ("input", "", "mesh_upd_op"), ("input", "[39:0]", "mesh_upd_addr"),
    ("output", "", "mesh_upd_credit"),
    ("output", "", "mesh_binv_valid"), ("output", "[39:0]", "mesh_binv_addr"),
    ("output", "[15:0]", "mesh_binv_sharers"), ("output", "[5:0]", "mesh_binv_owner"),
    ("output", "[4:0]", "mesh_binv_id"), ("input", "", "mesh_binv_credit"),
    ("input", "", "mesh_ack_valid"), ("input", "[4:0]", "mesh_ack_id"),
    ("output", "", "mesh_ack_credit"),
    ("output", "", "mesh_stash_valid"), ("output", "[5:0]", "mesh_stash_target"),
    ("output", "", "mesh_stash_llc"), ("output", "[39:0]", "mesh_stash_addr"),
    ("output", "[11:0]", "mesh_stash_txn"), ("output", "[511:0]", "mesh_stash_data"),
    ("input", "", "mesh_stash_credit"),
    ("input", "", "ahb_hsel"), ("input", "[7:0]", "ahb_haddr"),
    ("input", "[1:0]", "ahb_htrans"), ("input", "", "ahb_hwrite"),
    ("input", "[2:0]", "ahb_hsize"), ("input", "[31:0]", "ahb_hwdata"),
    ("input", "", "ahb_hready"), ("output", "[31:0]", "ahb_hrdata"),
    ("output", "", "ahb_hreadyout"), ("output", "", "ahb_hresp"),
    ("input", "[5:0]", "strap_slice_id"), ("input", "", "scan_en"),
    ("input", "", "scan_mode"), ("input", "[9:0]", "scan_in"),
    ("output", "[9:0]", "scan_out"),
]
UNDRIVEN = "mesh_ack_credit"


def broken_copy():
    """Write a top that leaves one control output undriven, and its list."""
    SCRATCH.mkdir(parents=True, exist_ok=True)
    source = (ROOT / "rtl" / "stash_slice.sv").read_text()
    renamed = source.replace("module stash_slice", "module stash_slice_core", 1)
    if renamed == source:
        raise RuntimeError("rtl/stash_slice.sv has no module stash_slice")
    (SCRATCH / "stash_slice_core.sv").write_text(renamed)

    lines = ["module stash_slice ("]
    lines.append(",\n".join(f"  {d} logic {w} {n}" for d, w, n in PORTS))
    lines.append(");")
    lines.append("  logic spare;")
    connections = []
    for _, _, name in PORTS:
        target = "spare" if name == UNDRIVEN else name
        connections.append(f"    .{name} ({target})")
    lines.append("  stash_slice_core u_core (")
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("endmodule")
    (SCRATCH / "stash_slice.sv").write_text("\n".join(lines) + "\n")

    listing = [str(SCRATCH / "stash_slice_core.sv"), str(SCRATCH / "stash_slice.sv")]
    listing += FILE_LIST.read_text().splitlines()
    scratch_list = SCRATCH / "xcheck_broken.f"
    scratch_list.write_text("\n".join(listing) + "\n")
    return scratch_list


def run(file_list, source=ROOT):
    """Return (passed, summary) for one simulation of the xcheck test."""
    command = os.environ.get("FOUR_STATE_SIM", "")
    if not command:
        return False, "FOUR_STATE_SIM is not set, the check cannot run"
    flow_home = os.environ.get("FLOW_HOME", "")
    cells = pathlib.Path(flow_home) / CELL_MODEL
    if not flow_home or not cells.is_file():
        return False, f"kit cell model not found under FLOW_HOME ({cells})"
    argv = shlex.split(command) + ["-f", str(file_list), "-v", str(cells)] + PLUSARGS
    try:
        done = subprocess.run(argv, cwd=source, capture_output=True, text=True,
                              timeout=TIME_LIMIT_S)
    except subprocess.TimeoutExpired:
        return False, f"simulation timed out after {TIME_LIMIT_S} s"
    except OSError as error:
        return False, f"simulator could not start: {error}"
    output = done.stdout + done.stderr
    SCRATCH.mkdir(parents=True, exist_ok=True)
    (SCRATCH / (file_list.stem + ".log")).write_text(output)
    lines = [line for line in output.splitlines() if line.strip()]
    unknown = [line for line in lines if "unknown" in line and "BENCH FAIL" in line]
    bench_pass = any(line.strip() == "BENCH PASS" for line in lines)
    failed = [line for line in lines if "BENCH FAIL" in line or line.startswith("ERROR")]
    if done.returncode == 0 and bench_pass and not failed:
        return True, "no control output unknown after reset"
    summary = unknown[:3] or failed[:3] or lines[-3:]
    return False, f"exit {done.returncode}: " + " | ".join(summary)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--self-test", action="store_true",
                        help="also run a top with one output undriven, which must fail")
    parser.add_argument("--source", type=pathlib.Path, default=ROOT,
                        help="root of a patched copy of the sources, such as an ECO's")
    options = parser.parse_args()

    source = options.source.absolute()
    passed, summary = run(source / FILE_LIST.relative_to(ROOT), source)
    print(f"xcheck_reset: {'PASS' if passed else 'FAIL'}: {summary}")
    status = 0 if passed else 1

    if options.self_test:
        caught, summary = run(broken_copy())
        if caught:
            print(f"xcheck_reset self-test: FAIL: undriven {UNDRIVEN} was not caught")
            status = 1
        else:
            print(f"xcheck_reset self-test: PASS: undriven {UNDRIVEN} caught ({summary})")
    return status


if __name__ == "__main__":
    sys.exit(main())
