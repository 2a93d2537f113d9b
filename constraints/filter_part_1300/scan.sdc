# ===========================================================================
# scan.sdc : filter partition, scan shift mode, speed grade 1300
# ===========================================================================

# ---------------------------------------------------------------------------
# Scan shift clock
# ---------------------------------------------------------------------------
set shift_period 10000
create_clock -name clk_mesh -period $shift_period [get_ports clk_mesh]
set_clock_uncertainty -setup 25 [get_clocks clk_mesh]
set_clock_uncertainty -hold  8  [get_clocks clk_mesh]

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------
# Shift mode holds the scan enable at 1 for the whole test.
set_case_analysis 1 [get_ports scan_en]
# Test mode is on throughout, which opens every clock gate for shifting.
set_case_analysis 1 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------------------
# Port budgets against the top level
# ---------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set data_inputs   [all_inputs -no_clocks]
# Inputs keep 10 ps more than outputs, because each input path also holds
# the hold buffers that the fast corner asks for, at 2.5 times their delay.
set input_share   190
set output_share  180
set outside       [at_mean_arrival clk_mesh]

set_input_delay  {*}$outside -max [expr {$shift_period - $input_share}]  $data_inputs
set_input_delay  {*}$outside -min 0                                  $data_inputs
set_output_delay {*}$outside -max [expr {$shift_period - $output_share}] [all_outputs]
set_output_delay {*}$outside -min 0                                  [all_outputs]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have a typical view only, so they get 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]
