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
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook clock_start

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# The line buffer's clock pins leave the clock net while the tree is built,
# because the tree builder would put them on a macro tree of their own. Each
# joins the nearest leaf of the register tree afterwards. The partitions stay
# sinks, so that the tree counts their internal insertion delay.
set block [ord::get_db_block]
set buffer_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $buffer_master} {
    set pin [$inst findITerm $buffer_clock_pin]
    lappend buffer_clock_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# A leaf joins a pin only if its tree grows from the net that the pin left
proc grows_from {net root} {
  while {$net ne "NULL"} {
    if {$net eq $root} {
      return 1
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal]} {
        set net [$pin getNet]
      }
    }
  }
  return 0
}

# Leaves are clock nets that drive register clock pins, by their driver
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set drives_flops 0
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    } elseif {[[$pin getMTerm] getName] eq "CLK" && ![[$pin getInst] isBlock]} {
      set drives_flops 1
    }
  }
  if {$drives_flops && $driver ne ""} {
    lappend leaves [list $net {*}[inst_centre $driver]]
  }
}

foreach entry $buffer_clock_pins {
  lassign $entry pin root_net
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net x y
    if {![grows_from $net $root_net]} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
}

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
