# ===========================================================================
# clock.tcl : stash slice clock trees and timing repair
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/clock
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Placed database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_timing_views slow
read_db $build_dir/place/place.odb
read_flow_constraints $func_sdc scan_en
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook clock_start

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# The line buffer's clock pins stay on the net, where the tree builder gives
# each a leaf of its own balanced with the registers. The partition clock
# pins leave it while the tree is built, because the tree builder would
# balance the top's registers against the partitions' longest internal
# branch, their SRAMs, rather than against their registers.
set block [ord::get_db_block]
set partition_clock_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    set pin [$inst findITerm $partition_clock_pin]
    lappend partition_clock_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# ---------------------------------------------------------------------------
# Partition trunk
# ---------------------------------------------------------------------------
proc pin_name {pin} {
  return "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc late_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# Each repeater goes in ahead of the given loads, so the trunk is laid from
# the partition pins back to the clock pin.
proc trunk_stage {loads x y name cell} {
  set inst [insert_buffer -load_pins $loads -buffer_cell $cell -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net]
  set name [get_full_name $inst]
  lappend ::trunk_insts $name
  return "$name/A"
}

set port_net [[$block findBTerm clk_mesh] getNet]
set register_roots [lmap pin [$port_net getITerms] { pin_name $pin }]

set partition_pins [dict create]
foreach pin $partition_clock_pins {
  $pin connect $port_net
  regexp $partition_pattern [[$pin getInst] getName] -> index
  dict set partition_pins $index $pin
}

# The trunk turns north in the channel between the partition columns. The
# south pair is driven from the band just below its pins, the north pair
# from the channel between the partition rows.
set south_west [[[dict get $partition_pins 0] getInst] getBBox]
set north_west [[[dict get $partition_pins 2] getInst] getBBox]
set south_east [[[dict get $partition_pins 1] getInst] getBBox]
set column_gap_x [expr {([microns [$south_west xMax]] + [microns [$south_east xMin]]) / 2}]
set south_y      [expr {[microns [$south_west yMin]] - $trunk_inset}]
set row_gap_y    [expr {([microns [$south_west yMax]] + [microns [$north_west yMin]]) / 2}]
set pin_box      [[[$block findBTerm clk_mesh] getBPins] getBBox]
set clock_pin_x  [microns [$pin_box xMin]]

set trunk_insts {}
set north_pins [lmap index {2 3} { pin_name [dict get $partition_pins $index] }]
set south_pins [lmap index {0 1} { pin_name [dict get $partition_pins $index] }]
set north_load [trunk_stage $north_pins $column_gap_x $row_gap_y partition_north $trunk_buffer]
set north_load [trunk_stage $north_load $column_gap_x [expr {($south_y + $row_gap_y) / 2}] partition_channel $trunk_buffer]
set south_load [trunk_stage $south_pins $column_gap_x $south_y partition_south $trunk_buffer]
set branch_load [trunk_stage [list $north_load $south_load] $column_gap_x [expr {$south_y - $trunk_inset}] partition_branch $trunk_buffer]
set band_load [trunk_stage $branch_load [expr {($clock_pin_x + $column_gap_x) / 2}] [expr {$south_y / 2}] partition_band $trunk_buffer]
trunk_stage $band_load [expr {$clock_pin_x + $trunk_inset}] $trunk_inset partition_root $trunk_buffer
# The trunk nets keep to trunk_layers, which the router is told by a hook.
set trunk_nets [lmap inst $trunk_insts { [[[$block findInst $inst] findITerm Y] getNet] getName }]
flow_hook clock_trunk

# South branch matched to the north one
estimate_parasitics -placement
set north_arrival [late_arrival [lindex $north_pins end]]
set south_delays 0
while {[late_arrival [lindex $south_pins 0]] < $north_arrival - $branch_tolerance} {
  set south_load [trunk_stage $south_load $column_gap_x [expr {$south_y - 1.0}] partition_match $branch_buffer]
  estimate_parasitics -placement
  incr south_delays
}
puts [format "partition pins: north %.1f ps, south %.1f ps, %d delay buffers" \
  $north_arrival [late_arrival [lindex $south_pins 0]] $south_delays]
foreach inst $trunk_insts {
  puts [format "  trunk %-24s %6.1f ps" $inst [late_arrival $inst/A]]
}

# ---------------------------------------------------------------------------
# Register tree start
# ---------------------------------------------------------------------------
# The partition's Liberty view gives its own shortest and longest insertion
# at its clock pin. The top's registers aim at their mean after the pin, or
# below the insertion limit where that is later.
proc liberty_tree_path {file kind} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)}]
  if {![regexp $pattern $text -> value]} {
    error "no $kind clock tree path in $file"
  }
  return $value
}

set partition_lib [lsearch -inline $::env(MACRO_LIBS) *${partition_master}_slow.lib]
set internal_min [liberty_tree_path $partition_lib min]
set internal_max [liberty_tree_path $partition_lib max]
set register_target [expr {min($north_arrival + ($internal_min + $internal_max) / 2, \
  $insertion_limit - $register_headroom)}]

proc register_mean {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -cells] -filter "is_register_clock == 1"] {
    if {[get_property [get_property $pin instance] ref_name] eq $::partition_master} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

set register_delays 0
while {[register_mean] < $register_target - $register_tolerance} {
  set register_roots [list [trunk_stage $register_roots [expr {$clock_pin_x + $trunk_inset}] \
    [expr {2 * $trunk_inset}] register_delay $branch_buffer]]
  estimate_parasitics -placement
  incr register_delays
}
puts [format "registers: mean %.1f ps against %.1f ps (partition %.1f to %.1f inside), %d delay buffers" \
  [register_mean] $register_target $internal_min $internal_max $register_delays]

detailed_placement
set_dont_touch $trunk_insts

# ---------------------------------------------------------------------------
# Port budgets from the built tree and timing repair
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_flow_constraints $func_sdc scan_en
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
flow_hook clock_end
report_clock_skew > $stage_dir/clock.skew.rpt
report_clock_latency -include_internal_latency > $stage_dir/clock.latency.rpt
report_stage $stage_dir clock
save_stage $stage_dir clock
