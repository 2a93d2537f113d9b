# ===========================================================================
# route.tcl : stash slice global and detailed routing
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/route
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Clock tree database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_corner_views $route_corners
read_db $build_dir/clock/clock.odb
read_routed_constraints $func_sdc scan_en
set_wire_parasitics
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook route_start

# ---------------------------------------------------------------------------
# Port buffers
# ---------------------------------------------------------------------------
# The AHB and mesh inputs went straight into gates, where sign-off asks for
# a buffer or pad between.
set port_buffers [buffer_ports $port_buffer_cell $port_buffer_pattern $port_buffer_inset]
puts "port buffers: $port_buffers"

# An output driven by logic rather than a buffer (ahb_hreadyout by an AO21,
# which the top's logic also reads, and the last flop of chain 8) gets a new
# buffer in front of its port, and the logic moves to a net of its own, so
# that nothing but that buffer meets the port.
proc buffer_logic_outputs {buffer_cell skip_pattern inset} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set edge  [expr {round($inset * $dbu)}]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set logic 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[$iterm isOutputSignal] && ![regexp $skip_pattern $cell] && ![string match TIE* $cell]} {
        set logic 1
      }
    }
    if {!$logic} {
      continue
    }
    # The port keeps its net and name; the driver and the logic's loads
    # move to a new net, which the buffer reads.
    set name      [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    set logic_net [odb::dbNet_create $block port_logic_$name]
    set buffer    [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_cell] port_buffer_$name]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $logic_net
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $logic_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    set pin_box [$bterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set x [expr {min(max($x, [$die xMin] + $edge), [$die xMax] - $edge)}]
    set y [expr {min(max($y, [$die yMin] + $edge), [$die yMax] - $edge)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts "output buffer: [$bterm getName] behind [$buffer getName]"
    incr count
  }
  return $count
}
set output_buffers [buffer_logic_outputs $port_buffer_cell $port_buffer_pattern $port_buffer_inset]
if {$output_buffers == 0} {
  puts "output buffers: none driven by logic"
}
global_connect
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
set block [ord::get_db_block]
file delete -force $stage_dir/congestion.rpt
global_route -congestion_report_file $stage_dir/congestion.rpt -allow_congestion \
  -congestion_iterations $route_congestion_iterations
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
repair_timing -setup -hold -hold_margin $hold_margin -skip_buffer_removal
detailed_placement
check_placement
global_route -end_incremental

# Every net is routed globally once more after the incremental update, so
# that the overflow count covers the repaired netlist. Its markers go first,
# or the new report would hold them.
set markers [$block findMarkerCategory "Global route"]
if {$markers ne "NULL"} {
  odb::dbMarkerCategory_destroy $markers
}
file delete -force $stage_dir/congestion_repair.rpt
global_route -congestion_report_file $stage_dir/congestion_repair.rpt -allow_congestion \
  -congestion_iterations $route_congestion_iterations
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
report_clock_latency -include_internal_latency > $stage_dir/route.latency.rpt
flow_hook route_end
