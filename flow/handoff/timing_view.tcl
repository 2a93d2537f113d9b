# ===========================================================================
# timing_view.tcl : Liberty view of one level at one corner
# ===========================================================================
set_thread_count $::env(THREADS)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ---------------------------------------------------------------------------
# Every net that drives a load has parasitics
# ---------------------------------------------------------------------------
# Unread inputs and outputs that drive nothing have no wires, and pass.
proc has_load {net} {
  if {$net in {"" NULL}} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  expr {[llength $loads] + [llength $ports] > 0}
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend bare $name
    } elseif {[llength [get_ports -quiet $name]]} {
      if {[has_load [get_nets -quiet -of_objects [get_ports $name]]]} {
        lappend bare $name
      }
    } elseif {[has_load [get_nets -quiet -of_objects [get_pins $name]]]} {
      lappend bare $name
    }
  } elseif {![regexp {^(  \S+)?$} $line]} {
    error "parasitic annotation report not understood: $line"
  }
}
if {[llength $bare]} {
  error "[llength $bare] loaded nets lack parasitics in $::env(HANDOFF_SPEF), such as [lrange $bare 0 4]"
}

write_timing_model -library_name $::env(HANDOFF_LIBRARY) $::env(HANDOFF_OUT)
