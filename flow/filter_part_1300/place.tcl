# ===========================================================================
# place.tcl : filter partition placement and scan stitching
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
source $flow_lib/scan.tcl
set stage_dir $build_dir/place

# ---------------------------------------------------------------------------
# Floorplan database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_timing_views slow
read_db $build_dir/floorplan/floorplan.odb
read_flow_constraints $func_sdc scan_en

set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook place_start

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------
global_placement -timing_driven -density $place_density

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set chain_lengths [stitch_chains $scan_chains scan_in scan_out \
  [expr {round($scan_band_height * $dbu)}] $sync_first_stage]
puts "scan chain lengths: $chain_lengths"

# ---------------------------------------------------------------------------
# Electrical repair and legal placement
# ---------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement
improve_placement
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
flow_hook place_end
report_stage $stage_dir place
save_stage $stage_dir place
