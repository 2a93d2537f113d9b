# ===========================================================================
# func.sdc : functional mode of the stash slice, speed grade 1300
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
create_clock -name clk_mesh   -period 769  [get_ports clk_mesh]
create_clock -name clk_fabric -period 1666 [get_ports clk_fabric]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Functional mode holds both test controls low, so that the reset
# synchronizers and clock gates run as they do in the field.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Derates
# ---------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The line buffer SRAMs have a typical view only, so their delays are
# derated 10% each way to cover the slow and fast corners.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram7_64x256]

# Timed flat, the partition SRAMs appear as cells and take the same derate.
set filter_srams [get_lib_cells -quiet */fakeram_256x64]
if {[llength $filter_srams]} {
  set_timing_derate -cell_delay -early 0.90 $filter_srams
  set_timing_derate -cell_delay -late  1.10 $filter_srams
}

# ---------------------------------------------------------------------------
# Port drive and load
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [get_ports -filter "direction == output" {br_* ahb_* scan_*}]
set_load 8 [get_ports -filter "direction == output" mesh_*]

# ---------------------------------------------------------------------------
# Port budgets, from the mean clock arrival
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set mesh_reference   [at_mean_arrival clk_mesh]
set fabric_reference [at_mean_arrival clk_fabric]

# West edge, I/O bridge
set bridge_inputs  [get_ports -filter "direction == input"  br_*]
set bridge_outputs [get_ports -filter "direction == output" br_*]
set_input_delay  {*}$mesh_reference -max 330 $bridge_inputs
set_input_delay  {*}$mesh_reference -min 0   $bridge_inputs
set_output_delay {*}$mesh_reference -max 330 $bridge_outputs
set_output_delay {*}$mesh_reference -min 0   $bridge_outputs

# East edge, mesh stop
set mesh_inputs  [get_ports -filter "direction == input"  mesh_*]
set mesh_outputs [get_ports -filter "direction == output" mesh_*]
set_input_delay  {*}$mesh_reference -max 420 $mesh_inputs
set_input_delay  {*}$mesh_reference -min 0   $mesh_inputs
set_output_delay {*}$mesh_reference -max 420 $mesh_outputs
set_output_delay {*}$mesh_reference -min 0   $mesh_outputs

# South edge, AHB-Lite
set ahb_inputs  [get_ports -filter "direction == input"  ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_reference -max 750 $ahb_inputs
set_input_delay  {*}$fabric_reference -min 0   $ahb_inputs
set_output_delay {*}$fabric_reference -max 750 $ahb_outputs
set_output_delay {*}$fabric_reference -min 0   $ahb_outputs

# South edge, scan chains, which carry no functional data in this mode.
# Chain 9 starts in the fabric domain and ends in the mesh domain, so its
# input counts from the fabric registers.
set scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set scan_outputs [get_ports scan_out*]
set_input_delay  {*}$mesh_reference   -max 231 $scan_inputs
set_input_delay  {*}$mesh_reference   -min 0   $scan_inputs
set_input_delay  {*}$fabric_reference -max 500 [get_ports {scan_in[9]}]
set_input_delay  {*}$fabric_reference -min 0   [get_ports {scan_in[9]}]
set_output_delay {*}$mesh_reference   -max 231 $scan_outputs
set_output_delay {*}$mesh_reference   -min 0   $scan_outputs

# ---------------------------------------------------------------------------
# Asynchronous and static inputs
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and enter only the reset
# synchronizers, so one mesh period bounds them and hold is not checked.
set_max_delay 769 -ignore_clock_latency -from [get_ports {rst_mesh_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_mesh_n rst_fabric_n}]

# The slice number only changes while the mesh domain is held in reset for
# at least 13.4 ns, so one mesh period bounds it and hold is not checked.
set_max_delay 769 -ignore_clock_latency -from [get_ports strap_slice_id*]
set_false_path -hold -from [get_ports strap_slice_id*]

# ---------------------------------------------------------------------------
# Mesh and fabric crossings
# ---------------------------------------------------------------------------
# The clocks are asynchronous, and every crossing, held words bit by bit,
# enters a two-stage synchronizer. One mesh period bounds each crossing, so
# that the bits of a held word arrive within one cycle of each other, and
# hold is not checked across the clocks.
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk_mesh]   -to [get_clocks clk_fabric]
set_max_delay 769 -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_mesh]
set_false_path -hold -from [get_clocks clk_mesh]   -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_mesh]
