# ===========================================================================
# eco1.tcl : functional ECO 1, the CLEAR register, on the routed top
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $::env(ECO_BUILD)/final
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Released database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_corner_views $eco_corners
read_db $build_dir/final/final.odb
set_wire_parasitics

# Start nets keep their extracted parasitics, and new ones are estimated.
read_spef $build_dir/final/final.spef
read_routed_constraints $func_sdc scan_en
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer

set db    [ord::get_db]
set block [ord::get_db_block]

# Global routes follow every edit from here, and are brought up to date
# for the touched nets at the end of the session.
global_route -start_incremental

set start_names [dict create]
foreach inst [$block getInsts] {
  dict set start_names [$inst getName] 1
}

# ---------------------------------------------------------------------------
# Lookups
# ---------------------------------------------------------------------------
# Names are given as the netlist prints them, and the database keeps the
# brackets of bus bits escaped.
proc cell {name} {
  set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "eco1: no cell $name"
  }
  return $inst
}

proc pin_net {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco1: $name/$pin is not connected"
  }
  $iterm getNet
}

# Output net of the one cell of the given kind that a net drives
proc follow {net pattern} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [$net getName] drives [llength $found] cells matching $pattern"
  }
  [[lindex $found 0] findITerm Y] getNet
}

# ---------------------------------------------------------------------------
# Edits
# ---------------------------------------------------------------------------
set eco_cells {}

# Nets take the name of the cell that drives them, with _net added, since
# a cell and a net may not share a name in the netlist.
proc new_net {name} {
  set net [odb::dbNet_create $::block ${name}_net]
  if {$net eq "NULL"} {
    error "eco1: net $name exists"
  }
  return $net
}

# A new cell starts on the cell that it joins, and legalization moves it to
# the nearest free site.
proc new_cell {name master near connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "eco1: cell $name not created"
  }
  dict for {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lassign [[cell $near] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

# A two-input gate in front of a pin: the pin's old net enters at A, the
# other net at B, and the gate drives the pin.
proc gate_pin {name master target pin other} {
  set iterm [[cell $target] findITerm $pin]
  set old   [$iterm getNet]
  set net   [new_net $name]
  $iterm disconnect
  $iterm connect $net
  new_cell $name $master $target [dict create A $old B $other Y $net]
}

# An input port reaches the logic through its port buffer, or through an
# inverter that repair left there, which then gets an inverter of its own.
proc port_net {port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "eco1: no port $port"
  }
  set net [$bterm getNet]
  if {![catch {follow $net {^BUF}} buffered]} {
    return $buffered
  }
  set inverted [follow $net {^INV}]
  set driver {}
  foreach iterm [$inverted getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  set label [string map {[ _ ] {}} $port]
  set restored [new_net eco1_port_$label]
  new_cell eco1_port_$label INVx1_ASAP7_75t_R [string map {\\ {}} $driver] [dict create A $inverted Y $restored]
  return $restored
}

# ---------------------------------------------------------------------------
# Signals that the patch reads
# ---------------------------------------------------------------------------
set hsel     [port_net ahb_hsel]
set hready   [port_net ahb_hready]
set htrans   [port_net {ahb_htrans[1]}]
set hwrite   [port_net ahb_hwrite]
foreach bit {0 1 2 3 4 5 6 7} {
  set haddr($bit) [port_net "ahb_haddr\[$bit\]"]
}
foreach bit {0 1 2} {
  set hsize($bit)  [port_net "ahb_hsize\[$bit\]"]
  set hwdata($bit) [port_net "ahb_hwdata\[$bit\]"]
}

# The fabric reset as the registers see it, scan mode included
set fabric_in_reset [follow [pin_net {u_rst_fabric.stage2$_DFF_PN0_} QN] {^AND2}]
set fabric_running  [follow $fabric_in_reset {^INV}]

# Flops hold their true value, so QN gives each one's complement
set phase_bad_n     [pin_net {u_regs.phase_bad$_SDFF_PP0_} QN]
set decide_n        [pin_net {u_regs.waydis_decide$_SDFF_PP0_} QN]
set full_data_n     [pin_net {u_regs.waydis_full_data$_SDFF_PP0_} QN]
set mesh_reset_seen [pin_net {u_regs.u_mesh_reset_sync.stage2$_DFF_P_} QN]
set pending_n       [pin_net {u_regs.u_settings_cdc.pending$_SDFFE_PP1P_} QN]
set send_0_n        [pin_net {u_regs.u_settings_cdc.send_state[0]$_DFFE_PP_} QN]
set send_1_n        [pin_net {u_regs.u_settings_cdc.send_state[1]$_DFFE_PP_} QN]
foreach bit {0 1 2} {
  set quiet_n($bit) [pin_net "u_regs.u_settings_cdc.quiet_count\[$bit\]\$_DFFE_PP_" QN]
}
set request_seen_n    [pin_net {u_regs.u_settings_cdc.u_request_sync.stage2$_DFF_P_} QN]
set acknowledge_n     [pin_net {u_regs.u_settings_cdc.acknowledge$_SDFFE_PP0P_} QN]
set fabric_reset_seen [pin_net {u_regs.u_fabric_reset_sync.stage2$_DFF_P_} QN]

set fabric_clock_bus  [pin_net {u_regs.phase_bad$_SDFF_PP0_} CLK]
set fabric_clock_cdc  [pin_net {u_regs.u_settings_cdc.held_word[0]$_DFFE_PP_} CLK]
set mesh_clock_cdc    [pin_net {u_regs.u_settings_cdc.g_word_sync[0].u_sync.stage1$_DFF_P_} CLK]

set pins_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] \
      {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  }
}

