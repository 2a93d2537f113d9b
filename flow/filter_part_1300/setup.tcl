# ===========================================================================
# setup.tcl : speed grade 1300, filter partition settings by flow stage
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
# Stacked SRAMs stand five M4 tracks apart. Abutted, the lowest pin of the
# upper macro could be reached only beside the lower macro's obstruction,
# and each such pin left one M4 spacing violation.
set sram_stack_gap     0.240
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
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L \
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL \
  DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL \
  DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL]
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
# Clock cells are LVT. With the RVT cells, the same tree reached 316 to
# 339 ps at SS by placement estimate, against a budget of about 260 ps.
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
# The tree may not spend skew on setup, since the skew limit is shared with
# the top level. The tree built here has none on purpose, bound or not.
set clock_max_skew     30
# Leaves span at most this many microns. With the builder's own spans, the
# leaf of the intake registers along the south edge carried more wire than
# the reference register's, so at FF it came 11 ps after that register and
# at SS 11 ps before it, and the input ports had no room for both their hold
# buffers and their setup at 769 ps (run filter_part_1300_trial_1).
set clock_cluster_diameter 35
# Flat timing at the top reads hold inside a partition a few ps worse than
# the partition alone, so hold repair keeps that much in hand.
set hold_margin        5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Sign-off also times the typical corner, where hold at the input registers
# read worse than at the fast one, so routing repairs at all three.
set route_corners      {slow fast typical}
set port_buffer_cell   BUFx2_ASAP7_75t_R
# A port that meets only buffers or inverters needs no buffer of its own.
# Buffers on every output took 20 ps of the 155 ps that an output keeps.
set port_buffer_pattern {^(BUF|HB|INV)}
set port_buffer_inset  2.0
# The port budgets count from the register nearest the mean clock arrival,
# which moves by several ps from global-route estimates to extraction, so
# hold repair on routes keeps more in hand than at the tree.
set route_hold_margin  8
# Capacity held back from the global router on each layer. M2 keeps the
# most for pin access. With 0.25 above it, about 100 gcell edges in the
# channels between facing SRAM pin edges went one track over the held-back
# capacity while every one still had free tracks, and with 0.1 the gcells
# beside the gaps between stacked SRAMs still did after repair. The detailed
# router closed both with no violation, so the layers above hold back little.
set route_layer_adjustments {
  M2 0.25
  M3 0.10
  M4 0.05
  M5 0.05
  M6 0.05
}
set route_end_iteration 64

# ---------------------------------------------------------------------------
# Finish and ECO
# ---------------------------------------------------------------------------
# Fillers of both flavours, because each gap must match its row's implant
set fill_cells         {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L \
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set eco_corners        {slow fast typical}
set eco_rounds         3
set eco_hold_buffer    BUFx2_ASAP7_75t_R
# Setup slack that an end needs for one more hold buffer at its pin, and the
# one step slower buffer for an end that has less
set eco_hold_setup_room 36
set eco_hold_slower    [dict create \
  BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R \
  BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R \
  BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R]
