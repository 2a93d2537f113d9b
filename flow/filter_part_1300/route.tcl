# ===========================================================================
# route.tcl : filter partition global and detailed routing
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Clock tree database, every corner
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_corner_views $route_corners
read_db $build_dir/clock/clock.odb

read_routed_constraints $func_sdc scan_en
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook route_start

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# The settings ports went straight into gates, which left their hold repair
# no place to start, and the net of a scan output also fed logic.
set port_buffers [buffer_ports $port_buffer_cell $port_buffer_pattern $port_buffer_inset]
puts "port buffers: $port_buffers"
set block [ord::get_db_block]
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# The route stops on any gcell edge over its held-back capacity, which the
# congestion report lists one entry each.
file delete -force $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion
set overflow [drc_count $stage_dir/congestion.rpt]
if {$overflow > 0} {
  error "global route: $overflow gcell edges over capacity, see $stage_dir/congestion.rpt"
}

# ---------------------------------------------------------------------------
# Repair on global routes
# ---------------------------------------------------------------------------
estimate_parasitics -global_routing
read_routed_constraints $func_sdc scan_en
report_stage $stage_dir global_route [dict create overflow $overflow]

global_route -start_incremental
repair_design
# Setup repair would take out buffers that it finds idle, the port buffers
# too, so it keeps every buffer and only sizes them.
repair_timing -setup -hold -hold_margin $route_hold_margin -skip_buffer_removal
detailed_placement
check_placement
global_route -end_incremental

# The incremental update gives up after three passes, which left two gcell
# edges one track over, so every net is routed globally once more. Its
# markers go first, or the new report would hold them.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete -force $stage_dir/congestion_repair.rpt
global_route -congestion_report_file $stage_dir/congestion_repair.rpt -allow_congestion
set overflow [drc_count $stage_dir/congestion_repair.rpt]
if {$overflow > 0} {
  error "global route after repair: $overflow gcell edges over capacity, see $stage_dir/congestion_repair.rpt"
}

estimate_parasitics -global_routing
read_routed_constraints $func_sdc scan_en
flow_hook global_route_end
report_stage $stage_dir global_repair [dict create overflow $overflow]
write_db $stage_dir/global_route.odb

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $top_signal_layer \
  -output_drc $stage_dir/route.drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

# The database goes out before extraction, which drops the router's patches.
save_stage $stage_dir route

# ---------------------------------------------------------------------------
# Timing on extracted wires
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/route.spef
read_spef $stage_dir/route.spef
read_routed_constraints $func_sdc scan_en
report_stage $stage_dir route [dict create overflow $overflow drc_count [drc_count $stage_dir/route.drc.rpt]]
foreach corner $route_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $stage_dir/route.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage_dir/route.hold_$corner.rpt
}
flow_hook route_end
