# ===========================================================================
# floorplan.tcl : filter partition outline, SRAM columns, pins and taps
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
source $flow_lib/scan.tcl
set stage_dir $build_dir/floorplan

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_cell_views
read_timing_views slow
read_verilog $netlist
link_design $design
read_sdc $func_sdc
flow_hook floorplan_start

# ---------------------------------------------------------------------------
# Scan flops
# ---------------------------------------------------------------------------
# The swap comes before the outline, so that the outline counts the larger
# scan flops.
set swapped [swap_scan_flops $scan_flop_map scan_en]
puts "scan flops: $swapped"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [block_insts] cells srams
set cell_area  [area_of $cells]
set sram_area  [area_of $srams]
set sram_first [[lindex $srams 0] getMaster]
set sram_width  [expr {double([$sram_first getWidth]) / $dbu}]
set sram_height [expr {double([$sram_first getHeight]) / $dbu}]
set tap_master_cell [[ord::get_db] findMaster $tap_master]
set tap_area [expr {double([$tap_master_cell getWidth]) * [$tap_master_cell getHeight] / ($dbu * $dbu)}]

# The outline was fixed at RTL freeze from 62% utilization of the frozen
# netlist, so a later netlist must fit it rather than move it. A row holds
# a tap every tap distance and an end cap at each end.
set core_width  166.104
set core_height 166.320
set rows [expr {$core_height / $row_height}]
set taps [expr {$rows * ($core_width / $tap_distance + 2)}]
set utilization [expr {($cell_area + $sram_area + $taps * $tap_area) / ($core_width * $core_height)}]
set utilization_tolerance 0.02
if {$utilization > $target_utilization + $utilization_tolerance} {
  error [format "netlist needs %.1f%% of the fixed outline, over the planned %.1f%%" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# SRAM columns by bank
set banks [dict create]
foreach sram $srams {
  if {![regexp $sram_bank_pattern [$sram getName] -> bank]} {
    error "no bank number in SRAM [$sram getName]"
  }
  regexp $sram_index_pattern [$sram getName] -> index
  dict lappend banks $bank [list $index $sram]
}
if {[dict size $banks] != 2} {
  error "expected SRAMs of two banks, found [dict keys $banks]"
}
set bank_srams [llength [dict get $banks [lindex [dict keys $banks] 0]]]
set columns    [expr {($bank_srams + $sram_column_depth - 1) / $sram_column_depth}]

# Logic channels lie where pin edges face each other: one for each facing
# pair in a half, and one in the middle when the innermost columns face it.
set channels   [expr {2 * ($columns / 2) + $columns % 2}]
set min_width  [expr {2 * $columns * $sram_width + $channels * $logic_channel_min}]
set min_height [expr {$sram_column_depth * $sram_height + $logic_channel_min}]
if {$core_width < $min_width || $core_height < $min_height} {
  error [format "SRAM columns need %.3f x %.3f um, more than the fixed core" $min_width $min_height]
}

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

puts [format "outline: core %.3f x %.3f um, cells %.1f um2, SRAMs %.1f um2, %d columns a bank" \
  $core_width $core_height $cell_area $sram_area $columns]

# ---------------------------------------------------------------------------
# SRAM columns
# ---------------------------------------------------------------------------
# Bank 0 fills the west half and bank 1 the east half. In each half the
# outermost column stands at the core edge with its pins facing inward, and
# the next columns stand in back-to-back pairs, so that every pin edge faces
# a logic channel of its own bank. Columns hang from the north edge, which
# leaves the south band to the port registers and queues. The macro command
# puts the SRAM pins on M4 tracks, which can lift a macro past the core or
# into the one above, so such a macro steps down by one track until it fits.
set free_width    [expr {$core_width - 2 * $columns * $sram_width}]
set channel_width [expr {$free_width / $channels}]
set core_left     $core_margin
set core_right    [expr {$core_margin + $core_width}]

proc column_sizes {count depth} {
  set columns [expr {($count + $depth - 1) / $depth}]
  set sizes {}
  for {set column 0} {$column < $columns} {incr column} {
    lappend sizes [expr {$count / $columns + ($column < $count % $columns ? 1 : 0)}]
  }
  return $sizes
}

foreach bank [lsort [dict keys $banks]] side_sign {1 -1} {
  set ordered [lmap entry [lsort -integer -index 0 [dict get $banks $bank]] { lindex $entry 1 }]
  set offset 0.0
  set column 0
  foreach size [column_sizes [llength $ordered] $sram_column_depth] {
    set facing_inward [expr {$column % 2 == 0}]
    if {$side_sign > 0} {
      set x [expr {$core_left + $offset}]
      set orient [expr {$facing_inward ? "MY" : "R0"}]
    } else {
      set x [expr {$core_right - $offset - $sram_width}]
      set orient [expr {$facing_inward ? "R0" : "MY"}]
    }
    set column_bottom [[$block getCoreArea] yMax]
    for {set level 0} {$level < $size} {incr level} {
      set sram [lindex $ordered 0]
      set ordered [lrange $ordered 1 end]
      set y [expr {double($column_bottom) / $dbu - $sram_height}]
      place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient
      while {[[$sram getBBox] yMax] > $column_bottom} {
        set y [expr {$y - $sram_pin_pitch}]
        $sram setPlacementStatus PLACED
        place_macro -macro_name [$sram getName] -location [list $x $y] -orientation $orient
      }
      set column_bottom [expr {[[$sram getBBox] yMin] - round($sram_stack_gap * $dbu)}]
    }
    set offset [expr {$offset + $sram_width + ($facing_inward ? $channel_width : 0.0)}]
    incr column
  }
}

foreach sram $srams {
  $sram setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# Every pin is on the south edge. Hint requests and results take the west
# end and update requests and evictions the east end, with the clock in the
# middle and the static and test ports beside it.
set clock_x [expr {$die_width / 2}]
place_pin -pin_name clk_mesh -layer $pin_layer -location [list $clock_x 0] -force_to_die_boundary

set hint_ports   [get_ports {req_hint_* rsp_*}]
set update_ports [get_ports {req_upd_* evict_*}]
set middle_ports [get_ports {cfg_* evt_* scan_* rst_mesh_n}]
set west_end   [expr {$pin_west_share * $die_width}]
set east_start [expr {(1 - $pin_west_share) * $die_width}]
set edge_gap   [expr {2 * $core_margin}]

set_io_pin_constraint -pin_names $hint_ports   -region [format "bottom:%.3f-%.3f" $edge_gap $west_end]
set_io_pin_constraint -pin_names $middle_ports -region [format "bottom:%.3f-%.3f" $west_end $east_start]
set_io_pin_constraint -pin_names $update_ports -region [format "bottom:%.3f-%.3f" $east_start [expr {$die_width - $edge_gap}]]
place_pins -hor_layers M4 -ver_layers $pin_layer -min_distance $pin_min_distance -min_distance_in_tracks

# ---------------------------------------------------------------------------
# Taps and end caps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x $sram_halo \
  -halo_width_y $sram_halo

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source $block_dir/pdn.tcl

flow_hook floorplan_end
report_stage $stage_dir floorplan
save_stage $stage_dir floorplan
