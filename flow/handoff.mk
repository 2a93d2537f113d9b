# ===========================================================================
# handoff.mk : hand-off views of the slice and its partition
# ===========================================================================

HANDOFF_BUILD     := $(BUILD)/handoff$(G)
HANDOFF_CHECK     := $(HANDOFF_BUILD)/check
HANDOFF_FLOW      := flow/handoff
HANDOFF           := $(PYTHON) scripts/handoff.py $(if $(G),--suffix $(G))
HANDOFF_CORNERS   := SS TT FF
HANDOFF_SRAM_LIBS  = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

HANDOFF_TOP_BUILD  ?= $(STASH_SLICE_BUILD)
HANDOFF_TOP_STAGE  ?= finish
HANDOFF_TOP_CONFIG ?= stash_slice$(G)
handoff_db = $(if $(filter stash_slice,$(1)),$(HANDOFF_TOP_BUILD),$(FILTER_PART_BUILD))/final/final.odb

# Sign-off's parasitics of each level and the flat timing reports, as the
# flat timing script takes them
HANDOFF_PART_SPEF_DIR ?= $(FLAT_PART_SPEF_DIR)
HANDOFF_TOP_SPEF_DIR  ?= $(BUILD)/signoff/$(HANDOFF_TOP_CONFIG)/parasitics
HANDOFF_FLAT_DIR      ?= $(FLAT_BUILD)

# The register-to-port path of the slice that is timed on its Liberty view
# and flat, at the corners of flat timing. The mesh valid and credit
# outputs are gated by the mesh reset, so each has two start points, and a
# port with one register behind it is taken.
HANDOFF_CHECK_PORT   ?= mesh_stash_llc
HANDOFF_FLAT_CORNERS := SS FF

handoff_corner_libs = $(if $(filter SS,$(1)),$(SLOW_LIBS),$(if $(filter FF,$(1)),$(FAST_LIBS),$(TYPICAL_LIBS)))
handoff_corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter FF,$(1)),fast,typical))
handoff_view        = $(HANDOFF_BUILD)/$(1)/$(1)_$(2).lib
handoff_sdc         = $(HANDOFF_BUILD)/$(1)/$(1)_$(2)_$(3).sdc

.PHONY: handoff-views handoff-files handoff-sdc handoff-lef handoff-liberty handoff-tables handoff-readback \
        handoff-selftest

# The steps run one after the other, so that one layout or timing session
# runs at a time.
handoff-views: handoff-readback
	$(HANDOFF) judge --out $(HANDOFF_BUILD) --port $(HANDOFF_CHECK_PORT) \
	  --corners $(HANDOFF_CORNERS) --flat-corners $(HANDOFF_FLAT_CORNERS) --top-config $(HANDOFF_TOP_CONFIG)

# ---------------------------------------------------------------------------
# Files as sign-off judged them: GDS, netlists, parasitics, flat reports
# ---------------------------------------------------------------------------
handoff-files:
	$(HANDOFF) files --out $(HANDOFF_BUILD) --build $(BUILD) \
	  --spef filter_part $(HANDOFF_PART_SPEF_DIR) --spef stash_slice $(HANDOFF_TOP_SPEF_DIR) \
	  --flat $(HANDOFF_FLAT_DIR) --corners $(HANDOFF_CORNERS) --flat-corners $(HANDOFF_FLAT_CORNERS) \
	  --top-build $(HANDOFF_TOP_BUILD) --top-stage $(HANDOFF_TOP_STAGE) --top-config $(HANDOFF_TOP_CONFIG)
	$(KLAYOUT) -b -r scripts/handoff_gds.py -rd gds_file=$(HANDOFF_BUILD)/stash_slice/stash_slice.gds \
	  -rd part_gds_file=$(FILTER_PART_BUILD)/final/final.gds -rd top=stash_slice -rd block=filter_part \
	  -rd instances=4 -rd record=$(HANDOFF_CHECK)/gds.tsv

# ---------------------------------------------------------------------------
# SDC of each mode at each corner
# ---------------------------------------------------------------------------
# The project's SDC takes its port budgets from the sign-off command's
# helper, which the SoC's timing sessions do not have. Each mode is read as
# sign-off reads it, on the corner's parasitics, and written back by the
# timer with the reference register that the helper chose at that corner.
handoff_macro_lefs = $(if $(filter filter_part,$(1)),$(PLATFORM_DIR)/lef/fakeram_256x64.lef, \
  $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(FILTER_PART_BUILD)/abstract/filter_part.lef)
