# ===========================================================================
# stash_slice.mk : stash slice top-level stages
# ===========================================================================

STASH_SLICE_BUILD := $(BUILD)/stash_slice$(G)
STASH_SLICE_FLOW  := flow/stash_slice$(G)
STASH_SLICE_SDC   := constraints/stash_slice$(G)/func.sdc

# The top's RTL without the partition, whose Liberty view stands in for it,
# but with the package and wrappers that both levels use.
STASH_SLICE_RTL_FILES := $(shell $(PYTHON) -c 'import json, re; \
  top = json.load(open("design.json"))["files"]; \
  block = json.load(open("designs/filter_part.json")); \
  own = [name for name in top if name not in block["files"]]; \
  text = "".join(open(name).read() for name in own); \
  module = lambda name: (re.findall(r"^module\s+(\w+)", open(name).read(), re.M) or [""])[0]; \
  print(" ".join(name for name in top if name in own or module(name) != block["top"] and \
    (not module(name) or re.search(r"\b%s\b" % module(name), text))))')

STASH_SLICE_RTL := $(STASH_SLICE_RTL_FILES)

# Partition views, from the partition's placed design unless given
STASH_SLICE_PART_VIEWS ?= $(FILTER_PART_BUILD)/abstract
STASH_SLICE_PART_LEF   := $(STASH_SLICE_PART_VIEWS)/filter_part.lef
STASH_SLICE_PART_LIB   := $(STASH_SLICE_PART_VIEWS)/filter_part_slow.lib

STASH_SLICE_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(STASH_SLICE_PART_LEF)
STASH_SLICE_MACRO_LIBS := $(KIT_LIB_DIR)/fakeram7_64x256.lib $(STASH_SLICE_PART_LIB)
stash_slice_corner_libs = $(KIT_LIB_DIR)/fakeram7_64x256.lib $(STASH_SLICE_PART_VIEWS)/filter_part_$(1).lib
STASH_SLICE_CORNER_LIBS := $(foreach corner,slow fast typical,$(call stash_slice_corner_libs,$(corner)))

stash_slice_env = $(kit_env) BLOCK_BUILD='$(STASH_SLICE_BUILD)' FUNC_SDC='$(STASH_SLICE_SDC)' \
  MACRO_LEFS='$(STASH_SLICE_MACRO_LEFS)' MACRO_LIBS='$(STASH_SLICE_MACRO_LIBS)' \
  MACRO_LIBS_SLOW='$(call stash_slice_corner_libs,slow)' MACRO_LIBS_FAST='$(call stash_slice_corner_libs,fast)' \
  MACRO_LIBS_TYPICAL='$(call stash_slice_corner_libs,typical)'

.PHONY: stash_slice stash_slice-synth stash_slice-floorplan stash_slice-place stash_slice-clock \
        stash_slice-route stash_slice-eco stash_slice-finish stash_slice-gds stash_slice-routed-picture stash_slice-layout \
        stash_slice-picture stash_slice-floorplan-check stash_slice-early \
        stash_slice-route-check stash_slice-equiv stash_slice-signoff

stash_slice: stash_slice-place stash_slice-picture stash_slice-floorplan-check

# ---------------------------------------------------------------------------
# Synthesis, with the partition as a hardened block
# ---------------------------------------------------------------------------
stash_slice-synth: $(if $(filter $(FILTER_PART_BUILD)/abstract,$(STASH_SLICE_PART_VIEWS)),filter_part-view-lef filter_part-view-slow)
	$(STAGE) --name stash_slice-synth \
	  --stamp $(STASH_SLICE_BUILD)/synth.stamp --log $(STASH_SLICE_BUILD)/synth/synth.log \
	  --inputs $(STASH_SLICE_RTL) $(STASH_SLICE_SDC) $(STASH_SLICE_PART_LEF) $(STASH_SLICE_PART_LIB) $(SYNTH_TOOL_FILES) \
	  --outputs $(STASH_SLICE_BUILD)/synth/stash_slice.v \
	  -- env SYNTH_TOP=stash_slice SYNTH_DIR='$(STASH_SLICE_BUILD)/synth' \
	  SYNTH_FILES='$(STASH_SLICE_RTL)' SYNTH_SDC='$(STASH_SLICE_SDC)' \
	  SYNTH_LIBS='$(SLOW_LIBS) $(STASH_SLICE_MACRO_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(STASH_SLICE_MACRO_LEFS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS='$(THREADS)' \
	  $(SYNTH)

