# ===========================================================================
# port_query_time.tcl : time port-filtered path searches on a routed top
# ===========================================================================

# Inputs
foreach lib $::env(QUERY_LIBS) { read_liberty $lib }
read_db $::env(QUERY_ODB)
read_spef $::env(QUERY_SPEF)
set ::clock_tree_built 1
source $::env(QUERY_SDC)
set_propagated_clock [all_clocks]

# Full update
set start [clock milliseconds]
report_checks -path_delay max -group_path_count 1 -format end
puts [format "full update: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]

# One search from and one to each port
foreach name $::env(QUERY_PORTS) {
  set port [get_ports $name]
  foreach option {-from -to} {
    set start [clock milliseconds]
    set ends [sta::find_timing_paths -path_delay min_max $option $port -group_path_count 10000000]
    puts [format "%s %s: %d ends, %.2f s" $option $name [llength $ends] \
      [expr {([clock milliseconds] - $start) / 1000.0}]]
  }
}