# ---------------------------------------------------------------------------
# Address phase: a word access to 0x24 with no error pending
# ---------------------------------------------------------------------------
set bus   {u_regs.phase_bad$_SDFF_PP0_}
set net   [dict create]
foreach name {transfer addr_low addr_high addr_zero addr_clear size_low size_word no_error mesh_up access
              access_n write_d id_high id_a id_b read id_read id_read_n} {
  dict set net $name [new_net eco1_$name]
}
proc sig {name} {dict get $::net $name}

new_cell eco1_transfer   AND3x1_ASAP7_75t_R $bus [dict create A $hsel B $hready C $htrans Y [sig transfer]]
new_cell eco1_addr_low   OR3x1_ASAP7_75t_R  $bus [dict create A $haddr(0) B $haddr(1) C $haddr(3) Y [sig addr_low]]
new_cell eco1_addr_high  OR3x1_ASAP7_75t_R  $bus [dict create A $haddr(4) B $haddr(6) C $haddr(7) Y [sig addr_high]]
new_cell eco1_addr_zero  NOR2x1_ASAP7_75t_R $bus [dict create A [sig addr_low] B [sig addr_high] Y [sig addr_zero]]
new_cell eco1_addr_clear AND3x1_ASAP7_75t_R $bus [dict create A [sig addr_zero] B $haddr(2) C $haddr(5) Y [sig addr_clear]]
new_cell eco1_size_low   NOR2x1_ASAP7_75t_R $bus [dict create A $hsize(0) B $hsize(2) Y [sig size_low]]
new_cell eco1_size_word  AND2x2_ASAP7_75t_R $bus [dict create A [sig size_low] B $hsize(1) Y [sig size_word]]
new_cell eco1_no_error   OA21x2_ASAP7_75t_R $bus [dict create A1 $decide_n A2 $full_data_n B $phase_bad_n Y [sig no_error]]
new_cell eco1_mesh_up    INVx1_ASAP7_75t_R  $bus [dict create A $mesh_reset_seen Y [sig mesh_up]]
new_cell eco1_access     AND5x1_ASAP7_75t_R $bus [dict create A [sig transfer] B [sig addr_clear] C [sig size_word] \
                                                   D [sig no_error] E [sig mesh_up] Y [sig access]]
