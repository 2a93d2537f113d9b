# ===========================================================================
# flat_path.tcl : one register-to-port path of the slice, timed flat
# ===========================================================================
# Both levels are linked and annotated as by the flat timing script. The
# port's path is timed at the SDC's load and at each load of HANDOFF_LOADS.
set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] .. .. scripts flat_link.tcl]

set output $::env(HANDOFF_OUT)
set channel [open $output w]
record $channel begin flat_path $::env(FLAT_CORNER)
record $channel annotation $unannotated $partial

# ---------------------------------------------------------------------------
# One register launches the port
# ---------------------------------------------------------------------------
set port $::env(HANDOFF_PORT)
if {[llength [get_ports -quiet $port]] != 1} {
  error "no port $port in $::env(FLAT_TOP)"
}
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}
set starts {}
set registers {}
foreach pin [get_fanin -to [get_ports $port] -startpoints_only -flat] {
  set name [get_full_name $pin]
  lappend starts $name
  if {[dict exists $register_clocks $name]} {
    lappend registers $name
  }
}
record $channel start $port [llength $starts] [llength $registers] [join $starts " "]

# ---------------------------------------------------------------------------
# Arrival at the port by load
# ---------------------------------------------------------------------------
proc record_arrivals {channel port load} {
  foreach side {max min} {
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -path_delay $side -${edge}_to [get_ports $port]]
      if {[llength $path_ends] != 1} {
        error "[llength $path_ends] $side paths found to $port on a $edge edge"
      }
      set path_end [lindex $path_ends 0]
      set start [get_full_name [[[$path_end path] start_path] pin]]
      record $channel arrival flat $side $edge $load [format %.4f [expr {[$path_end data_arrival_time] * 1e12}]] $start
    }
  }
}

record_arrivals $channel $port sdc
foreach load $::env(HANDOFF_LOADS) {
  set_load $load [get_ports $port]
  read_top_parasitics
  record_arrivals $channel $port $load
}

record $channel end flat_path
close $channel
