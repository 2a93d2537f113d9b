# ===========================================================================
# Makefile : builds of the stash slice and its filter partition
# ===========================================================================

BUILD   ?= build
THREADS ?= 8
PYTHON  ?= python3
STAGE   := $(PYTHON) scripts/stage.py

# Speed grade: empty for the releases at 1.2 GHz, 1300 for the grade at
# 1.3 GHz, whose build folders, flow settings, constraints and sign-off
# configurations carry the suffix _1300.
GRADE ?=
G     := $(if $(GRADE),_$(GRADE))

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
# The grade reads the SLVT cells too, for the paths that need them.
VT_FLAVOURS  := RVT LVT $(if $(GRADE),SLVT)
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
.PHONY: all check signoff signoff-1.0 clean

all: filter_part filter_part-layout

check: check-model check-function check-reset check-layout check-layout-1300 check-own

# The newest release at 1.2 GHz: both levels, their whole sign-off runs and
# the project's own checks of the final layouts. signoff-1300 builds and
# signs off speed grade 1300.
signoff: filter_part-signoff stash_slice-signoff signoff-own

include flow/filter_part/filter_part.mk
include flow/stash_slice/stash_slice.mk
include flow/scan.mk
include flow/flat.mk
include flow/handoff.mk
-include model/model.mk

# ---------------------------------------------------------------------------
# Checks of every landing
# ---------------------------------------------------------------------------
# Both levels run through detailed routing and the equivalence proof. Mutants
# and coverage run at the top, whose bench covers both levels, and mutants
# also at the partition, whose own bench drives its credits at the limit.
.PHONY: check-model check-function check-reset check-layout check-own

check-model:
	$(PYTHON) -m pytest -q -p no:cacheprovider tests

check-function:
	$(SIGNOFF) run signoff/filter_part.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/check_filter_part
	$(SIGNOFF) run signoff/stash_slice.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/check_stash_slice

check-reset:
	FOUR_STATE_SIM='$(FOUR_STATE_SIM)' $(PYTHON) scripts/xcheck_reset.py

check-layout: filter_part-route-check filter_part-equiv filter_part-floorplan-check filter_part-final-keepout-check filter_part-early \
              stash_slice-route-check stash_slice-equiv stash_slice-floorplan-check stash_slice-early \
              stash_slice-picture feed-points-check top-drop top-drop-selftest

# The project's own checks, each shown to fail on a bad input. The top's
# scan shift takes about an hour and runs with the sign-off only.
check-own: vt-check-selftest clock-check-selftest flat-timing-selftest vt-check
	$(MAKE) scan-shift SCAN_LEVEL=partition

# ---------------------------------------------------------------------------
# Own checks of the signed-off layouts
# ---------------------------------------------------------------------------
.PHONY: signoff-own feed-points-check top-drop top-drop-selftest drop-split

# The top's final layout and its configuration
TOP_FINAL_DEF ?= $(STASH_SLICE_BUILD)/final/final.def
TOP_CONFIG    ?= signoff/stash_slice$(G).toml

feed-points-check: stash_slice-finish
	$(PYTHON) scripts/feed_points.py $(TOP_FINAL_DEF) $(TOP_CONFIG)

# The top's drop from the feed points to the partitions' supply pins, with
# each partition's current spread along its pins; the self-test keeps only
# the lowest feed row and must fail on the drop.
TOP_DROP = $(PYTHON) scripts/top_drop.py --def $(TOP_FINAL_DEF) \
  --lef $(FILTER_PART_BUILD)/abstract/filter_part.lef --power runs/signoff.csv $(if $(G),--power-name filter_part$(G)) \
  --rc $(PLATFORM_DIR)/setRC.tcl --tech-lef $(TECH_LEF) --limits signoff/stash_slice$(G).limits.toml

top-drop: stash_slice-finish
	$(TOP_DROP)

top-drop-selftest: stash_slice-finish
	$(TOP_DROP) --feed-rows 1 > $(BUILD)/top_drop_selftest.log; test $$? -eq 1
	grep -q '^FAIL VDD u_part' $(BUILD)/top_drop_selftest.log
	@echo "top-drop self-test: one feed row fails, as it must"

# Sign-off's drop at the top's worst partition node split by layer, and the
# worst drop at the top's own cells, from the drop files of a sign-off run
DROP_RUN ?= $(BUILD)/signoff/stash_slice$(G)

drop-split:
	$(PYTHON) scripts/drop_split.py $(DROP_RUN)/ir --lef $(FILTER_PART_BUILD)/abstract/filter_part.lef \
	  --limits signoff/stash_slice$(G).limits.toml

# Checks of the layouts run beside the top's sign-off; flat timing, the clock
# check and the top's drop read its parasitics and its power, so they wait
# for it.
.PHONY: signoff-own-layout signoff-own-timing

signoff-own: signoff-own-layout signoff-own-timing

signoff-own-layout: filter_part-floorplan-check filter_part-final-keepout-check stash_slice-floorplan-check \
                    feed-points-check check-reset filter_part-finish stash_slice-finish
	$(MAKE) vt-check
	$(MAKE) scan-shift SCAN_LEVEL=partition
	$(MAKE) scan-shift SCAN_LEVEL=top

signoff-own-timing: stash_slice-signoff
	$(MAKE) top-drop
	$(MAKE) flat-timing
	$(MAKE) clock-check

# ---------------------------------------------------------------------------
# Speed grade 1300
# ---------------------------------------------------------------------------
# The same function at a 769 ps mesh clock: both levels built again from
# the same sources, in build folders, flow settings,
# constraints and sign-off configurations of their own (suffix _1300). Each
# target below runs the grade's targets of the same name in a second make
# with GRADE=1300, which every make it starts inherits.
.PHONY: signoff-1300 check-layout-1300 grade-signoff grade-check-layout \
        grade-own grade-own-layout grade-own-timing handoff handoff-1300 handoff-selftest-1300

signoff-1300:
	$(MAKE) GRADE=1300 grade-signoff

# The grade's flows through detailed routing, with their router checks,
# equivalence proofs, floorplan checks and early sign-off
check-layout-1300:
	$(MAKE) GRADE=1300 grade-check-layout

# The hand-off of the newest release, after make signoff. handoff-1300
# gives the grade's views, after make signoff-1300.
handoff: handoff-views

handoff-1300:
	$(MAKE) GRADE=1300 handoff-views

handoff-selftest-1300:
	$(MAKE) GRADE=1300 handoff-selftest

grade-signoff: filter_part-signoff stash_slice-signoff grade-own

grade-check-layout: filter_part-route-check filter_part-equiv filter_part-floorplan-check filter_part-final-keepout-check \
                    filter_part-early stash_slice-route-check stash_slice-equiv stash_slice-floorplan-check stash_slice-early

# The project's own checks on the grade's layouts: the released ones, on the
# grade's files
grade-own: grade-own-layout grade-own-timing

grade-own-layout: filter_part-floorplan-check filter_part-final-keepout-check stash_slice-floorplan-check \
                  feed-points-check check-reset filter_part-finish stash_slice-finish
	$(MAKE) vt-check
	$(MAKE) scan-shift SCAN_LEVEL=partition
	$(MAKE) scan-shift SCAN_LEVEL=top

grade-own-timing: stash_slice-signoff
	$(MAKE) top-drop
	$(MAKE) flat-timing
	$(MAKE) clock-check

clean:
	rm -rf $(BUILD)/filter_part
