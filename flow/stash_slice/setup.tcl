# ===========================================================================
# setup.tcl : stash slice top-level settings by flow stage
# ===========================================================================

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------
set design       stash_slice
set flow_lib     [file normalize [file join [file dirname [info script]] .. lib]]
set block_dir    [file normalize [file dirname [info script]]]
set build_dir    $::env(BLOCK_BUILD)
set netlist      $build_dir/synth/$design.v
set func_sdc     $::env(FUNC_SDC)
set thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set site_name    asap7sc7p5t
set row_height   0.270
set site_width   0.054
set core_margin  1.08

# Partitions stand in a 2 x 2 block in the north, u_part0 at the south-west
# corner and u_part3 at the north-east corner, with rows of partitions
# counted from the south.
set partition_master  filter_part
set partition_pattern {u_part([0-3])$}
set partition_orient  R0
set partition_halo    1.0
set channel_width     12.0

# The south band holds the top-level logic and the line buffer at
# band_utilization, and is never lower than band_min_height. Where that would
# make the die taller than max_aspect, strips of equal width on the west and
# east of the partition block widen the die and the band.
set band_min_height   60.0
set band_utilization  0.50
set max_aspect        1.18

# Line buffer SRAMs stand in the west half of the band, where the line
# arrives. In the east half they left the band two 13 um strips under the
# partition pins, which every result wire had to share (run
# stash_slice_route_2). Each pair is a low and a high macro whose pin edges
# face one shared channel, the low one mirrored. With a 2 um halo, cells
# crowded the pin edges and left single gcell edges there one track over.
set buffer_master     fakeram7_64x256
set buffer_pair_pattern {gen_pair[^0-9]*([0-9])}
set buffer_half_pattern {u_(low|high)}
set buffer_halo       4.0
set buffer_channel    20.0
set buffer_west_gap   24.0

set pin_hor_layers    {M4 M6}
set pin_ver_layers    {M5 M7}
set pin_min_distance  2
# The released pin order and places, which every new layout keeps
set pin_order_table   doc/stash_slice_pin_order.txt
set clock_pin_offset  2.0

set tap_master        TAPCELL_ASAP7_75t_R
set tap_distance      25

set top_signal_layer  M7

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------
# M7 straps cover the whole die and land on the partitions' M6 supply pins.
# The SoC's M8 straps above cross them every 40 um. A pair every 5 um (22%
# of M7) keeps the drop from the feed rows to the partitions' far pins
# within the top's share: at one pair every 10 um the project's drop script
# gave 3.08% at the north partitions' north edge, 27 um beyond the last VDD
# row (run stash_slice_ir_1). The top's signals use about 4% of M7.
set strap_m7_width    0.544
set strap_m7_pitch    5.0
set strap_m7_offset   2.0
set soc_grid_pitch    40.0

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
set top_chains        {8 9}
set mesh_clock        clk_mesh
set fabric_clock      clk_fabric
set lockup_master     DLLx1_ASAP7_75t_R
set scan_band_height  [expr {8 * $row_height}]
set sync_first_stage  {sync.*stage1}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density     0.60
set min_signal_layer  M2
set min_clock_layer   M4

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# The top's own tree takes 30 ps of the 120 ps skew that both levels share.
# Clock cells are LVT, as in the partition. With RVT cells and the line
# buffer's clock pins joined to leaves after the tree, the routed registers
# spread from 498 to 647 ps at SS, and hold repair at FF then broke setup on
# the result queues by 90 ps.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew    30
set clock_wire_layer  M6
set hold_margin       8

# The partition clock pins hang on a trunk of their own: M6 along the band,
# M7 up the channel between the partitions, with a strong repeater about
# every 90 um. The south pair waits behind delay buffers until it is within
# branch_tolerance of the north pair.
set partition_clock_pin clk_mesh
set trunk_buffer      BUFx16f_ASAP7_75t_R
set trunk_layers      M6-M7
set trunk_inset       3.0
set branch_buffer     BUFx4_ASAP7_75t_R
set branch_tolerance  8.0

# The register tree starts behind delay buffers until its mean arrival is
# within register_tolerance of the partition pin arrival plus the mean of
# the partition's own shortest and longest insertion. The aim never passes
# the insertion limit less register_headroom, which covers the spread of
# the top's own tree about its mean.
set register_tolerance 15.0
set insertion_limit   645.0
set register_headroom 45.0

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------
# Capacity held back from the global router on each layer. M2 keeps the
# most for pin access (at 0.25 its share was one track short on two gcell
# edges after repair), and M7 carries the request and result buses over the
# south partitions, so it keeps little back. At the line buffer's pin edges
# M3 and M4 reach the pins and only M6 crosses the macro's edge, so those
# three hold back nothing: any more left single edges one track over there.
set route_layer_adjustments {
  M2 0.20
  M3 0.00
  M4 0.00
  M5 0.05
  M6 0.00
  M7 0.05
}
set route_congestion_iterations 100
set route_end_iteration 64

# Sign-off times hold at FF and TT too, where the line buffer's data pins
# and the bridge's inputs missed after repair at SS alone. Hold repair at
# all three corners on global routes put up to eight buffers behind the
# result queues' multiplexers, which cost 54 to 90 ps of setup there, so the
# route stage repairs at SS and the ECO on extracted wires at all three.
set route_corners     {slow}
set eco_corners       {slow fast typical}
set port_buffer_cell  BUFx2_ASAP7_75t_R
set port_buffer_pattern {^(BUF|HB|INV)}
set port_buffer_inset 2.0

# ---------------------------------------------------------------------------
# Finish
# ---------------------------------------------------------------------------
# Fillers of both flavours, because each gap must match its row's implant
set fill_cells        {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
