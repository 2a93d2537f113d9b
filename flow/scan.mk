# ===========================================================================
# scan.mk : scan shift simulation and SLVT share
# ===========================================================================

.PHONY: scan-shift scan-shift-selftest vt-check vt-check-selftest

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------
# SCAN_LEVEL is partition or top. The top reads the partition's netlist for
# its four instances. These checks read the final files as they stand and
# start no layout stage, so a missing file fails the check.
SCAN_LEVEL        ?= partition
SCAN_NAME         ?= $(SCAN_LEVEL)
SCAN_PART_NETLIST ?= $(BUILD)/filter_part$(G)/final/final.v
SCAN_TOP_NETLIST  ?= $(BUILD)/stash_slice$(G)/final/final.v

scan_args_partition = --netlist $(SCAN_PART_NETLIST)
scan_args_top       = --netlist $(SCAN_TOP_NETLIST) --partition-netlist $(SCAN_PART_NETLIST)

scan_shift = SCAN_SIM='$(SCAN_SIM)' $(PYTHON) scripts/scan_shift.py --level $(SCAN_LEVEL) $(scan_args_$(SCAN_LEVEL))

scan-shift:
	$(scan_shift) --out $(BUILD)/scan$(G)/$(SCAN_NAME)

scan-shift-selftest:
	$(scan_shift) --self-test --out $(BUILD)/scan$(G)/$(SCAN_NAME)_selftest

# ---------------------------------------------------------------------------
# SLVT share of the final layouts
# ---------------------------------------------------------------------------
VT_PART_LAYOUT ?= $(BUILD)/filter_part$(G)/final/final.def
VT_TOP_LAYOUT  ?= $(BUILD)/stash_slice$(G)/final/final.def

vt-check:
	$(PYTHON) scripts/check_vt.py --partition $(VT_PART_LAYOUT) --top $(VT_TOP_LAYOUT)

vt-check-selftest:
	$(PYTHON) scripts/check_vt.py --self-test
