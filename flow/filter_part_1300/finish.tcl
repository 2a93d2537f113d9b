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
# Threshold swaps on the last hold ends
# ---------------------------------------------------------------------------
# Sign-off takes the port budgets' reference register at each corner alone,
# and read a port's hold up to 4 ps worse than the flow's session with every
# corner. Each hold end within eco_hold_guard whose setup leaves room gets the
# last LVT buffer of its path swapped for its RVT twin, which is a few ps
# slower and needs no new wires. The ECO's parasitics stand for the wires.
set eco_hold_guard      5
set eco_swap_setup_room 10
read_spef $build_dir/eco/eco.spef
read_routed_constraints $func_sdc scan_en
set swaps 0
foreach path_end [find_timing_paths -path_delay min -slack_max $eco_hold_guard -group_path_count 200 -endpoint_path_count 1] {
  set end_pin  [get_property $path_end endpoint]
  set end_name [get_full_name $end_pin]
  if {[get_property $end_pin slack_max] < $eco_swap_setup_room} {
    puts "finish: no threshold swap before $end_name, setup too close"
    continue
  }
  set chosen ""
  foreach point [get_property $path_end points] {
    set inst [get_property [get_property $point pin] instance]
    if {$inst ne "" && [regexp {^BUF\w+_ASAP7_75t_L$} [get_property $inst ref_name]]} {
      set chosen $inst
    }
  }
  if {$chosen eq ""} {
    puts "finish: no LVT buffer on the hold path to $end_name"
    continue
  }
  set twin [regsub {_L$} [get_property $chosen ref_name] _R]
  replace_cell $chosen [get_lib_cells */$twin]
  puts "finish: [get_full_name $chosen] becomes $twin, before $end_name"
  incr swaps
}
puts "finish: $swaps threshold swaps"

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
