# ===========================================================================
# clock.tcl : filter partition clock tree and timing repair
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
# The SRAM clock pins leave the clock net while the tree is built, because
# the tree builder would give them a macro tree of their own, and they are
# joined to the nearest leaf of the register tree afterwards.
set block [ord::get_db_block]
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set pin [$inst findITerm $sram_clock_pin]
    lappend sram_clock_pins [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers

proc leaf_nets {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] isBlock] == 0} {
        lappend leaves $net
        break
      }
    }
  }
  return $leaves
}

proc driver_centre {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [inst_centre [$pin getInst]]
    }
  }
  return {}
}

# The net that a leaf's tree was built on, found through the tree's buffers.
# A leaf behind a clock gate ends at the gate's output, never at the port.
proc tree_root {net} {
  while {1} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

set leaves {}
foreach net [leaf_nets] {
  set centre [driver_centre $net]
  if {$centre ne ""} {
    lappend leaves [list $net [tree_root $net] {*}$centre]
  }
}
foreach entry $sram_clock_pins {
  lassign $entry pin root
  set box [$pin getBBox]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_root x y
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the tree on $root for [[$pin getInst] getName]"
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
report_stage $stage_dir clock
save_stage $stage_dir clock
