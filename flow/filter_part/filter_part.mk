# ===========================================================================
# filter_part.mk : filter partition stages
# ===========================================================================

FILTER_PART_BUILD := $(BUILD)/filter_part$(G)
FILTER_PART_FLOW  := flow/filter_part$(G)
FILTER_PART_RTL   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/filter_part.json"))["files"]))')
FILTER_PART_SDC   := constraints/filter_part$(G)/func.sdc
FILTER_PART_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FILTER_PART_SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib

filter_part_env = $(kit_env) BLOCK_BUILD='$(FILTER_PART_BUILD)' FUNC_SDC='$(FILTER_PART_SDC)' \
  MACRO_LEFS='$(FILTER_PART_SRAM_LEFS)' MACRO_LIBS='$(FILTER_PART_SRAM_LIBS)'

.PHONY: filter_part filter_part-synth filter_part-floorplan filter_part-place \
        filter_part-clock filter_part-abstract filter_part-picture filter_part-route \
        filter_part-eco filter_part-finish filter_part-gds filter_part-routed-picture \
        filter_part-layout filter_part-route-check filter_part-equiv filter_part-signoff \
        filter_part-signoff-timing

filter_part: filter_part-abstract filter_part-picture

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
filter_part-synth:
	$(STAGE) --name filter_part-synth \
	  --stamp $(FILTER_PART_BUILD)/synth.stamp --log $(FILTER_PART_BUILD)/synth/synth.log \
	  --inputs $(FILTER_PART_RTL) $(FILTER_PART_SDC) $(SYNTH_TOOL_FILES) \
	  --outputs $(FILTER_PART_BUILD)/synth/filter_part.v \
	  -- env SYNTH_TOP=filter_part SYNTH_DIR='$(FILTER_PART_BUILD)/synth' \
	  SYNTH_FILES='$(FILTER_PART_RTL)' SYNTH_SDC='$(FILTER_PART_SDC)' \
	  SYNTH_LIBS='$(SLOW_LIBS) $(FILTER_PART_SRAM_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(FILTER_PART_SRAM_LEFS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS='$(THREADS)' \
	  $(SYNTH)

# ---------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ---------------------------------------------------------------------------
filter_part-floorplan: filter_part-synth
	$(STAGE) --name filter_part-floorplan \
	  --stamp $(FILTER_PART_BUILD)/floorplan.stamp --log $(FILTER_PART_BUILD)/floorplan/floorplan.log \
	  --inputs $(FILTER_PART_BUILD)/synth/filter_part.v $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl floorplan.tcl pdn.tcl) \
	  --outputs $(FILTER_PART_BUILD)/floorplan/floorplan.odb $(FILTER_PART_BUILD)/floorplan/floorplan.def \
	  -- env $(filter_part_env) $(PNR) $(FILTER_PART_FLOW)/floorplan.tcl

# ---------------------------------------------------------------------------
# Placement and scan chains
# ---------------------------------------------------------------------------
filter_part-place: filter_part-floorplan
	$(STAGE) --name filter_part-place \
	  --stamp $(FILTER_PART_BUILD)/place.stamp --log $(FILTER_PART_BUILD)/place/place.log \
	  --inputs $(FILTER_PART_BUILD)/floorplan/floorplan.odb $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl place.tcl) \
	  --outputs $(FILTER_PART_BUILD)/place/place.odb $(FILTER_PART_BUILD)/place/place.def \
	            $(FILTER_PART_BUILD)/place/place.v \
	  -- env $(filter_part_env) $(PNR) $(FILTER_PART_FLOW)/place.tcl

# ---------------------------------------------------------------------------
# Clock tree and timing repair
# ---------------------------------------------------------------------------
filter_part-clock: filter_part-place
	$(STAGE) --name filter_part-clock \
	  --stamp $(FILTER_PART_BUILD)/clock.stamp --log $(FILTER_PART_BUILD)/clock/clock.log \
	  --inputs $(FILTER_PART_BUILD)/place/place.odb $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl clock.tcl) \
	  --outputs $(FILTER_PART_BUILD)/clock/clock.odb $(FILTER_PART_BUILD)/clock/clock.def \
	            $(FILTER_PART_BUILD)/clock/clock.v \
	  -- env $(filter_part_env) $(PNR) $(FILTER_PART_FLOW)/clock.tcl

# ---------------------------------------------------------------------------
# Abstract: LEF and one timing view per corner, each in its own session
# ---------------------------------------------------------------------------
FILTER_PART_VIEWS := lef slow fast typical
filter_part_view_file = $(FILTER_PART_BUILD)/abstract/$(if $(filter lef,$(1)),filter_part.lef,filter_part_$(1).lib)

filter_part-abstract: $(FILTER_PART_VIEWS:%=filter_part-view-%)

