# ===========================================================================
# eco1.mk : functional ECO 1 on the released top
# ===========================================================================

ECO1_BUILD := $(BUILD)/stash_slice_eco1
ECO1_SRC   := $(ECO1_BUILD)/src
ECO1_PATCH := eco/eco1.patch
ECO1_RTL   := $(addprefix $(ECO1_SRC)/,$(STASH_SLICE_RTL_FILES))

# Every file that the patch may change, in the released tree
ECO1_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/macros/*.sv model/*.py tests/*.py) design.json \
                $(wildcard designs/*.json))

stash_slice_eco1_env = $(subst BLOCK_BUILD='$(STASH_SLICE_BUILD)',BLOCK_BUILD='$(STASH_SLICE_BUILD)' \
  ECO_BUILD='$(ECO1_BUILD)',$(stash_slice_env))

.PHONY: stash_slice_eco1 stash_slice_eco1-src stash_slice_eco1-synth stash_slice_eco1-layout \
        stash_slice_eco1-gds stash_slice_eco1-routed-picture stash_slice_eco1-route-check \
        stash_slice_eco1-equiv stash_slice_eco1-equiv-selftest stash_slice_eco1-signoff

# The stage, its router and slack check and its proof; the GDS merge needs
# the partition's GDS and comes with sign-off.
stash_slice_eco1: stash_slice_eco1-layout stash_slice_eco1-route-check stash_slice_eco1-equiv

# ---------------------------------------------------------------------------
# Patched copy of the sources
# ---------------------------------------------------------------------------
stash_slice_eco1-src:
	$(STAGE) --name stash_slice_eco1-src \
	  --stamp $(ECO1_BUILD)/src.stamp --log $(ECO1_BUILD)/src.log \
	  --inputs $(ECO1_PATCH) $(ECO1_SOURCES) scripts/eco_source.py \
	  --outputs $(ECO1_SRC)/design.json $(ECO1_RTL) \
	  -- $(PYTHON) scripts/eco_source.py --patch $(ECO1_PATCH) --out $(ECO1_SRC)

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL, the reference of the equivalence proof
# ---------------------------------------------------------------------------
stash_slice_eco1-synth: stash_slice_eco1-src filter_part-view-lef filter_part-view-slow
	$(STAGE) --name stash_slice_eco1-synth \
	  --stamp $(ECO1_BUILD)/synth.stamp --log $(ECO1_BUILD)/synth/synth.log \
	  --inputs $(ECO1_RTL) $(STASH_SLICE_SDC) $(STASH_SLICE_PART_LEF) $(STASH_SLICE_PART_LIB) $(SYNTH_TOOL_FILES) \
	  --outputs $(ECO1_BUILD)/synth/stash_slice.v \
	  -- env SYNTH_TOP=stash_slice SYNTH_DIR='$(ECO1_BUILD)/synth' \
	  SYNTH_FILES='$(ECO1_RTL)' SYNTH_SDC='$(STASH_SLICE_SDC)' \
	  SYNTH_LIBS='$(SLOW_LIBS) $(STASH_SLICE_MACRO_LIBS)' \
	  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(STASH_SLICE_MACRO_LEFS)' \
	  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS='$(THREADS)' \
	  $(SYNTH)

# ---------------------------------------------------------------------------
# The ECO on the released routed database
# ---------------------------------------------------------------------------
stash_slice_eco1-layout: stash_slice-finish
	$(STAGE) --name stash_slice_eco1-layout \
	  --stamp $(ECO1_BUILD)/layout.stamp --log $(ECO1_BUILD)/final/eco1.log \
	  --inputs $(STASH_SLICE_BUILD)/final/final.odb $(STASH_SLICE_BUILD)/final/final.spef \
	           $(STASH_SLICE_SDC) $(STASH_SLICE_CORNER_LIBS) $(FLOW_LIB_FILES) $(PNR_TOOL_FILES) \
	           $(addprefix $(STASH_SLICE_FLOW)/,setup.tcl eco1.tcl) \
	  --outputs $(ECO1_BUILD)/final/final.odb $(ECO1_BUILD)/final/final.def \
	            $(ECO1_BUILD)/final/final.v $(ECO1_BUILD)/final/final.figures \
	  -- env $(stash_slice_eco1_env) $(PNR) $(STASH_SLICE_FLOW)/eco1.tcl

stash_slice_eco1-gds: stash_slice_eco1-layout filter_part-gds
	$(STAGE) --name stash_slice_eco1-gds \
	  --stamp $(ECO1_BUILD)/gds.stamp --log $(ECO1_BUILD)/final/gds.log \
	  --inputs $(ECO1_BUILD)/final/final.def $(STASH_SLICE_PART_GDS) scripts/stream_gds.py \
	  --outputs $(ECO1_BUILD)/final/final.gds \
	  -- $(KLAYOUT) -b -r scripts/stream_gds.py \
	  -rd tech_file='$(PLATFORM_DIR)/KLayout/asap7.lyt' \
	  -rd lef_files='$(TECH_LEF) $(CELL_LEFS) $(STASH_SLICE_MACRO_LEFS)' \
	  -rd gds_files='$(STASH_SLICE_CELL_GDS) $(STASH_SLICE_PART_GDS)' \
	  -rd black_boxes='fakeram7_64x256 fakeram_256x64' \
	  -rd def_file='$(ECO1_BUILD)/final/final.def' \
	  -rd top=stash_slice \
	  -rd gds_file='$(ECO1_BUILD)/final/final.gds'

stash_slice_eco1-routed-picture: stash_slice_eco1-layout
	$(STAGE) --name stash_slice_eco1-routed-picture \
	  --stamp $(ECO1_BUILD)/routed-picture.stamp --log $(ECO1_BUILD)/picture/routed.log \
	  --inputs $(ECO1_BUILD)/final/final.def flow/lib/routed_picture.tcl \
	  --outputs doc/images/stash_slice_eco1_routed.png \
	  -- env $(stash_slice_env) QT_QPA_PLATFORM=offscreen PICTURE_DEF='$(ECO1_BUILD)/final/final.def' \
	  PICTURE_FILE=doc/images/stash_slice_eco1_routed.png PICTURE_WIDTH=500 \
	  $(OPENROAD) -no_init -exit flow/lib/routed_picture.tcl

stash_slice_eco1-route-check: stash_slice_eco1-layout
	$(PYTHON) scripts/check_route.py --design stash_slice --pending signoff/pending \
	  $(ECO1_BUILD)/final/final.figures

# ---------------------------------------------------------------------------
# Equivalence of the ECO'd netlist with the patched RTL
# ---------------------------------------------------------------------------
eco1_equiv = env SYNTH_TOP=stash_slice SYNTH_SDC='$(STASH_SLICE_SDC)' \
  SYNTH_LIBS='$(SLOW_LIBS) $(STASH_SLICE_MACRO_LIBS)' \
  SYNTH_LEFS='$(TECH_LEF) $(CELL_LEFS) $(STASH_SLICE_MACRO_LEFS)' \
  SYNTH_DONT_USE='$(SYNTH_DONT_USE)' THREADS='$(THREADS)' \
  EQUIV_NETLIST='$(ECO1_BUILD)/final/final.v' \
  EQUIV_CLOCKS='clk_mesh clk_fabric' EQUIV_CONSTANTS='scan_en=0 scan_mode=0' EQUIV_REMOVE_PORTS='scan_out' \
  EQUIV_LIBS='$(SLOW_LIBS) $(STASH_SLICE_MACRO_LIBS)'

stash_slice_eco1-equiv: stash_slice_eco1-layout stash_slice_eco1-synth
	$(STAGE) --name stash_slice_eco1-equiv \
	  --stamp $(ECO1_BUILD)/equiv.stamp --log $(ECO1_BUILD)/equiv.log \
	  --inputs $(ECO1_RTL) $(STASH_SLICE_SDC) $(ECO1_BUILD)/synth/stash_slice.v \
	           $(ECO1_BUILD)/final/final.v $(STASH_SLICE_MACRO_LIBS) $(SYNTH_TOOL_FILES) $(LEC_TOOL_FILES) \
	  --outputs $(ECO1_BUILD)/equiv/result.txt \
	  -- $(eco1_equiv) SYNTH_FILES='$(ECO1_RTL)' EQUIV_DIR='$(ECO1_BUILD)/equiv' \
	  EQUIV_SYNTH_NETLIST='$(ECO1_BUILD)/synth/stash_slice.v' \
	  $(EQUIV)

# The same proof against the released RTL must fail.
stash_slice_eco1-equiv-selftest: stash_slice_eco1-layout stash_slice-synth
	if $(eco1_equiv) SYNTH_FILES='$(STASH_SLICE_RTL)' EQUIV_DIR='$(ECO1_BUILD)/equiv_selftest' \
	  EQUIV_SYNTH_NETLIST='$(STASH_SLICE_BUILD)/synth/stash_slice.v' $(EQUIV) > $(ECO1_BUILD)/equiv_selftest.log; then \
	  echo "equivalence self-test: the ECO'd netlist passed against the released RTL"; exit 1; fi
	grep -q ': not equivalent$$' $(ECO1_BUILD)/equiv_selftest.log
	@echo "equivalence self-test: the ECO'd netlist is not equivalent to the released RTL, as it must be"

# ---------------------------------------------------------------------------
# Sign-off of the ECO'd top
# ---------------------------------------------------------------------------
stash_slice_eco1-signoff: stash_slice_eco1 stash_slice_eco1-gds stash_slice_eco1-routed-picture filter_part-signoff
	$(SIGNOFF) run signoff/stash_slice_eco1.toml -j $(SIGNOFF_JOBS) --record --out $(BUILD)/signoff/stash_slice_eco1