handoff_macro_libs = $(if $(filter filter_part,$(1)),$(KIT_LIB_DIR)/fakeram_256x64.lib, \
  $(KIT_LIB_DIR)/fakeram7_64x256.lib $(FILTER_PART_BUILD)/abstract/filter_part_$(call handoff_corner_role,$(2)).lib)

handoff_write_sdc = env HANDOFF_LEFS='$(TECH_LEF) $(CELL_LEFS) $(call handoff_macro_lefs,$(1))' \
  HANDOFF_LIBS='$(call handoff_corner_libs,$(3)) $(call handoff_macro_libs,$(1),$(3))' \
  HANDOFF_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1).v HANDOFF_DESIGN=$(1) \
  HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(1)_$(3).spef HANDOFF_SDC=constraints/$(1)$(G)/$(2).sdc \
  HANDOFF_OUT=$(call handoff_sdc,$(1),$(2),$(3)) HANDOFF_ROOT=$(CURDIR) THREADS=$(THREADS) \
  $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS) $(HANDOFF_FLOW)/write_sdc.tcl

define handoff_write_modes
$(call handoff_write_sdc,$(1),func,$(2))
$(call handoff_write_sdc,$(1),scan,$(2))
endef

handoff-sdc: handoff-files
	$(call handoff_write_modes,filter_part,SS)
	$(call handoff_write_modes,filter_part,TT)
	$(call handoff_write_modes,filter_part,FF)
	$(call handoff_write_modes,stash_slice,SS)
	$(call handoff_write_modes,stash_slice,TT)
	$(call handoff_write_modes,stash_slice,FF)

# ---------------------------------------------------------------------------
# LEF abstracts and pin lists
# ---------------------------------------------------------------------------
handoff_lef = env HANDOFF_DB=$(call handoff_db,$(1)) HANDOFF_DESIGN=$(1) \
  HANDOFF_OUT=$(HANDOFF_BUILD)/$(1) THREADS=$(THREADS) $(PNR) $(HANDOFF_FLOW)/abstract.tcl

handoff-lef: handoff-sdc
	$(call handoff_lef,filter_part)
	$(call handoff_lef,stash_slice)

# ---------------------------------------------------------------------------
# Liberty views, one corner a session
# ---------------------------------------------------------------------------
# Each level's functional SDC without its drivers and loads, since the level
# above gives its own. The slice's sessions time the partitions on their new
# views.
handoff_liberty = env HANDOFF_DB=$(call handoff_db,$(1)) \
  HANDOFF_SPEF=$(HANDOFF_BUILD)/$(1)/$(1)_$(2).spef HANDOFF_SDC=$(HANDOFF_CHECK)/$(1)_view.sdc \
  HANDOFF_LIBS='$(call handoff_corner_libs,$(2)) $(3)' HANDOFF_LIBRARY=$(1)_$(2) \
  HANDOFF_OUT=$(call handoff_view,$(1),$(2)) HANDOFF_ROOT=$(CURDIR) THREADS=$(THREADS) \
  $(PNR) $(HANDOFF_FLOW)/timing_view.tcl

handoff-liberty: handoff-lef
	$(HANDOFF) sdc --in constraints/filter_part$(G)/func.sdc \
	  --out $(HANDOFF_CHECK)/filter_part_view.sdc --drop set_driving_cell set_load
	$(HANDOFF) sdc --in constraints/stash_slice$(G)/func.sdc \
	  --out $(HANDOFF_CHECK)/stash_slice_view.sdc --drop set_driving_cell set_load
	$(call handoff_liberty,filter_part,SS,$(KIT_LIB_DIR)/fakeram_256x64.lib)
	$(call handoff_liberty,filter_part,TT,$(KIT_LIB_DIR)/fakeram_256x64.lib)
	$(call handoff_liberty,filter_part,FF,$(KIT_LIB_DIR)/fakeram_256x64.lib)
	$(call handoff_liberty,stash_slice,SS,$(KIT_LIB_DIR)/fakeram7_64x256.lib $(call handoff_view,filter_part,SS))
	$(call handoff_liberty,stash_slice,TT,$(KIT_LIB_DIR)/fakeram7_64x256.lib $(call handoff_view,filter_part,TT))
	$(call handoff_liberty,stash_slice,FF,$(KIT_LIB_DIR)/fakeram7_64x256.lib $(call handoff_view,filter_part,FF))