# The views come from the routed and extracted partition, because views of
# the clock stage gave the top a partition latency that the layout missed.
filter_part-view-%: filter_part-finish
	$(STAGE) --name filter_part-view-$* \
	  --stamp $(FILTER_PART_BUILD)/view-$*.stamp --log $(FILTER_PART_BUILD)/abstract/$*.log \
	  --inputs $(FILTER_PART_BUILD)/final/final.odb $(FILTER_PART_BUILD)/final/final.spef \
	           $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl abstract.tcl) \
	  --outputs $(call filter_part_view_file,$*) \
	  -- env $(filter_part_env) VIEW=$* $(PNR) $(FILTER_PART_FLOW)/abstract.tcl

# The three timing views write and read one view SDC in the abstract folder,
# so they run one after another under make -j. Side by side, the fast view
# once read that file while the slow view's session was writing it, and came
# out without its clock (run release_3).
filter_part-view-fast: filter_part-view-slow
filter_part-view-typical: filter_part-view-fast

# ---------------------------------------------------------------------------
# Picture of the placed partition
# ---------------------------------------------------------------------------
filter_part-picture: filter_part-place
	$(STAGE) --name filter_part-picture \
	  --stamp $(FILTER_PART_BUILD)/picture.stamp --log $(FILTER_PART_BUILD)/picture/picture.log \
	  --inputs $(FILTER_PART_BUILD)/place/place.def flow/lib/picture.tcl \
	  --outputs doc/images/filter_part$(G)_placed.png \
	  -- env $(filter_part_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(FILTER_PART_BUILD)/place/place.def' \
	  PICTURE_FILE=doc/images/filter_part$(G)_placed.png PICTURE_WIDTH=600 \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl

# ---------------------------------------------------------------------------
# Global and detailed route
# ---------------------------------------------------------------------------
filter_part-route: filter_part-clock
	$(STAGE) --name filter_part-route \
	  --stamp $(FILTER_PART_BUILD)/route.stamp --log $(FILTER_PART_BUILD)/route/route.log \
	  --inputs $(FILTER_PART_BUILD)/clock/clock.odb $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl route.tcl) \
	  --outputs $(FILTER_PART_BUILD)/route/route.odb $(FILTER_PART_BUILD)/route/route.def \
	            $(FILTER_PART_BUILD)/route/route.v $(FILTER_PART_BUILD)/route/route.figures \
	  -- env $(filter_part_env) $(PNR) $(FILTER_PART_FLOW)/route.tcl

# ---------------------------------------------------------------------------
# Timing ECO on the routed database
# ---------------------------------------------------------------------------
# ECO_SPEF may name sign-off's extracted parasitics, one file for each
# corner as CORNER=FILE, in place of the stage's own extraction.
ECO_SPEF ?=

filter_part-eco: filter_part-route
	$(STAGE) --name filter_part-eco \
	  --stamp $(FILTER_PART_BUILD)/eco.stamp --log $(FILTER_PART_BUILD)/eco/eco.log \
	  --inputs $(FILTER_PART_BUILD)/route/route.odb $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl eco.tcl) $(foreach spef,$(ECO_SPEF),$(lastword $(subst =, ,$(spef)))) \
	  --outputs $(FILTER_PART_BUILD)/eco/eco.odb $(FILTER_PART_BUILD)/eco/eco.spef $(FILTER_PART_BUILD)/eco/eco.figures \
	  -- env $(filter_part_env) ECO_SPEF='$(ECO_SPEF)' $(PNR) $(FILTER_PART_FLOW)/eco.tcl

# ---------------------------------------------------------------------------
# Fill, final checks and final views
# ---------------------------------------------------------------------------
filter_part-finish: filter_part-eco
	$(STAGE) --name filter_part-finish \
	  --stamp $(FILTER_PART_BUILD)/finish.stamp --log $(FILTER_PART_BUILD)/final/finish.log \
	  --inputs $(FILTER_PART_BUILD)/eco/eco.odb $(FILTER_PART_BUILD)/eco/eco.spef $(FILTER_PART_SDC) \
	           $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) $(addprefix $(FILTER_PART_FLOW)/,setup.tcl finish.tcl) \
	  --outputs $(FILTER_PART_BUILD)/final/final.odb $(FILTER_PART_BUILD)/final/final.def \
	            $(FILTER_PART_BUILD)/final/final.v $(FILTER_PART_BUILD)/final/final.figures \
	  -- env $(filter_part_env) $(PNR) $(FILTER_PART_FLOW)/finish.tcl

# ---------------------------------------------------------------------------
# GDS: kit cells merged into the final DEF
# ---------------------------------------------------------------------------
KLAYOUT ?= klayout
FILTER_PART_CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

