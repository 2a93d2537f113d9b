# ===========================================================================
# check_clock.tcl : clock arrivals and tree slew over both levels
# ===========================================================================
source [file join [file dirname [info script]] flat_link.tcl]

set output $::env(FLAT_OUT)
file mkdir $output
set channel [open $output/record.tsv w]
record $channel begin check_clock $::env(FLAT_CORNER) $::env(FLAT_MODE)
record $channel annotation $unannotated $partial

# ---------------------------------------------------------------------------
# Clock of the corner pin
# ---------------------------------------------------------------------------
set port $::env(FLAT_CLOCK_PORT)
set found {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    if {[get_full_name $source] eq $port} {
      lappend found $clock
    }
  }
}
if {[llength $found] != 1} {
  error "expected one clock on port $port, found [llength $found]"
}
set clock [lindex $found 0]
set name [get_name $clock]
set rise_time [$clock time rise]

sta::find_timing

proc passes_clock_on {instance} {
  set pins [$instance pin_iterator]
  set passes 0
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[sta::pin_direction $pin] eq "output" && [sta::is_clock $pin]} {
      set passes 1
    }
  }
  $pins finish
  return $passes
}

# Late and early arrival of the clock's rising edge at a pin, in ps
proc arrivals {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {max min} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
    if {$path eq "NULL"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> source_clock edge] ||
        $source_clock ne $::name || $edge ne "^"} {
      error "[get_full_name $pin] is not reached by the rising edge of $::name: [$path tag]"
    }
    lappend times [to_ps [expr {[$path arrival] - $::rise_time}]]
  }
  return $times
}

# ---------------------------------------------------------------------------
# Register and SRAM clock pins
# ---------------------------------------------------------------------------
# Arrivals are read in the main mode only, because in scan shift the timer
# passes no edge through a clock gate whose test enable is held high.
set clock_pins {}
set entry_instances {}
if {$::env(FLAT_ARRIVALS)} {
  set clock_pins [all_registers -clock_pins -rise_clock $name]
  set entry_instances $::env(FLAT_INSTANCES)
}

# Clock gates pass the clock on and are not sinks of the tree.
set sram_cells $::env(FLAT_SRAM_CELLS)
set sinks 0
foreach pin $clock_pins {
  set instance [$pin instance]
  if {[passes_clock_on $instance]} {
    continue
  }
  set kind register
  if {[[$instance liberty_cell] name] in $sram_cells} {
    set kind sram
  }
  set full_name [get_full_name $pin]
  record $channel sink $full_name [owner_of $full_name] $kind {*}[arrivals $pin]
  incr sinks
}

# ---------------------------------------------------------------------------
# Partition clock entries
# ---------------------------------------------------------------------------
# The partition's clock pin carries the same name as the top's clock port.
foreach instance $entry_instances {
  set late {}
  set early {}
  set pins [[get_pins $instance/$port] connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load] && [owner_of [get_full_name $pin]] eq $instance} {
      lassign [arrivals $pin] pin_late pin_early
      lappend late $pin_late
      lappend early $pin_early
    }
  }
  $pins finish
  if {![llength $late]} {
    error "no load found on $instance/$port"
  }
  record $channel entry $instance [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]
}

# ---------------------------------------------------------------------------
# Slew on every tree pin, where the mode limits it
# ---------------------------------------------------------------------------
foreach tree_clock [all_clocks] {
  set tree_name [get_name $tree_clock]
  set limit ""
  foreach entry $clock_slew_limits {
    lassign $entry scope value
    if {($scope eq "*" || $tree_name in $scope) && ($limit eq "" || $value < $limit)} {
      set limit $value
    }
  }
  if {$limit eq "" || [$tree_clock is_virtual]} {
    continue
  }
  record $channel slew_limit $tree_name $limit

  # Walk from the clock's sources through every cell that passes it on
  set drivers [$tree_clock sources]
  set seen [dict create]
  while {[llength $drivers]} {
    set driver [lindex $drivers 0]
    set drivers [lrange $drivers 1 end]
    set connected [$driver connected_pin_iterator]
    while {[$connected has_next]} {
      set pin [$connected next]
      set full_name [get_full_name $pin]
      if {![$pin is_leaf] || [dict exists $seen $full_name] || ![sta::is_clock $pin]} {
        continue
      }
      dict set seen $full_name 1
      record $channel slew $tree_name $full_name [format %.2f [get_property $pin slew_max]]
      if {[$pin is_load]} {
        set outputs [[$pin instance] pin_iterator]
        while {[$outputs has_next]} {
          set output_pin [$outputs next]
          if {[sta::pin_direction $output_pin] eq "output" && [sta::is_clock $output_pin]} {
            lappend drivers $output_pin
          }
        }
        $outputs finish
      }
    }
    $connected finish
  }
}

record $channel end check_clock $sinks
close $channel