# ---------------------------------------------------------------------------
# Port budgets of the partition and pin order of the slice
# ---------------------------------------------------------------------------
# Both tables are committed under doc/, so a changed one is copied there.
handoff_constraints = env HANDOFF_DB=$(FILTER_PART_BUILD)/final/final.odb \
  HANDOFF_SDC=constraints/filter_part$(G)/$(1).sdc \
  HANDOFF_LIBS='$(SLOW_LIBS) $(KIT_LIB_DIR)/fakeram_256x64.lib' \
  HANDOFF_OUT=$(HANDOFF_CHECK)/filter_part_$(1)_as_read.sdc HANDOFF_ROOT=$(CURDIR) THREADS=$(THREADS) \
  $(PNR) $(HANDOFF_FLOW)/constraints.tcl

# Every build keeps the slice's released pin order, so its table must equal
# the committed one, and the grade's partition budgets have a table of their
# own.
HANDOFF_TABLES := filter_part$(G)_port_budgets.txt

handoff-tables: handoff-liberty
	$(call handoff_constraints,func)
	$(call handoff_constraints,scan)
	$(PYTHON) scripts/port_budgets.py --pins $(HANDOFF_BUILD)/filter_part/filter_part.pins.tsv \
	  --mode func constraints/filter_part$(G)/func.sdc $(HANDOFF_CHECK)/filter_part_func_as_read.sdc \
	  --mode scan constraints/filter_part$(G)/scan.sdc $(HANDOFF_CHECK)/filter_part_scan_as_read.sdc \
	  --out $(HANDOFF_BUILD)/doc/filter_part$(G)_port_budgets.txt
	$(PYTHON) scripts/pin_order.py --pins $(HANDOFF_BUILD)/stash_slice/stash_slice.pins.tsv \
	  --out $(HANDOFF_BUILD)/doc/stash_slice_pin_order.txt
	cmp $(HANDOFF_BUILD)/doc/stash_slice_pin_order.txt doc/stash_slice_pin_order.txt
	@for table in $(HANDOFF_TABLES); do \
	  if ! cmp -s $(HANDOFF_BUILD)/doc/$$table doc/$$table; then \
	    cp $(HANDOFF_BUILD)/doc/$$table doc/$$table; echo "handoff: doc/$$table written anew"; \
	  fi; \
	done

# ---------------------------------------------------------------------------
# Read-back of every LEF and Liberty view
# ---------------------------------------------------------------------------
# The LEFs go into the layout tool with the kit's technology LEF. The
# Liberty views go into static timing, where the chosen path of the slice is
# timed on its view and flat, on the same parasitics, with the clock edge
# ideal at the pin as the views were written.
HANDOFF_LEF_CHECKS = filter_part $(HANDOFF_BUILD)/filter_part/filter_part.lef \
  $(HANDOFF_BUILD)/filter_part/filter_part.pins.tsv M6 \
  stash_slice $(HANDOFF_BUILD)/stash_slice/stash_slice.lef $(HANDOFF_BUILD)/stash_slice/stash_slice.pins.tsv M7

handoff_read_lef = env TECH_LEF=$(TECH_LEF) HANDOFF_LEF_CHECKS="$(1)" HANDOFF_OUT=$(2) THREADS=$(THREADS) \
  $(PNR) $(HANDOFF_FLOW)/read_lef.tcl

handoff_loads = $$($(HANDOFF) loads --lib $(call handoff_view,stash_slice,$(1)) --cell stash_slice \
  --port $(HANDOFF_CHECK_PORT) --clock clk_mesh)

