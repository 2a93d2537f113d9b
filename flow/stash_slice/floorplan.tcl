# ===========================================================================
# floorplan.tcl : stash slice outline, partitions, line buffer and pins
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
# The swap comes before the outline, so that the band counts the larger
# scan flops.
set swapped [swap_scan_flops $scan_flop_map scan_en]
puts "scan flops: $swapped"

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

lassign [block_insts] cells macros
set partitions [dict create]
set buffers    {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $partition_master} {
    if {![regexp $partition_pattern [$inst getName] -> index]} {
      error "no partition number in [$inst getName]"
    }
    dict set partitions $index $inst
  } elseif {$master eq $buffer_master} {
    lappend buffers $inst
  } else {
    error "macro [$inst getName] of $master has no place in the floorplan"
  }
}
if {[dict size $partitions] != 4 || [llength $buffers] != 4} {
  error "expected 4 partitions and 4 line buffer SRAMs, found [dict size $partitions] and [llength $buffers]"
}

set partition_cell   [[dict get $partitions 0] getMaster]
set partition_width  [microns [$partition_cell getWidth]]
set partition_height [microns [$partition_cell getHeight]]
set buffer_cell      [[lindex $buffers 0] getMaster]
set buffer_width     [microns [$buffer_cell getWidth]]
set buffer_height    [microns [$buffer_cell getHeight]]

# The outline was fixed at RTL freeze: the partitions, the channels, side
# strips of 13 um for the aspect ratio, and a band that holds the top's
# cells and the line buffer with its halos at the band utilization. A later
# netlist must fit the band rather than move the outline.
set cell_area  [area_of $cells]
set buffer_footprint [expr {4 * ($buffer_width + 2 * $buffer_halo) * ($buffer_height + 2 * $buffer_halo)}]
set block_width  [expr {2 * $partition_width + $channel_width}]
set block_height [expr {2 * $partition_height + $channel_width}]
set core_width  374.544
set core_height 440.640
set side_strip  [expr {($core_width - $block_width) / 2}]
set band_height [expr {$core_height - $block_height}]
set band_tolerance 0.02
set band_needed [expr {($cell_area + $buffer_footprint) / (($band_utilization + $band_tolerance) * $core_width)}]
if {$side_strip < 0 || $band_height < max($band_needed, $band_min_height)} {
  error [format "the fixed core of %.3f x %.3f um holds no %.3f um block with a %.2f um band" \
    $core_width $core_height $block_width [expr {max($band_needed, $band_min_height)}]]
}
set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set core_left   $core_margin
set core_bottom $core_margin
set core_right  [expr {$core_margin + $core_width}]
set core_top    [expr {$core_margin + $core_height}]
set band_top    [expr {$core_top - $block_height}]
set block_left  [expr {$core_left + ($core_width - $block_width) / 2}]
set block_left  [expr {round($block_left / $site_width) * $site_width}]

