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
# The partitions carry chains 0 to 7 on their own ports. Chain 8 takes the
# western half of the top's flops, all in the mesh domain. Chain 9 takes the
# fabric domain's flops, a lockup latch and then the other mesh flops: the
# mesh registers are clocked about 370 ps after the fabric ones, which broke
# hold in shift wherever a chain passed from fabric to mesh by location.
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
set band [expr {round($scan_band_height * $dbu)}]
set domains [dict create $mesh_clock {} $fabric_clock {}]
foreach inst [scan_flops] {
  set root [clock_root $inst]
  if {![dict exists $domains $root]} {
    error "scan flop [$inst getName] is clocked from '$root'"
  }
  dict lappend domains $root $inst
}
set fabric [dict get $domains $fabric_clock]
set mesh_by_x [lsort -integer -index 0 [lmap inst [dict get $domains $mesh_clock] { list [lindex [inst_centre $inst] 0] $inst }]]
set west_count [expr {([llength $mesh_by_x] + [llength $fabric]) / 2}]
set west [lmap entry [lrange $mesh_by_x 0 [expr {$west_count - 1}]] { lindex $entry 1 }]
set east [lmap entry [lrange $mesh_by_x $west_count end] { lindex $entry 1 }]
lassign $top_chains west_chain lockup_chain

set west [guard_chain_end [chain_order $west $band] $sync_first_stage]
stitch_chain $west "scan_in\[$west_chain\]" "scan_out\[$west_chain\]"
set east [guard_chain_end [chain_order $east $band] $sync_first_stage]
set fabric [guard_chain_end [chain_order $fabric $band] $sync_first_stage]
set lockup [stitch_chain_lockup $fabric $east $lockup_master $fabric_clock \
  "scan_in\[$lockup_chain\]" "scan_out\[$lockup_chain\]"]

# Names without brackets, which the netlist would escape, so that the
# extracted parasitics still match them
$lockup rename scan_lockup_$lockup_chain
[[$lockup findITerm Q] getNet] rename scan_lockup_net_$lockup_chain
set lengths [list [llength $west] [expr {[llength $fabric] + [llength $east]}]]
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