handoff_read_lib = env HANDOFF_LIBS='$(call handoff_corner_libs,$(1)) $(HANDOFF_SRAM_LIBS)' \
  HANDOFF_VIEW_CHECKS='filter_part_$(1) filter_part $(HANDOFF_BUILD)/filter_part/filter_part.pins.tsv \
  stash_slice_$(1) stash_slice $(HANDOFF_BUILD)/stash_slice/stash_slice.pins.tsv' \
  HANDOFF_VIEWS='$(call handoff_view,filter_part,$(1)) $(2)' HANDOFF_CORNER=$(1) \
  HANDOFF_WRAPPER=$(HANDOFF_CHECK)/stash_slice_wrapper.v HANDOFF_SDC=$(HANDOFF_CHECK)/stash_slice_compare.sdc \
  HANDOFF_PORT=$(if $(filter $(1),$(HANDOFF_FLAT_CORNERS)),$(HANDOFF_CHECK_PORT)) \
  HANDOFF_LOADS="$(if $(filter $(1),$(HANDOFF_FLAT_CORNERS)),$(call handoff_loads,$(1)))" \
  HANDOFF_OUT=$(3) HANDOFF_ROOT=$(CURDIR) THREADS=$(THREADS) $(PNR) $(HANDOFF_FLOW)/read_lib.tcl

handoff_boundary = $(PYTHON) scripts/stitch_spef.py $(HANDOFF_BUILD)/stash_slice/stash_slice_$(1).spef \
  $(HANDOFF_BUILD)/filter_part/filter_part_$(1).spef $(HANDOFF_CHECK)/boundary_$(1).spef

# Each hand-off SDC goes into a fresh timing session with the hand-off
# netlist and the corner's Liberty files, the partition as its own view
handoff_view_libs = $(if $(filter filter_part,$(1)),$(KIT_LIB_DIR)/fakeram_256x64.lib, \
  $(KIT_LIB_DIR)/fakeram7_64x256.lib $(call handoff_view,filter_part,$(2)))

handoff_read_sdc = env HANDOFF_LIBS='$(call handoff_corner_libs,$(2)) $(call handoff_view_libs,$(1),$(2))' \
  HANDOFF_NETLIST=$(HANDOFF_BUILD)/$(1)/$(1).v HANDOFF_DESIGN=$(1) HANDOFF_SDC=$(3) HANDOFF_OUT=$(4) \
  $(STA) -no_init -no_splash -exit $(HANDOFF_FLOW)/read_sdc.tcl

define handoff_read_modes
$(call handoff_read_sdc,$(1),$(2),$(call handoff_sdc,$(1),func,$(2)),$(HANDOFF_CHECK)/read_sdc_$(1)_func_$(2).tsv)
$(call handoff_read_sdc,$(1),$(2),$(call handoff_sdc,$(1),scan,$(2)),$(HANDOFF_CHECK)/read_sdc_$(1)_scan_$(2).tsv)
endef

handoff_flat_path = env FLAT_LIBS='$(call handoff_corner_libs,$(1)) $(HANDOFF_SRAM_LIBS)' \
  FLAT_NETLISTS='$(HANDOFF_BUILD)/filter_part/filter_part.v $(HANDOFF_BUILD)/stash_slice/stash_slice.v' \
  FLAT_TOP=stash_slice FLAT_INSTANCES='u_part0 u_part1 u_part2 u_part3' \
  FLAT_PART_SPEF=$(HANDOFF_BUILD)/filter_part/filter_part_$(1).spef \
  FLAT_TOP_SPEF=$(HANDOFF_BUILD)/stash_slice/stash_slice_$(1).spef \
  FLAT_BOUNDARY_SPEF=$(HANDOFF_CHECK)/boundary_$(1).spef FLAT_SDC=$(HANDOFF_CHECK)/stash_slice_compare.sdc \
  FLAT_ROOT=$(CURDIR) FLAT_PORT_BUDGETS=1 FLAT_CORNER=$(1) FLAT_MODE=func HANDOFF_PORT=$(HANDOFF_CHECK_PORT) \
  HANDOFF_LOADS="$(call handoff_loads,$(1))" HANDOFF_OUT=$(HANDOFF_CHECK)/flat_$(1).tsv THREADS=$(THREADS) \
  $(PNR) $(HANDOFF_FLOW)/flat_path.tcl

