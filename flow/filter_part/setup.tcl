# ===========================================================================
# setup.tcl : filter partition settings by flow stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set design      filter_part
set flow_lib    [file normalize [file join [file dirname [info script]] .. lib]]
set block_dir   [file normalize [file dirname [info script]]]
set build_dir   $::env(BLOCK_BUILD)
set netlist     $build_dir/synth/$design.v
set func_sdc    $::env(FUNC_SDC)
set thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set target_utilization 0.62
set core_margin        1.08
set site_name          asap7sc7p5t
set row_height         0.270
set site_width         0.054

set sram_master        fakeram_256x64
set sram_column_depth  3
set sram_halo          2.0
set sram_pin_pitch     0.048
# Bank number and place in the row of an SRAM, from its instance name
set sram_bank_pattern  {bank[^0-9]*([0-9]+)}
set sram_index_pattern {sram[^0-9]*([0-9]+)}
set logic_channel_min  16.0

set pin_layer          M5
# Share of the south edge that each end group takes, hint ports in the west
# and update ports in the east, with about 170 pins each against 60 between.
set pin_west_share     0.40
set pin_min_distance   2

set tap_master         TAPCELL_ASAP7_75t_R
set tap_distance       25

set top_signal_layer   M6

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
set scan_flop_map [dict create \
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R \
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R \
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L \
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L \
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L]
set scan_chains        {0 1}
set scan_band_height   [expr {8 * $row_height}]
set sync_first_stage   {sync.*stage1}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density      0.60
set min_signal_layer   M2
set min_clock_layer    M4

# ---------------------------------------------------------------------------
# Clock tree and repair
# ---------------------------------------------------------------------------
set sram_clock_pin     clk
set clock_root_buffer  BUFx12f_ASAP7_75t_R
set clock_buffers      {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
# Flat timing at the top reads hold inside a partition a few ps worse than
# the partition alone, so hold repair keeps that much in hand.
set hold_margin        8
