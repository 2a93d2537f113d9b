# ===========================================================================
# flat.mk : timing and clock arrivals over both levels, flat
# ===========================================================================

FLAT_BUILD  = $(BUILD)/flat$(G)
STA        ?= sta
FLAT_JOBS  ?= 2

# Final netlists of both levels, with sign-off's parasitics of each
FLAT_TOP_NETLIST   ?= $(BUILD)/stash_slice$(G)/final/final.v
FLAT_PART_NETLIST  ?= $(BUILD)/filter_part$(G)/final/final.v
FLAT_TOP_SPEF_DIR  ?= $(BUILD)/signoff/stash_slice$(G)/parasitics
FLAT_PART_SPEF_DIR ?= $(BUILD)/signoff/filter_part$(G)/parasitics

# --estimate runs without the top's parasitics, for figures marked as such
FLAT_OPTIONS ?=

FLAT_SRAM_LIBS = $(KIT_LIB_DIR)/fakeram_256x64.lib $(KIT_LIB_DIR)/fakeram7_64x256.lib

flat_top_spef = $(if $(wildcard $(FLAT_TOP_SPEF_DIR)/$(1).spef),--top-spef $(1) $(FLAT_TOP_SPEF_DIR)/$(1).spef)

FLAT_ARGUMENTS = --top stash_slice --instances u_part0 u_part1 u_part2 u_part3 \
  --top-netlist $(FLAT_TOP_NETLIST) --part-netlist $(FLAT_PART_NETLIST) \
  --libs SS '$(SLOW_LIBS)' --libs FF '$(FAST_LIBS)' --sram-libs '$(FLAT_SRAM_LIBS)' \
  --part-spef SS $(FLAT_PART_SPEF_DIR)/SS.spef --part-spef FF $(FLAT_PART_SPEF_DIR)/FF.spef \
  $(call flat_top_spef,SS) $(call flat_top_spef,FF) \
  --mode func constraints/stash_slice$(G)/func.sdc --mode scan constraints/stash_slice$(G)/scan.sdc \
  --pending signoff/pending --out $(FLAT_BUILD) --jobs $(FLAT_JOBS) --sta $(STA) $(FLAT_OPTIONS)

.PHONY: flat-timing clock-check flat-timing-selftest clock-check-selftest

# ---------------------------------------------------------------------------
# Setup and hold, by partition instance and for the top alone
# ---------------------------------------------------------------------------
flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_ARGUMENTS)

flat-timing-selftest:
	$(PYTHON) scripts/flat_timing.py --self-test

# ---------------------------------------------------------------------------
# Insertion and skew from the corner pin, and tree slew
# ---------------------------------------------------------------------------
clock-check:
	$(PYTHON) scripts/check_clock.py --clock-port clk_mesh $(FLAT_ARGUMENTS)

clock-check-selftest:
	$(PYTHON) scripts/check_clock.py --self-test
