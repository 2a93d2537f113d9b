# ===========================================================================
# finish.tcl : stash slice fill, final checks and final views
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Database after the ECO
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_corner_views $eco_corners
read_db $build_dir/eco/eco.odb
read_routed_constraints $func_sdc scan_en
set_wire_parasitics

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Cell count, area and utilization are those before fill.
lassign [block_insts] cells macros
set final_figures [dict create \
  cells         [llength $cells] \
  cell_area_um2 [format %.1f [area_of $cells]] \
  utilization   [format %.3f [utilization]]]

filler_placement $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Final checks
# ---------------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/final.drc.rpt
flow_hook finish_end

# The views go out before extraction, which drops the router's patches.
save_stage $stage_dir final

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
read_routed_constraints $func_sdc scan_en
dict set final_figures drc_count [drc_count $stage_dir/final.drc.rpt]
if {[info exists wiring_faults]} {
  dict set final_figures wiring_faults $wiring_faults
}
report_stage $stage_dir final $final_figures
report_clock_skew > $stage_dir/final.skew.rpt
report_clock_latency -include_internal_latency > $stage_dir/final.latency.rpt
foreach corner $eco_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $stage_dir/final.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage_dir/final.hold_$corner.rpt
}