new_cell eco1_access_n   INVx1_ASAP7_75t_R  $bus [dict create A [sig access] Y [sig access_n]]

# The access is no longer an error, and a write is registered for the data
# phase
gate_pin eco1_bad_gate AND2x2_ASAP7_75t_R $bus D [sig access_n]
new_cell eco1_write_d AND3x1_ASAP7_75t_R $bus [dict create A [sig access] B $hwrite C $fabric_running Y [sig write_d]]

set write_clear {u_regs.phase_write_clear$_SDFF_PP0_}
set write_n [new_net eco1_write_n]
new_cell $write_clear DFFHQNx1_ASAP7_75t_R $bus [dict create D [sig write_d] CLK $fabric_clock_bus QN $write_n]

# ---------------------------------------------------------------------------
# ID version 0x02
# ---------------------------------------------------------------------------
# A read of ID loads read data bit 0 with 0 and bit 1 with 1.
set id_bits {u_regs.read_data[0]$_SDFF_PP0_}
new_cell eco1_id_high    NOR2x1_ASAP7_75t_R $id_bits [dict create A $haddr(2) B $haddr(5) Y [sig id_high]]
new_cell eco1_read       INVx1_ASAP7_75t_R  $id_bits [dict create A $hwrite Y [sig read]]
new_cell eco1_id_a       AND4x1_ASAP7_75t_R $id_bits [dict create A [sig transfer] B [sig addr_zero] C [sig id_high] \
                                                       D [sig size_word] Y [sig id_a]]
new_cell eco1_id_b       AND3x1_ASAP7_75t_R $id_bits [dict create A [sig no_error] B [sig read] C $fabric_running Y [sig id_b]]
new_cell eco1_id_read    AND2x2_ASAP7_75t_R $id_bits [dict create A [sig id_a] B [sig id_b] Y [sig id_read]]
new_cell eco1_id_read_n  INVx1_ASAP7_75t_R  $id_bits [dict create A [sig id_read] Y [sig id_read_n]]
gate_pin eco1_id_bit_0 AND2x2_ASAP7_75t_R $id_bits D [sig id_read_n]
gate_pin eco1_id_bit_1 OR2x2_ASAP7_75t_R {u_regs.read_data[1]$_SDFF_PP0_} D [sig id_read]

# ---------------------------------------------------------------------------
# Data phase: owed clears and the settings send
# ---------------------------------------------------------------------------
set cdc     {u_regs.u_settings_cdc.pending$_SDFFE_PP1P_}
set written [new_net eco1_written]
new_cell eco1_written INVx1_ASAP7_75t_R $bus [dict create A $write_n Y $written]
foreach bit {0 1 2} {
  set pulse($bit) [new_net eco1_pulse_$bit]
  new_cell eco1_pulse_$bit AND2x2_ASAP7_75t_R $bus [dict create A $written B $hwdata($bit) Y $pulse($bit)]
}
set any_pulse [new_net eco1_any_pulse]
new_cell eco1_any_pulse OR3x1_ASAP7_75t_R $cdc [dict create A $pulse(0) B $pulse(1) C $pulse(2) Y $any_pulse]
gate_pin eco1_pending_gate OR2x2_ASAP7_75t_R $cdc D $any_pulse

# The send starts when idle, owed, quiet for six cycles and out of both
# resets, as in the settings crossing.
foreach name {start_a start_b start start_n} {
  set $name [new_net eco1_$name]
}
new_cell eco1_start_a NOR3x1_ASAP7_75t_R $cdc [dict create A $pending_n B $quiet_n(1) C $quiet_n(2) Y $start_a]
new_cell eco1_start_b AND3x1_ASAP7_75t_R $cdc [dict create A $send_0_n B $send_1_n C $quiet_n(0) Y $start_b]
new_cell eco1_start   AND4x1_ASAP7_75t_R $cdc [dict create A $start_a B $start_b C [sig mesh_up] D $fabric_running Y $start]
new_cell eco1_start_n INVx1_ASAP7_75t_R  $cdc [dict create A $start Y $start_n]

