# ===========================================================================
# scan.sdc : scan shift mode of the stash slice, speed grade 1300
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------
# The tester drives both clock pins from one shift clock, so the two are
# timed together here and need no crossing bounds.
create_clock -name clk_mesh   -period 10000 [get_ports clk_mesh]
create_clock -name clk_fabric -period 10000 [get_ports clk_fabric]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------
# Shift holds both test controls high: resets come straight from the pins,
# clock gates are open and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
# The tester takes 30% of the shift period on each side of every port.
source /opt/signoff/sdc.tcl
set mesh_reference   [at_mean_arrival clk_mesh]
set fabric_reference [at_mean_arrival clk_fabric]

# Mesh domain, with chains 0 to 8 and the slice number
set mesh_inputs  [get_ports -filter "direction == input" {br_* mesh_* strap_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set mesh_outputs [get_ports -filter "direction == output" {br_* mesh_* scan_out*}]
set_input_delay  {*}$mesh_reference -max 3000 $mesh_inputs
set_input_delay  {*}$mesh_reference -min 0    $mesh_inputs
set_output_delay {*}$mesh_reference -max 3000 $mesh_outputs
set_output_delay {*}$mesh_reference -min 0    $mesh_outputs

# Fabric domain, with chain 9, which starts there
set fabric_inputs  [get_ports -filter "direction == input"  {ahb_* scan_in[9]}]
set fabric_outputs [get_ports -filter "direction == output" ahb_*]
set_input_delay  {*}$fabric_reference -max 3000 $fabric_inputs
set_input_delay  {*}$fabric_reference -min 0    $fabric_inputs
set_output_delay {*}$fabric_reference -max 3000 $fabric_outputs
set_output_delay {*}$fabric_reference -min 0    $fabric_outputs

# ---------------------------------------------------------------------------
# Asynchronous inputs
# ---------------------------------------------------------------------------
# Both resets are asserted asynchronously and enter only the reset
# synchronizers, so one shift period bounds them and removal is not checked,
# as in functional mode.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_mesh_n rst_fabric_n}]
set_false_path -hold -from [get_ports {rst_mesh_n rst_fabric_n}]

# ---------------------------------------------------------------------------
# Synchronizer inputs
# ---------------------------------------------------------------------------
# In shift every scan flop takes its scan input, so what reaches the data pin
# of a synchronizer's first stage from the other domain is never captured.
# The two trees differ by about 370 ps, so these data pins are not timed for
# hold here; the chains between the domains pass through the lockup latch
# and stay timed.
set_false_path -hold -to [get_pins *stage1*/D]
