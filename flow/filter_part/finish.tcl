# ===========================================================================
# finish.tcl : filter partition fill, final checks and final views
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/final
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Database after the ECO, every corner
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_corner_views $route_corners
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

# Plain fillers only: they draw nothing but the rails, so they can go in
# after routing without breaking spacing to the wires.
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
# A hook may add its own count of wiring faults.
dict set final_figures drc_count [drc_count $stage_dir/final.drc.rpt]
if {[info exists wiring_faults]} {
  dict set final_figures wiring_faults $wiring_faults
}
report_stage $stage_dir final $final_figures
foreach corner $route_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $stage_dir/final.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage_dir/final.hold_$corner.rpt
}
report_clock_skew > $stage_dir/final.skew.rpt