# ---------------------------------------------------------------------------
# Floorplan, scan flops and power grid
# ---------------------------------------------------------------------------
stash_slice-floorplan: stash_slice-synth
	$(STAGE) --name stash_slice-floorplan \
	  --stamp $(STASH_SLICE_BUILD)/floorplan.stamp --log $(STASH_SLICE_BUILD)/floorplan/floorplan.log \
	  --inputs $(STASH_SLICE_BUILD)/synth/stash_slice.v $(STASH_SLICE_SDC) $(STASH_SLICE_PART_LEF) \
	           $(FLOW_LIB_FILES) $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl floorplan.tcl pdn.tcl) $(PNR_TOOL_FILES) \
	           doc/stash_slice_pin_order.txt \
	  --outputs $(STASH_SLICE_BUILD)/floorplan/floorplan.odb $(STASH_SLICE_BUILD)/floorplan/floorplan.def \
	  -- env $(stash_slice_env) $(PNR) $(STASH_SLICE_FLOW)/floorplan.tcl

# ---------------------------------------------------------------------------
# Placement and scan chains
# ---------------------------------------------------------------------------
stash_slice-place: stash_slice-floorplan
	$(STAGE) --name stash_slice-place \
	  --stamp $(STASH_SLICE_BUILD)/place.stamp --log $(STASH_SLICE_BUILD)/place/place.log \
	  --inputs $(STASH_SLICE_BUILD)/floorplan/floorplan.odb $(STASH_SLICE_SDC) \
	           $(FLOW_LIB_FILES) $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl place.tcl) $(PNR_TOOL_FILES) \
	  --outputs $(STASH_SLICE_BUILD)/place/place.odb $(STASH_SLICE_BUILD)/place/place.def \
	            $(STASH_SLICE_BUILD)/place/place.v \
	  -- env $(stash_slice_env) $(PNR) $(STASH_SLICE_FLOW)/place.tcl

# ---------------------------------------------------------------------------
# Clock trees and timing repair
# ---------------------------------------------------------------------------
stash_slice-clock: stash_slice-place
	$(STAGE) --name stash_slice-clock \
	  --stamp $(STASH_SLICE_BUILD)/clock.stamp --log $(STASH_SLICE_BUILD)/clock/clock.log \
	  --inputs $(STASH_SLICE_BUILD)/place/place.odb $(STASH_SLICE_SDC) \
	           $(FLOW_LIB_FILES) $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl clock.tcl) $(PNR_TOOL_FILES) \
	  --outputs $(STASH_SLICE_BUILD)/clock/clock.odb $(STASH_SLICE_BUILD)/clock/clock.def \
	            $(STASH_SLICE_BUILD)/clock/clock.v \
	  -- env $(stash_slice_env) $(PNR) $(STASH_SLICE_FLOW)/clock.tcl

# ---------------------------------------------------------------------------
# Global and detailed route
# ---------------------------------------------------------------------------
stash_slice-route: stash_slice-clock $(if $(filter $(FILTER_PART_BUILD)/abstract,$(STASH_SLICE_PART_VIEWS)),filter_part-view-fast filter_part-view-typical)
	$(STAGE) --name stash_slice-route \
	  --stamp $(STASH_SLICE_BUILD)/route.stamp --log $(STASH_SLICE_BUILD)/route/route.log \
	  --inputs $(STASH_SLICE_BUILD)/clock/clock.odb $(STASH_SLICE_SDC) $(STASH_SLICE_CORNER_LIBS) \
	           $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl route.tcl) \
	  --outputs $(STASH_SLICE_BUILD)/route/route.odb $(STASH_SLICE_BUILD)/route/route.def \
	            $(STASH_SLICE_BUILD)/route/route.v $(STASH_SLICE_BUILD)/route/route.figures \
	  -- env $(stash_slice_env) $(PNR) $(STASH_SLICE_FLOW)/route.tcl

