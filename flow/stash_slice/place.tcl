# ===========================================================================
# place.tcl : stash slice placement and top-level scan chains
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
source $flow_lib/scan.tcl
set stage_dir $build_dir/place

# ---------------------------------------------------------------------------
# Floorplan database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_timing_views slow
read_db $build_dir/floorplan/floorplan.odb
read_flow_constraints $func_sdc scan_en
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook place_start

# ---------------------------------------------------------------------------
# Channel blockages
# ---------------------------------------------------------------------------
# The top-level logic belongs in the band. Left free, the placer drew about
# 18,000 cells into the channels and side strips after the partition pins,
# and their wires could leave only along the channels, where the top has no
# horizontal layer over the partitions (run stash_slice_route_1). Everything
# above the band is blocked while the existing cells are placed; the
# blockage goes again before the clock tree, so that clock and repair
# buffers may still stand in the channels.
set block [ord::get_db_block]
set band_top_dbu 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    set y [[$inst getBBox] yMin]
    if {$band_top_dbu == 0 || $y < $band_top_dbu} {
      set band_top_dbu $y
    }
  }
}
set core [$block getCoreArea]
set channel_blockage [odb::dbBlockage_create $block [$core xMin] \
  [expr {$band_top_dbu - round($partition_halo * [$block getDbUnitsPerMicron])}] [$core xMax] [$core yMax]]

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
# The partitions carry chains 0 to 7 on their own ports. The top's flops
# split at the median x into the two chains left, west half first.
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set by_x [lsort -integer -index 0 [lmap inst [scan_flops] { list [lindex [inst_centre $inst] 0] $inst }]]
set total [llength $by_x]
set chain_count [llength $top_chains]
set lengths {}
foreach chain $top_chains part [lsearch -all $top_chains *] {
  set first [expr {$part * $total / $chain_count}]
  set last  [expr {($part + 1) * $total / $chain_count - 1}]
  set flops [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
  set flops [guard_chain_end [chain_order $flops $band] $sync_first_stage]
  stitch_chain $flops "scan_in\[$chain\]" "scan_out\[$chain\]"
  lappend lengths [llength $flops]
}
puts "scan chain lengths: $lengths"

# ---------------------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
odb::dbBlockage_destroy $channel_blockage
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
flow_hook place_end
report_stage $stage_dir place
save_stage $stage_dir place
