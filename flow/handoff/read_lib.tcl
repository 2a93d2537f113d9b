# ===========================================================================
# read_lib.tcl : Liberty views read back into static timing
# ===========================================================================
# HANDOFF_VIEW_CHECKS holds three words for each view: library, cell and
# the pin list written from the level's final database. Where HANDOFF_PORT
# is set, the slice is timed as one cell of its view, from its mesh clock
# pin to that port, at the SDC's load and at each load of HANDOFF_LOADS.
set_thread_count $::env(THREADS)
set channel  [open $::env(HANDOFF_OUT) w]
set failures 0

proc record {args} {
  puts $::channel [join $args \t]
  if {[lindex $args 0] eq "FAIL"} {
    incr ::failures
  }
}

record begin read_lib $::env(HANDOFF_CORNER)
foreach library [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_VIEWS)] {
  read_liberty $library
}

# ---------------------------------------------------------------------------
# Cells and pins against the layouts' ports
# ---------------------------------------------------------------------------
proc layout_ports {path} {
  set source [open $path]
  set ports [dict create]
  foreach line [split [string trim [read $source]] "\n"] {
    lassign [split $line \t] kind name io use
    if {$kind eq "pin" && $use ni {POWER GROUND}} {
      dict set ports $name [string tolower $io]
    }
  }
  close $source
  return $ports
}

foreach {library cell pins_file} $::env(HANDOFF_VIEW_CHECKS) {
  set expected [layout_ports $pins_file]
  if {[llength [get_lib_cells -quiet $library/$cell]] != 1} {
    record FAIL pins $library $cell "no cell $cell in library $library"
    continue
  }
  set found [dict create]
  foreach pin [get_lib_pins -quiet $library/$cell/*] {
    dict set found [get_name $pin] [get_property $pin direction]
  }
  set wrong {}
  dict for {name io} $expected {
    if {![dict exists $found $name]} {
      lappend wrong "$name missing"
    } elseif {[dict get $found $name] ne $io} {
      lappend wrong "$name is [dict get $found $name], layout $io"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $expected $name]} {
      lappend wrong "$name not in the layout"
    }
  }
  record [expr {[llength $wrong] ? "FAIL" : "ok"}] pins $library $cell \
    "[dict size $found] in the view, [dict size $expected] in the layout" {*}[lrange $wrong 0 9]
}

# ---------------------------------------------------------------------------
# The slice as one cell, from its clock pin to the port
# ---------------------------------------------------------------------------
# The clocks are propagated through the view, whose arcs hold the insertion
# of the slice's own tree.
proc record_arrivals {kind port load} {
  foreach side {max min} {
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
      if {[llength $path_ends] != 1} {
        record FAIL arrival $kind $side $edge $load "[llength $path_ends] paths found"
        continue
      }
      set path_end [lindex $path_ends 0]
      set start [get_full_name [[[$path_end path] start_path] pin]]
      record arrival $kind $side $edge $load [format %.4f [expr {[$path_end data_arrival_time] * 1e12}]] $start
    }
  }
}

set port $::env(HANDOFF_PORT)
if {$port ne ""} {
  if {[llength $::env(HANDOFF_LOADS)] == 0} {
    error "no loads given for the path to $port"
  }
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design handoff_wrapper
  cd $::env(HANDOFF_ROOT)
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  write_sdc [file rootname $::env(HANDOFF_OUT)].sdc

  # The view holds delays without derates, so the SDC's derates apply to it
  # as they do to each cell of the flat netlist. The nominal figures check
  # that the timer reads the tables as written.
  record_arrivals view $port sdc
  foreach load $::env(HANDOFF_LOADS) {
    set_load $load [get_ports $port]
    record_arrivals view $port $load
  }
  unset_timing_derate
  foreach load $::env(HANDOFF_LOADS) {
    set_load $load [get_ports $port]
    record_arrivals nominal $port $load
  }
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  unset_timing_derate
  record_arrivals nominal $port sdc
}

record end read_lib
close $channel
if {$failures} {
  puts "Liberty read-back: $failures checks failed, see $::env(HANDOFF_OUT)"
  exit 1
}
puts "Liberty read-back: every check passed"
