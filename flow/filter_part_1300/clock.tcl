# ===========================================================================
# clock.tcl : filter partition clock tree and timing repair
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/clock
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Placed database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_timing_views slow
read_db $build_dir/place/place.odb

read_flow_constraints $func_sdc scan_en
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook clock_start

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------
# The SRAM clock pins stay on the clock net while the tree is built. This
# tree builder gives each one its own leaf beside the pin, balanced with the
# registers, and builds no separate macro tree.
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -sink_clustering_max_diameter $clock_cluster_diameter

# ---------------------------------------------------------------------------
# SRAM clock leaves
# ---------------------------------------------------------------------------
# Three SRAM clock pins of 25 fF on one leaf gave 117 ps of clock slew at
# the typical corner, so the stage stops unless every SRAM has its own leaf.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set loads 0
  foreach pin [[[$inst findITerm $sram_clock_pin] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1} {
    error "[$inst getName]: its clock leaf drives $loads pins"
  }
}

# ---------------------------------------------------------------------------
# Port budgets from the built tree and timing repair
# ---------------------------------------------------------------------------
set ::clock_tree_built 1
read_flow_constraints $func_sdc scan_en
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -hold -hold_margin $hold_margin
detailed_placement
check_placement

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
estimate_parasitics -placement
flow_hook clock_end
report_clock_skew > $stage_dir/clock.skew.rpt
report_clock_latency > $stage_dir/clock.latency.rpt
report_stage $stage_dir clock
save_stage $stage_dir clock