puts [format "outline: die %.3f x %.3f um (aspect %.3f), band %.2f um, side strips %.1f um, cells %.1f um2, partition %.2f x %.2f um" \
  $die_width $die_height [expr {$die_height / $die_width}] [expr {$band_top - $core_bottom}] \
  $side_strip $cell_area $partition_width $partition_height]

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# Partition p stands in column p % 2 and row p / 2, all at one orientation,
# so that one build serves every instance. Each keeps a halo free of cells
# for the pins along its south edge.
# The east column's step is rounded down to the site grid, so that the
# channel between the columns stays within its width (a step rounded up
# left 12.02 um).
set halo_dbu [expr {round($partition_halo * $dbu)}]
set column_step [expr {floor(($partition_width + $channel_width) / $site_width + 1e-6) * $site_width}]
dict for {index inst} $partitions {
  set column [expr {$index % 2}]
  set row    [expr {$index / 2}]
  set x [expr {$block_left + $column * $column_step}]
  set y [expr {$band_top + $row * ($partition_height + $channel_width)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $partition_orient
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}

# ---------------------------------------------------------------------------
# Line buffer
# ---------------------------------------------------------------------------
# From the west: the bridge's intake logic, pair 0 low, its channel, pair 0
# high, then pair 1 the same way. The low macro is mirrored, so that both
# macros of a pair put their pins on the channel between them.
set slots [dict create]
foreach inst $buffers {
  if {![regexp $buffer_pair_pattern [$inst getName] -> pair] || ![regexp $buffer_half_pattern [$inst getName] -> half]} {
    error "no pair or half in line buffer SRAM [$inst getName]"
  }
  dict set slots $pair $half $inst
}

set pair_width   [expr {2 * $buffer_width + $buffer_channel}]
set pair_gap     [expr {2 * $buffer_halo}]
set buffer_west  [expr {$core_left + $buffer_west_gap}]
set buffer_y     [expr {$core_bottom + (($band_top - $core_bottom) - $buffer_height) / 2}]
set buffer_y     [expr {floor($buffer_y / $row_height) * $row_height}]
set halo_dbu     [expr {round($buffer_halo * $dbu)}]
foreach pair {0 1} {
  set x [expr {$buffer_west + $pair * ($pair_width + $pair_gap)}]
  foreach half {low high} orient {MY R0} {
    set inst [dict get $slots $pair $half]
    place_macro -macro_name [$inst getName] -location [list $x $buffer_y] -orientation $orient
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
    set x [expr {$x + $buffer_width + $buffer_channel}]
  }
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
# The mesh clock pin sits at the south-west corner, where the SoC's clock
# spine drops. The bridge takes the west edge and the mesh stop the east
# edge, both beside the band. Resets, the fabric clock, AHB-Lite, the slice
# number and scan share the south edge.
place_pin -pin_name clk_mesh -layer M5 -location [list [expr {$core_left + $clock_pin_offset}] 0] -force_to_die_boundary

set band_low  [expr {$core_bottom + 1.0}]
set band_high [expr {$band_top - 1.0}]
set_io_pin_constraint -pin_names [get_ports br_*]   -region [format "left:%.3f-%.3f"  $band_low $band_high]
set_io_pin_constraint -pin_names [get_ports mesh_*] -region [format "right:%.3f-%.3f" $band_low $band_high]

proc south_span {first last} {
  global die_width
  format "bottom:%.3f-%.3f" [expr {$first * $die_width}] [expr {$last * $die_width}]
}
set_io_pin_constraint -pin_names [get_ports {clk_fabric rst_*}] -region [south_span 0.02 0.06]
set_io_pin_constraint -pin_names [get_ports ahb_*]              -region [south_span 0.06 0.40]
set_io_pin_constraint -pin_names [get_ports strap_*]            -region [south_span 0.40 0.45]
set_io_pin_constraint -pin_names [get_ports scan_*]             -region [south_span 0.45 0.60]
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -min_distance $pin_min_distance -min_distance_in_tracks

# The slice keeps its released pin places, so that the SoC floorplan takes
# a new layout unchanged. The pin placer above, run on a changed netlist,
# moves most pins by up to about 30 um (run release_5). Each pin now takes
# its layer's shape, as the pin placer sizes it, centred on its released
# offset along its edge, from the released pin order table.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die_right [$die_box xMax]
set sizes [dict create]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set dx [expr {[$box xMax] - [$box xMin]}]
      set dy [expr {[$box yMax] - [$box yMin]}]
      set name [[$box getTechLayer] getName]
      if {[$box yMin] == 0} {
        dict set sizes $name [list $dx $dy]
      } elseif {[$box xMin] == 0} {
        dict set sizes $name [list $dy $dx]
      }
    }
  }
}
set table [open $pin_order_table]
set placed 0
while {[gets $table line] >= 0} {
  if {![regexp {^(west|east|south)\s+\d+\s+(\S+)\s+(M\d)\s+([0-9.]+)$} $line -> edge name layer offset]} {
    continue
  }
  lassign [dict get $sizes $layer] across depth
  set centre [expr {round($offset * $dbu)}]
  set low  [expr {$centre - $across / 2}]
  set high [expr {$low + $across}]
  switch $edge {
    west  { set rect [list 0 $low $depth $high] }
    east  { set rect [list [expr {$die_right - $depth}] $low $die_right $high] }
    south { set rect [list $low 0 $high $depth] }
  }
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  $bpin setPlacementStatus PLACED
  odb::dbBox_create $bpin [[$block getTech] findLayer $layer] {*}$rect
  incr placed
}
close $table
puts "pins: $placed placed at their released places"

# ---------------------------------------------------------------------------
# Taps and end caps
# ---------------------------------------------------------------------------
tapcell -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master  $tap_master \
  -halo_width_x $buffer_halo \
  -halo_width_y $buffer_halo

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
source $block_dir/pdn.tcl

flow_hook floorplan_end
report_stage $stage_dir floorplan
save_stage $stage_dir floorplan