handoff-readback: handoff-tables
	$(call handoff_read_lef,$(HANDOFF_LEF_CHECKS),$(HANDOFF_CHECK)/read_lef.tsv)
	$(call handoff_read_modes,filter_part,SS)
	$(call handoff_read_modes,filter_part,TT)
	$(call handoff_read_modes,filter_part,FF)
	$(call handoff_read_modes,stash_slice,SS)
	$(call handoff_read_modes,stash_slice,TT)
	$(call handoff_read_modes,stash_slice,FF)
	$(HANDOFF) sdc --in constraints/stash_slice$(G)/func.sdc \
	  --out $(HANDOFF_CHECK)/stash_slice_compare.sdc --drop set_driving_cell
	$(HANDOFF) wrapper --netlist $(HANDOFF_BUILD)/stash_slice/stash_slice.v --top stash_slice \
	  --out $(HANDOFF_CHECK)/stash_slice_wrapper.v
	$(call handoff_read_lib,SS,$(call handoff_view,stash_slice,SS),$(HANDOFF_CHECK)/read_lib_SS.tsv)
	$(call handoff_read_lib,TT,$(call handoff_view,stash_slice,TT),$(HANDOFF_CHECK)/read_lib_TT.tsv)
	$(call handoff_read_lib,FF,$(call handoff_view,stash_slice,FF),$(HANDOFF_CHECK)/read_lib_FF.tsv)
	$(call handoff_boundary,SS)
	$(call handoff_flat_path,SS)
	$(call handoff_boundary,FF)
	$(call handoff_flat_path,FF)

# ---------------------------------------------------------------------------
# Each read-back and the judge fail on a bad input
# ---------------------------------------------------------------------------
# Run after make handoff, on damaged copies of its views and records.
HANDOFF_BAD := $(HANDOFF_BUILD)/selftest

handoff-selftest:
	rm -rf $(HANDOFF_BAD)
	$(HANDOFF) self-test --out $(HANDOFF_BUILD) --bad $(HANDOFF_BAD) --port $(HANDOFF_CHECK_PORT)
	@for case in $(HANDOFF_BAD)/lef_*; do \
	  if $(call handoff_read_lef,$$(cat $$case/checks),$$case/read_lef.tsv) > $$case/session.log 2>&1; then \
	    echo "BAD  $$(basename $$case): the LEF read-back passes, and it should not"; exit 1; \
	  elif ! grep -q '^FAIL' $$case/read_lef.tsv; then \
	    echo "BAD  $$(basename $$case): the LEF read-back stops without a judgement"; exit 1; \
	  else echo "ok   $$(basename $$case): the LEF read-back fails, as it should"; fi; \
	done
	@for case in sdc_helper sdc_pin; do \
	  if $(call handoff_read_sdc,filter_part,SS,$(HANDOFF_BAD)/$$case/filter_part_func_SS.sdc,$(HANDOFF_BAD)/$$case/read_sdc.tsv) \
	      > $(HANDOFF_BAD)/$$case/session.log 2>&1; then \
	    echo "BAD  $$case: the SDC read-back passes, and it should not"; exit 1; \
	  elif ! grep -q '^FAIL' $(HANDOFF_BAD)/$$case/read_sdc.tsv; then \
	    echo "BAD  $$case: the SDC read-back stops without a judgement"; exit 1; \
	  else echo "ok   $$case: the SDC read-back fails, as it should"; fi; \
	done
	@if $(call handoff_read_lib,SS,$(HANDOFF_BAD)/lib_pin/stash_slice_SS.lib,$(HANDOFF_BAD)/lib_pin/read_lib.tsv) \
	    > $(HANDOFF_BAD)/lib_pin/session.log 2>&1; then \
	  echo "BAD  lib_pin: the Liberty read-back passes, and it should not"; exit 1; \
	elif ! grep -q '^FAIL.pins' $(HANDOFF_BAD)/lib_pin/read_lib.tsv; then \
	  echo "BAD  lib_pin: the Liberty read-back stops without a judgement"; exit 1; \
	else echo "ok   lib_pin: the Liberty read-back fails, as it should"; fi
	$(KLAYOUT) -b -r scripts/handoff_gds.py -rd self_test=1 -rd top=stash_slice -rd block=filter_part -rd instances=4 \
	  -rd record=$(HANDOFF_BAD)/gds.tsv
	@echo "handoff self-test: every damaged input fails"