set held_ref {u_regs.u_settings_cdc.held_word[0]$_DFFE_PP_}
set sync_ref {u_regs.u_settings_cdc.g_word_sync[0].u_sync.stage1$_DFF_P_}
foreach bit {0 1 2} {
  foreach name {owed_n owed_keep owed_next owed_d held_d held_n held stage1_n stage1 pulse_seen_n} {
    set $name [new_net eco1_${name}_$bit]
  }
  # Owed clears
  new_cell eco1_owed_keep_$bit NOR2x1_ASAP7_75t_R $cdc [dict create A $owed_n B $start Y $owed_keep]
  new_cell eco1_owed_next_$bit OR2x2_ASAP7_75t_R  $cdc [dict create A $owed_keep B $pulse($bit) Y $owed_next]
  new_cell eco1_owed_d_$bit    AND3x1_ASAP7_75t_R $cdc [dict create A $owed_next B $fabric_running C [sig mesh_up] Y $owed_d]
  new_cell "u_regs.u_settings_cdc.pulse_owed\\\[$bit\\\]\$_SDFF_PP0_" DFFHQNx1_ASAP7_75t_R $cdc \
    [dict create D $owed_d CLK $fabric_clock_cdc QN $owed_n]

  # Held beside the settings word while a send is open
  new_cell eco1_held_d_$bit AOI22x1_ASAP7_75t_R $held_ref [dict create A1 $start A2 $owed_n B1 $start_n B2 $held_n Y $held_d]
  new_cell "u_regs.u_settings_cdc.held_pulse\\\[$bit\\\]\$_DFFE_PP_" DFFHQNx1_ASAP7_75t_R $held_ref \
    [dict create D $held_d CLK $fabric_clock_cdc QN $held_n]
  new_cell eco1_held_$bit INVx1_ASAP7_75t_R $held_ref [dict create A $held_n Y $held]

  # Two-stage synchronizer on the mesh side
  new_cell "u_regs.u_settings_cdc.g_pulse_sync\\\[$bit\\\].u_sync.stage1\$_DFF_P_" DFFHQNx1_ASAP7_75t_R $sync_ref \
    [dict create D $held CLK $mesh_clock_cdc QN $stage1_n]
  new_cell eco1_stage1_$bit INVx1_ASAP7_75t_R $sync_ref [dict create A $stage1_n Y $stage1]
  new_cell "u_regs.u_settings_cdc.g_pulse_sync\\\[$bit\\\].u_sync.stage2\$_DFF_P_" DFFHQNx1_ASAP7_75t_R $sync_ref \
    [dict create D $stage1 CLK $mesh_clock_cdc QN $pulse_seen_n]
  set seen_n($bit) $pulse_seen_n
}

# ---------------------------------------------------------------------------
# Mesh side: the clear acts in the capture cycle
# ---------------------------------------------------------------------------
set ack_ref {u_regs.u_settings_cdc.acknowledge$_SDFFE_PP0P_}
set capture_a [new_net eco1_capture_a]
set capture_n [new_net eco1_capture_n]
new_cell eco1_capture_a NOR2x1_ASAP7_75t_R  $ack_ref [dict create A $request_seen_n B $fabric_reset_seen Y $capture_a]
new_cell eco1_capture_n NAND2x1_ASAP7_75t_R $ack_ref [dict create A $capture_a B $acknowledge_n Y $capture_n]

# Each group's keep is low in the cycle that clears it; its counters load
# their next value through an AND gate.
set groups [dict create \
  0 {ecc_corrected ecc_uncorrected ecc_error} \
  1 {race_waits} \
  2 {stray_acks}]