# ---------------------------------------------------------------------------
# Timing ECO on the routed database
# ---------------------------------------------------------------------------
stash_slice-eco: stash_slice-route
	$(STAGE) --name stash_slice-eco \
	  --stamp $(STASH_SLICE_BUILD)/eco.stamp --log $(STASH_SLICE_BUILD)/eco/eco.log \
	  --inputs $(STASH_SLICE_BUILD)/route/route.odb $(STASH_SLICE_SDC) $(STASH_SLICE_CORNER_LIBS) \
	           $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl eco.tcl) \
	  --outputs $(STASH_SLICE_BUILD)/eco/eco.odb $(STASH_SLICE_BUILD)/eco/eco.figures \
	  -- env $(stash_slice_env) $(PNR) $(STASH_SLICE_FLOW)/eco.tcl

# ---------------------------------------------------------------------------
# Fill, final checks and final views
# ---------------------------------------------------------------------------
stash_slice-finish: stash_slice-eco
	$(STAGE) --name stash_slice-finish \
	  --stamp $(STASH_SLICE_BUILD)/finish.stamp --log $(STASH_SLICE_BUILD)/final/finish.log \
	  --inputs $(STASH_SLICE_BUILD)/eco/eco.odb $(STASH_SLICE_SDC) $(STASH_SLICE_CORNER_LIBS) \
	           $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl finish.tcl) \
	  --outputs $(STASH_SLICE_BUILD)/final/final.odb $(STASH_SLICE_BUILD)/final/final.def \
	            $(STASH_SLICE_BUILD)/final/final.v $(STASH_SLICE_BUILD)/final/final.figures \
	  -- env $(stash_slice_env) $(PNR) $(STASH_SLICE_FLOW)/finish.tcl

# ---------------------------------------------------------------------------
# GDS: kit cells and the partition's GDS merged into the final DEF
# ---------------------------------------------------------------------------
KLAYOUT ?= klayout
STASH_SLICE_PART_GDS ?= $(FILTER_PART_BUILD)/final/final.gds
STASH_SLICE_CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt:%VT=%)_220121a.gds)

stash_slice-gds: stash_slice-finish
	$(STAGE) --name stash_slice-gds \
	  --stamp $(STASH_SLICE_BUILD)/gds.stamp --log $(STASH_SLICE_BUILD)/final/gds.log \
	  --inputs $(STASH_SLICE_BUILD)/final/final.def $(STASH_SLICE_PART_GDS) scripts/stream_gds.py \
	  --outputs $(STASH_SLICE_BUILD)/final/final.gds \
	  -- $(KLAYOUT) -b -r scripts/stream_gds.py \
	  -rd tech_file='$(PLATFORM_DIR)/KLayout/asap7.lyt' \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(STASH_SLICE_MACRO_LEFS)' \
	  -rd gds_files='$(STASH_SLICE_CELL_GDS) $(STASH_SLICE_PART_GDS)' \
	  -rd black_boxes='fakeram7_64x256 fakeram_256x64' \
	  -rd def_file='$(STASH_SLICE_BUILD)/final/final.def' \
	  -rd top=stash_slice \
	  -rd gds_file='$(STASH_SLICE_BUILD)/final/final.gds'

