# ===========================================================================
# tools.mk : commands of the synthesis, layout and check tools
# ===========================================================================

# ---------------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------------
GATESYN ?= gatesyn
LAYPNR  ?= laypnr
POPPY   ?= poppy
EQCHECK ?= eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
SYNTH_SCRIPT := tools/synth.tcl
SYNTH        = $(GATESYN) $(SYNTH_SCRIPT)
SYNTH_TOOL_FILES := $(SYNTH_SCRIPT)

# ---------------------------------------------------------------------------
# Place and route
# ---------------------------------------------------------------------------
FLOW_HOOKS     := tools/hooks
PNR            = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS)
PNR_TOOL_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# ---------------------------------------------------------------------------
# Simulation and equivalence
# ---------------------------------------------------------------------------
SIM = $(POPPY) sim
LEC = $(EQCHECK) --config

# Synthesis again with its stages, reference, netlist copy and proof
EQUIV          = GATESYN='$(GATESYN)' EQCHECK='$(EQCHECK)' $(PYTHON) tools/equiv.py
LEC_TOOL_FILES := tools/equiv.py

# Four-state simulation of the reset check
FOUR_STATE_SIM = $(POPPY) sim --threads 2 --build-threads 2 --top stash_slice_tb --seed 1

# Scan shift of a netlist. Timing checks are off because the only delays are
# the flops' clock to output, annotated from the testbench's SDF.
SCAN_SIM = $(POPPY) sim --threads 2 --build-threads 2 --top scan_shift_tb -notimingchecks --timescale 1ns/1ps