set counter_flops 0
dict for {bit registers} $groups {
  set keep [new_net eco1_keep_$bit]
  new_cell eco1_keep_$bit OR2x2_ASAP7_75t_R $ack_ref [dict create A $capture_n B $seen_n($bit) Y $keep]
  foreach register $registers {
    set pattern [format {^u_regs\.%s(\[\d+\])?\$_SDFF_PP0_$} $register]
    set flops {}
    foreach inst [$block getInsts] {
      set name [string map {\\ {}} [$inst getName]]
      if {[regexp $pattern $name]} {
        lappend flops $name
      }
    }
    if {[llength $flops] == 0} {
      error "eco1: no flops of $register"
    }
    foreach flop [lsort -dictionary $flops] {
      set label $register
      if {[regexp {\[(\d+)\]} $flop -> index]} {
        set label ${register}_$index
      }
      gate_pin eco1_clear_$label AND2x2_ASAP7_75t_R $flop D $keep
      incr counter_flops
    }
  }
}
puts "eco1: [llength $eco_cells] cells added, $counter_flops counter flops gated"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------
# The start's fill gives way: it is taken out now, and after routing every
# fill cell that overlaps no new cell goes back in its own place.
set fill_start {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fill_start [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    odb::dbInst_destroy $inst
  }
}

# Start cells are locked, so that legalization moves only the new ones.
proc start_cells {status} {
  foreach inst [$::block getInsts] {
    if {[dict exists $::start_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus $status
    }
  }
}
proc legalize {} {
  start_cells LOCKED
  detailed_placement
  check_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
legalize

# ---------------------------------------------------------------------------
# Repair of the new nets
# ---------------------------------------------------------------------------
# Repair may size, buffer and delay only what the ECO added: every start
# cell and net is held as it is.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[dict exists $pins_before [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set cells_before [llength [$block getInsts]]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -hold -hold_margin $hold_margin -skip_buffer_removal
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
puts "eco1: repair added [expr {[llength [$block getInsts]] - $cells_before}] cells"
legalize

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------
# A net is touched when it is new or its pins changed. Its old wires go, so
# that the router draws it afresh; every other wire stays.
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco1: [dict size $touched] nets routed again"

global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
detailed_route \
  -bottom_routing_layer $min_signal_layer \
  -top_routing_layer $top_signal_layer \
  -output_drc $stage_dir/eco1.drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------
# Cell count and area are those before fill, as in the release.
lassign [block_insts] cells macros
set eco_figures [dict create \
  cells         [llength $cells] \
  cell_area_um2 [format %.1f [area_of $cells]] \
  utilization   [format %.3f [utilization]] \
  eco_cells     [llength [lmap inst $cells {expr {[dict exists $start_names [$inst getName]] ? [continue] : 1}}]] \
  eco_nets      [dict size $touched]]

# The start's fill goes back wherever no new cell stands, and the gaps
# around new cells get new fill.
set new_boxes [lmap inst [$block getInsts] {
  if {[dict exists $start_names [$inst getName]]} continue
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]
set refilled 0
foreach item $fill_start {
  lassign $item name master x y orient
  set width [[$db findMaster $master] getWidth]
  set height [[$db findMaster $master] getHeight]
  set clear 1
  foreach box $new_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x1 && $x + $width > $x0 && $y < $y1 && $y + $height > $y0} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr refilled
  }
}
puts "eco1: [llength $fill_start] fill cells of the start, $refilled back in place"
filler_placement -prefix ECO1_FILLER_ $fill_cells
global_connect
check_placement

# ---------------------------------------------------------------------------
# Final checks and views
# ---------------------------------------------------------------------------
drt::check_drc -output_file $stage_dir/final.drc.rpt
save_stage $stage_dir final

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/final.spef
read_spef $stage_dir/final.spef
read_routed_constraints $func_sdc scan_en
dict set eco_figures drc_count [drc_count $stage_dir/final.drc.rpt]
report_stage $stage_dir final $eco_figures
foreach corner $eco_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $stage_dir/final.setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $stage_dir/final.hold_$corner.rpt
}
