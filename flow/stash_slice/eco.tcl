# ===========================================================================
# eco.tcl : stash slice timing ECO on the routed database
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/eco
set source_db $build_dir/route/route.odb
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Routed database
# ---------------------------------------------------------------------------
set_thread_count $thread_count
read_corner_views $eco_corners
read_db $source_db

read_routed_constraints $func_sdc scan_en
set_wire_parasitics
set_routing_layers -signal $min_signal_layer-$top_signal_layer -clock $min_clock_layer-$top_signal_layer
flow_hook eco_start

# ---------------------------------------------------------------------------
# Extracted parasitics
# ---------------------------------------------------------------------------
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stage_dir/eco_input.spef
read_spef $stage_dir/eco_input.spef
read_routed_constraints $func_sdc scan_en

# ---------------------------------------------------------------------------
# Nothing to mend
# ---------------------------------------------------------------------------
# Sign-off wants a buffer between each port and the logic. Repair at global
# route remapped an XOR onto the input br_hint_header[0] (run
# stash_slice_signoff_3), so the ECO finds each port net that a cell other
# than a buffer drives or reads, and counts it as a miss.
proc port_logic_pins {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {![regexp $pattern $cell] && ![string match TIE* $cell]} {
        lappend found [list [$bterm getName] [$net getName] \
          "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm isOutputSignal]]
      }
    }
  }
  return $found
}

# A port net driven by logic gets a buffer after its driver first; then the
# logic that reads a port net gets a buffer of its own before its pins, one
# for each port.
proc buffer_port_logic {pattern buffer_cell} {
  set count 0
  foreach item [port_logic_pins $pattern] {
    lassign $item port net_name pin is_driver
    if {$is_driver} {
      insert_buffer -net [get_nets $net_name] -buffer_cell $buffer_cell \
        -buffer_name port_drive -net_name port_drive_net
      puts "eco: buffer after the driver $pin of port $port"
      incr count
    }
  }
  set loads [dict create]
  foreach item [port_logic_pins $pattern] {
    lassign $item port net_name pin is_driver
    if {!$is_driver} {
      dict lappend loads $port $pin
    }
  }
  dict for {port pins} $loads {
    insert_buffer -load_pins [get_pins $pins] -buffer_cell $buffer_cell \
      -buffer_name port_load -net_name port_load_net
    puts "eco: buffer before [join $pins {, }] on port $port"
    incr count
  }
  return $count
}

# Counted with the test mode free, as slew repair runs
proc electrical_misses {} {
  unset_case_analysis [get_ports scan_mode]
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 0 [get_ports scan_mode]
  return $misses
}

# The routed database passes through unchanged when setup, hold, slew and
# load are met at every corner and no port meets logic.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew or load misses, %d port pins on logic before the ECO" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack] [electrical_misses] \
  [llength [port_logic_pins $port_buffer_pattern]]]

if {$setup_slack >= 0 && $hold_slack >= 0 && [electrical_misses] == 0 &&
    [llength [port_logic_pins $port_buffer_pattern]] == 0} {
  report_stage $stage_dir eco {eco_changes 0 port_logic 0}
  file copy -force $source_db $stage_dir/eco.odb
  exit
}

# ---------------------------------------------------------------------------
# Connections and places
# ---------------------------------------------------------------------------
set block [ord::get_db_block]

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lsort $pins
}

proc inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# ---------------------------------------------------------------------------
# Rounds of repair and routing
# ---------------------------------------------------------------------------
# A round repairs on extracted wires, routes the touched nets again and
# extracts anew. Hold buffers priced on estimates can still fall short once
# routed, so a further round follows while anything fails.
set eco_rounds      3
set eco_hold_buffer BUFx2_ASAP7_75t_R
set eco_slew_margin 10
set changes 0
set drc_total 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set pins_before [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set pins_before [$net getName] [net_pins $net]
    }
  }
  set places_before [inst_places]

  global_route -start_incremental
  # Slew is judged on the routed wires here for the first time: the route
  # stage's repair saw global-route estimates, and a few long nets came out
  # up to 22 ps over the slow corner's 320 ps (run stash_slice_signoff_1).
  # The test mode is held at 0 by case analysis, so the timer gives the nets
  # that only it drives no slew, while sign-off judges their slew too: an
  # inverter of drive 1 behind scan_mode came out at 356 ps on 75 um to
  # three loads (run stash_slice_1300_route_1). Slew repair runs with the
  # test mode free.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -hold -hold_margin $hold_margin -skip_buffer_removal

  # Hold repair can leave a few ends short in every round (RSZ-0064), such as
  # a scan input whose one buffer it would not follow with a second. Each end
  # that still misses gets one buffer of its own in front of its pin.
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    insert_buffer -load_pins [get_pins $end_pin] -buffer_cell $eco_hold_buffer \
      -buffer_name eco_hold -net_name eco_hold_net
    puts "eco round $round: hold buffer before $end_pin"
  }
  # Ports last, so that no repair of this round puts logic back on them
  buffer_port_logic $port_buffer_pattern $port_buffer_cell
  detailed_placement
  check_placement

  # A net is touched when its pins changed or one of its cells was resized
  # or moved. Its old wires go, so that the router draws it afresh.
  set moved {}
  dict for {name place} [inst_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      lappend moved $name
    }
  }
  set touched [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  foreach name $moved {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco round $round: [llength $moved] cells new, resized or moved, [dict size $touched] nets routed again"
  incr changes [llength $moved]

  global_route -end_incremental -congestion_report_file $stage_dir/congestion_$round.rpt
  detailed_route \
    -bottom_routing_layer $min_signal_layer \
    -top_routing_layer $top_signal_layer \
    -output_drc $stage_dir/eco.drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  set drc_total [drc_count $stage_dir/eco.drc.rpt]
  # A second round once left a ring on a net that it routed again, which
  # the final wiring check counts (run stash_slice_1300_route_2).
  flow_hook eco_wiring

  # The database goes out before extraction, which drops the router's patches.
  write_db $stage_dir/eco.odb

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_dir/eco.spef
  read_spef $stage_dir/eco.spef
  read_routed_constraints $func_sdc scan_en
  set port_misses [llength [port_logic_pins $port_buffer_pattern]]
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps, %d slew or load misses, %d port pins on logic" \
    $round [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [electrical_misses] $port_misses]
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0 && [electrical_misses] == 0 &&
      $port_misses == 0} {
    break
  }
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
flow_hook eco_end
report_stage $stage_dir eco [dict create \
  eco_rounds  [expr {min($round, $eco_rounds)}] \
  eco_changes $changes \
  port_logic  [llength [port_logic_pins $port_buffer_pattern]] \
  drc_count   $drc_total]
