# ===========================================================================
# eco_wiring.tcl : laypnr's wiring check after an ECO's detailed route
# ===========================================================================
# Each net with a wiring fault (an open, a dead end, a ring or a joint by
# metal alone) loses its wires and is routed again, once. A fault that is
# still there stops the stage.
proc eco_wiring_nets {} {
  with_output_to_variable text {check_wiring -verbose}
  set names {}
  foreach line [split $text \n] {
    if {[regexp {^\w+ (\S+) M\d+ \(} $line -> name]} {
      lappend names $name
    }
  }
  return [lsort -unique $names]
}

set wiring_nets [eco_wiring_nets]
if {[llength $wiring_nets]} {
  puts "eco_wiring: [llength $wiring_nets] nets with wiring faults routed again: $wiring_nets"
  global_route -start_incremental
  foreach name $wiring_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "eco_wiring: no net $name in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $top_signal_layer \
    -output_drc $stage_dir/eco.drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set drc_total [drc_count $stage_dir/eco.drc.rpt]
  set wiring_nets [eco_wiring_nets]
  if {[llength $wiring_nets]} {
    error "eco_wiring: wiring faults remain on $wiring_nets"
  }
}
