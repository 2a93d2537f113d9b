# ===========================================================================
# flat_link.tcl : both levels linked flat, with parasitics and modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Cells and netlists
# ---------------------------------------------------------------------------
# The kit's Liberty has timing groups on output pins, which are ignored.
suppress_msg 1212

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------
# The joined nets come last, because each replaces the top's part of a net
# that crosses into a partition and the partition's part that the timer
# would not reach on its own.
proc read_top_parasitics {} {
  if {$::env(FLAT_TOP_SPEF) ne ""} {
    read_spef $::env(FLAT_TOP_SPEF)
    read_spef $::env(FLAT_BOUNDARY_SPEF)
  }
}

foreach instance $::env(FLAT_INSTANCES) {
  read_spef -path $instance $::env(FLAT_PART_SPEF)
}
read_top_parasitics

# Drivers without parasitics, leaving out outputs that drive nothing
proc drives_a_load {pin} {
  set loads 0
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_load]} {
      incr loads
    }
  }
  $connected finish
  return [expr {$loads > 0}]
}

# An input port that no cell reads has no wires, and needs no parasitics
proc unread_port {name} {
  set port [get_ports -quiet $name]
  if {$port eq ""} {
    return 0
  }
  set net [get_nets -quiet $name]
  return [expr {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0}]
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set partial 0
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$section eq "partial"} {
      incr partial
    } elseif {$pin eq "" && [unread_port $name]} {
      continue
    } elseif {$pin eq "" || [drives_a_load $pin]} {
      incr unannotated
      if {$unannotated <= 40} {
        puts "unannotated driver: $name"
      }
    }
  } elseif {![regexp {^(  \S+)?$} $line]} {
    error "parasitic annotation report not understood: $line"
  }
}

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Clock-path slew limits are noted on their way into the timer, so that the
# tree check can hold every tree pin to them.
set clock_slew_limits {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  if {"-clock_path" in $args} {
    set scope {}
    foreach object [lindex $args end] {
      if {![catch {sta::object_type $object} type] && $type eq "Clock"} {
        lappend scope [get_name $object]
      }
    }
    if {![llength $scope]} {
      set scope *
    }
    lappend ::clock_slew_limits [list $scope [lindex $args end-1]]
  }
  uplevel 1 [list flat_set_max_transition {*}$args]
}

# With the tree marked as built, port budgets count from the mean arrival at
# the registers, as the SDC asks. Linked flat, that mean takes in the
# partitions' registers too, where the top's own sign-off sees only its own.
set clock_tree_built $::env(FLAT_PORT_BUDGETS)

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

cd $::env(FLAT_ROOT)
foreach file $::env(FLAT_SDC) {
  source $file
}

foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation

# A port load set after an arrival was asked for reaches the timer only when
# the parasitics of its net are read again.
read_top_parasitics

# ---------------------------------------------------------------------------
# Names
# ---------------------------------------------------------------------------
proc owner_of {name} {
  foreach instance $::env(FLAT_INSTANCES) {
    if {[string first "$instance/" $name] == 0} {
      return $instance
    }
  }
  return top
}

proc to_ps {seconds} {
  format %.2f [expr {$seconds * 1e12}]
}

proc record {channel args} {
  puts $channel [join $args "\t"]
}
