# ===========================================================================
# Makefile : builds of the stash slice and its filter partition
# ===========================================================================

BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3
STAGE   := $(PYTHON) scripts/stage.py

.DEFAULT_GOAL := all

include tools/tools.mk

# ---------------------------------------------------------------------------
# Kit
# ---------------------------------------------------------------------------
FLOW_HOME    ?= /opt/orfs/flow
export FLOW_HOME
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
VT_FLAVOURS  := RVT LVT
CELL_LEFS    := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt:%VT=%)_1x_220121a.lef)

corner_libs = $(foreach vt,$(VT_FLAVOURS), \
  $(KIT_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(KIT_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS    := $(call corner_libs,SS)
FAST_LIBS    := $(call corner_libs,FF)
TYPICAL_LIBS := $(call corner_libs,TT)

# Small cells crowd the pins, DFFHQx4 has no scan twin, and falling-edge
# flops have no use here. Scan flops are barred from synthesis only, since
# the layout swaps them in.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ*
SYNTH_DONT_USE  := $(LAYOUT_DONT_USE) SDF*

OPENROAD       ?= openroad
FLOW_LIB_FILES := $(wildcard flow/lib/*.tcl)

# Settings that every layout session reads
kit_env = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
  SLOW_LIBS='$(SLOW_LIBS)' FAST_LIBS='$(FAST_LIBS)' TYPICAL_LIBS='$(TYPICAL_LIBS)' \
  LAYOUT_DONT_USE='$(LAYOUT_DONT_USE)' FLOW_HOOKS='$(FLOW_HOOKS)' THREADS='$(THREADS)'

# ---------------------------------------------------------------------------
# Blocks
# ---------------------------------------------------------------------------
.PHONY: all check signoff clean

all: filter_part filter_part-layout

check: check-model check-function check-reset check-layout

signoff: filter_part-signoff

include flow/filter_part/filter_part.mk
-include flow/stash_slice/stash_slice.mk
-include model/model.mk

# ---------------------------------------------------------------------------
# Checks of every landing
# ---------------------------------------------------------------------------
# The top runs through its clock tree only, because its global route still
# overflows. Mutants run at the top, whose bench covers both levels.
.PHONY: check-model check-function check-reset check-layout

check-model:
	$(PYTHON) -m pytest -q tests

check-function:
	$(SIGNOFF) run signoff/filter_part.toml --only lock,design,bench -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/check_filter_part
	$(SIGNOFF) run signoff/stash_slice.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/check_stash_slice

check-reset:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(PYTHON) scripts/xcheck_reset.py

check-layout: filter_part-route-check filter_part-equiv filter_part-floorplan-check filter_part-early \
              stash_slice stash_slice-clock stash_slice-early

clean:
	rm -rf $(BUILD)/filter_part