filter_part-gds: filter_part-finish
	$(STAGE) --name filter_part-gds \
	  --stamp $(FILTER_PART_BUILD)/gds.stamp --log $(FILTER_PART_BUILD)/final/gds.log \
	  --inputs $(FILTER_PART_BUILD)/final/final.def scripts/stream_gds.py \
	  --outputs $(FILTER_PART_BUILD)/final/final.gds \
	  -- $(KLAYOUT) -b -r scripts/stream_gds.py \
	  -rd tech_file='$(PLATFORM_DIR)/KLayout/asap7.lyt' \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(FILTER_PART_SRAM_LEFS)' \
	  -rd gds_files='$(FILTER_PART_CELL_GDS)' \
	  -rd black_boxes='fakeram_256x64' \
	  -rd def_file='$(FILTER_PART_BUILD)/final/final.def' \
	  -rd top=filter_part \
	  -rd gds_file='$(FILTER_PART_BUILD)/final/final.gds'

# ---------------------------------------------------------------------------
# Picture of the routed partition
# ---------------------------------------------------------------------------
filter_part-routed-picture: filter_part-finish
	$(STAGE) --name filter_part-routed-picture \
	  --stamp $(FILTER_PART_BUILD)/routed-picture.stamp --log $(FILTER_PART_BUILD)/picture/routed.log \
	  --inputs $(FILTER_PART_BUILD)/final/final.def flow/lib/routed_picture.tcl \
	  --outputs doc/images/filter_part$(G)_routed.png \
	  -- env $(filter_part_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(FILTER_PART_BUILD)/final/final.def' \
	  PICTURE_FILE=doc/images/filter_part$(G)_routed.png PICTURE_WIDTH=500 \
	  $(OPENROAD) -no_init -exit flow/lib/routed_picture.tcl

filter_part-layout: filter_part-gds filter_part-routed-picture

# ---------------------------------------------------------------------------
# Router violations and slack against the open items
# ---------------------------------------------------------------------------
filter_part-route-check: filter_part-finish
	$(PYTHON) scripts/check_route.py --design filter_part$(G) --pending tb/pending --pending signoff/pending \
	  $(FILTER_PART_BUILD)/final/final.figures

# ---------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ---------------------------------------------------------------------------
filter_part-equiv: filter_part-finish
	$(STAGE) --name filter_part-equiv \
	  --stamp $(FILTER_PART_BUILD)/equiv.stamp --log $(FILTER_PART_BUILD)/equiv.log \
	  --inputs $(FILTER_PART_RTL) $(FILTER_PART_SDC) $(FILTER_PART_BUILD)/synth/filter_part.v \
	           $(FILTER_PART_BUILD)/final/final.v $(SYNTH_TOOL_FILES) $(LEC_TOOL_FILES) \
	  --outputs $(FILTER_PART_BUILD)/equiv/result.txt \
	  -- env SYNTH_TOP=filter_part SYNTH_FILES='$(FILTER_PART_RTL)' SYNTH_SDC='$(FILTER_PART_SDC)' \
	  SYNTH_LIBS='$(SLOW_LIBS) $(FILTER_PART_SRAM_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(FILTER_PART_SRAM_LEFS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS='$(THREADS)' \
	  EQUIV_DIR='$(FILTER_PART_BUILD)/equiv' EQUIV_NETLIST='$(FILTER_PART_BUILD)/final/final.v' \
	  EQUIV_SYNTH_NETLIST='$(FILTER_PART_BUILD)/synth/filter_part.v' \
	  EQUIV_CLOCKS=clk_mesh EQUIV_CONSTANTS='scan_en=0 scan_mode=0' EQUIV_REMOVE_PORTS='scan_out' \
	  EQUIV_LIBS='$(SLOW_LIBS) $(FILTER_PART_SRAM_LIBS)' \
	  $(EQUIV)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= $(THREADS)

filter_part-signoff: filter_part-layout filter_part-route-check filter_part-equiv
	$(SIGNOFF) run signoff/filter_part$(G).toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/filter_part$(G)

filter_part-signoff-timing: filter_part-layout
	$(SIGNOFF) run signoff/filter_part$(G).toml -j $(SIGNOFF_JOBS) --only slack,electrical,clocks,parasitics \
	  --out $(BUILD)/signoff/filter_part$(G)_timing

# ---------------------------------------------------------------------------
# Floorplan targets and early sign-off of the placed partition
# ---------------------------------------------------------------------------
.PHONY: filter_part-floorplan-check filter_part-final-keepout-check filter_part-early

filter_part-floorplan-check: filter_part-place
	$(PYTHON) scripts/check_floorplan.py partition --def $(FILTER_PART_BUILD)/place/place.def \
	  --settings $(FILTER_PART_FLOW)/setup.tcl --pending signoff/pending --key floorplan_partition

# The SRAM keep-out again on the final DEF, after repair, ECO and fill
filter_part-final-keepout-check: filter_part-finish
	$(PYTHON) scripts/check_floorplan.py partition --def $(FILTER_PART_BUILD)/final/final.def \
	  --settings $(FILTER_PART_FLOW)/setup.tcl --pending signoff/pending --key floorplan_partition --only keepout

filter_part-early: filter_part-place
	$(SIGNOFF) run signoff/filter_part$(G).toml --early $(FILTER_PART_BUILD)/place/place.def \
	  --out $(BUILD)/signoff_early/filter_part$(G)
