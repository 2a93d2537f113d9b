# ===========================================================================
# filter_part.mk : filter partition stages
# ===========================================================================

FILTER_PART_BUILD := $(BUILD)/filter_part
FILTER_PART_FLOW  := flow/filter_part
FILTER_PART_RTL   := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/filter_part.json"))["files"]))')
FILTER_PART_SDC   := constraints/filter_part/func.sdc
FILTER_PART_SRAM_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
FILTER_PART_SRAM_LIBS := $(KIT_LIB_DIR)/fakeram_256x64.lib

filter_part_env = $(kit_env) BLOCK_BUILD='$(FILTER_PART_BUILD)' FUNC_SDC='$(FILTER_PART_SDC)' \
  MACRO_LEFS='$(FILTER_PART_SRAM_LEFS)' MACRO_LIBS='$(FILTER_PART_SRAM_LIBS)'

.PHONY: filter_part filter_part-synth filter_part-floorplan filter_part-place \
        filter_part-clock filter_part-abstract filter_part-picture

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

filter_part-view-%: filter_part-clock
	$(STAGE) --name filter_part-view-$* \
	  --stamp $(FILTER_PART_BUILD)/view-$*.stamp --log $(FILTER_PART_BUILD)/abstract/$*.log \
	  --inputs $(FILTER_PART_BUILD)/clock/clock.odb $(FILTER_PART_SDC) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(FILTER_PART_FLOW)/,setup.tcl abstract.tcl) \
	  --outputs $(call filter_part_view_file,$*) \
	  -- env $(filter_part_env) VIEW=$* $(PNR) $(FILTER_PART_FLOW)/abstract.tcl

# ---------------------------------------------------------------------------
# Picture of the placed partition
# ---------------------------------------------------------------------------
filter_part-picture: filter_part-place
	$(STAGE) --name filter_part-picture \
	  --stamp $(FILTER_PART_BUILD)/picture.stamp --log $(FILTER_PART_BUILD)/picture/picture.log \
	  --inputs $(FILTER_PART_BUILD)/place/place.def flow/lib/picture.tcl \
	  --outputs doc/images/filter_part_placed.png \
	  -- env $(filter_part_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(FILTER_PART_BUILD)/place/place.def' \
	  PICTURE_FILE=doc/images/filter_part_placed.png PICTURE_WIDTH=600 \
	  $(OPENROAD) -no_init -exit flow/lib/picture.tcl