# ---------------------------------------------------------------------------
# Picture of the routed top
# ---------------------------------------------------------------------------
stash_slice-routed-picture: stash_slice-finish
	$(STAGE) --name stash_slice-routed-picture \
	  --stamp $(STASH_SLICE_BUILD)/routed-picture.stamp --log $(STASH_SLICE_BUILD)/picture/routed.log \
	  --inputs $(STASH_SLICE_BUILD)/final/final.def flow/lib/routed_picture.tcl \
	  --outputs doc/images/stash_slice$(G)_routed.png \
	  -- env $(stash_slice_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(STASH_SLICE_BUILD)/final/final.def' \
	  PICTURE_FILE=doc/images/stash_slice$(G)_routed.png PICTURE_WIDTH=500 \
	  $(OPENROAD) -no_init -exit flow/lib/routed_picture.tcl

stash_slice-layout: stash_slice-gds stash_slice-routed-picture

# ---------------------------------------------------------------------------
# Router violations and slack against the open items
# ---------------------------------------------------------------------------
stash_slice-route-check: stash_slice-finish
	$(PYTHON) scripts/check_route.py --design stash_slice$(G) --pending signoff/pending \
	  $(STASH_SLICE_BUILD)/final/final.figures

# ---------------------------------------------------------------------------
# Equivalence of the final netlist with the RTL
# ---------------------------------------------------------------------------
# The partitions stay black boxes on both sides, as their Liberty views.
stash_slice-equiv: stash_slice-finish
	$(STAGE) --name stash_slice-equiv \
	  --stamp $(STASH_SLICE_BUILD)/equiv.stamp --log $(STASH_SLICE_BUILD)/equiv.log \
	  --inputs $(STASH_SLICE_RTL) $(STASH_SLICE_SDC) $(STASH_SLICE_BUILD)/synth/stash_slice.v \
	           $(STASH_SLICE_BUILD)/final/final.v $(STASH_SLICE_MACRO_LIBS) $(SYNTH_TOOL_FILES) $(LEC_TOOL_FILES) \
	  --outputs $(STASH_SLICE_BUILD)/equiv/result.txt \
	  -- env SYNTH_TOP=stash_slice SYNTH_FILES='$(STASH_SLICE_RTL)' SYNTH_SDC='$(STASH_SLICE_SDC)' \
	  SYNTH_LIBS='$(SLOW_LIBS) $(STASH_SLICE_MACRO_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(STASH_SLICE_MACRO_LEFS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS='$(THREADS)' \
	  EQUIV_DIR='$(STASH_SLICE_BUILD)/equiv' EQUIV_NETLIST='$(STASH_SLICE_BUILD)/final/final.v' \
	  EQUIV_SYNTH_NETLIST='$(STASH_SLICE_BUILD)/synth/stash_slice.v' \
	  EQUIV_CLOCKS='clk_mesh clk_fabric' EQUIV_CONSTANTS='scan_en=0 scan_mode=0' EQUIV_REMOVE_PORTS='scan_out' \
	  EQUIV_LIBS='$(SLOW_LIBS) $(STASH_SLICE_MACRO_LIBS)' \
	  $(EQUIV)

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
stash_slice-signoff: stash_slice-layout stash_slice-route-check stash_slice-equiv filter_part-signoff
	$(SIGNOFF) run signoff/stash_slice$(G).toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/stash_slice$(G)

# ---------------------------------------------------------------------------
# Floorplan and scan targets of the placed top
# ---------------------------------------------------------------------------
stash_slice-floorplan-check: stash_slice-place
	$(PYTHON) scripts/check_floorplan.py top --def $(STASH_SLICE_BUILD)/place/place.def \
	  --lef $(STASH_SLICE_PART_LEF) --settings $(STASH_SLICE_FLOW)/setup.tcl --pending signoff/pending --key floorplan_top

# ---------------------------------------------------------------------------
# Early sign-off of the constraints on the placed top
# ---------------------------------------------------------------------------
stash_slice-early: stash_slice-place filter_part-abstract
	signoff run signoff/stash_slice$(G).toml --early $(STASH_SLICE_BUILD)/place/place.def \
	  --out $(BUILD)/signoff_early/stash_slice$(G)

# ---------------------------------------------------------------------------
# Picture of the placed top
# ---------------------------------------------------------------------------
stash_slice-picture: stash_slice-place
	$(STAGE) --name stash_slice-picture \
	  --stamp $(STASH_SLICE_BUILD)/picture.stamp --log $(STASH_SLICE_BUILD)/picture/picture.log \
	  --inputs $(STASH_SLICE_BUILD)/place/place.def flow/lib/picture.tcl \
	  --outputs doc/images/stash_slice$(G)_placed.png \
	  -- env $(stash_slice_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(STASH_SLICE_BUILD)/place/place.def' \
	  PICTURE_FILE=doc/images/stash_slice$(G)_placed.png PICTURE_WIDTH=600 \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl
