# ===========================================================================
# eco.tcl : filter partition timing ECO on the routed database
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/eco
set source_db $build_dir/route/route.odb
file mkdir $stage_dir

# ---------------------------------------------------------------------------
# Routed database, every corner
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
# ECO_SPEF names one file for each corner as CORNER=FILE, such as sign-off's
# own extraction. Without it the stage extracts the routed database itself.
if {[info exists ::env(ECO_SPEF)] && [string trim $::env(ECO_SPEF)] ne ""} {
  foreach entry $::env(ECO_SPEF) {
    lassign [split $entry =] corner spef_file
    read_spef -corner $corner $spef_file
  }
} else {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_dir/eco_input.spef
  read_spef $stage_dir/eco_input.spef
}
read_routed_constraints $func_sdc scan_en

# ---------------------------------------------------------------------------
# Nothing to mend
# ---------------------------------------------------------------------------
# The routed database passes through unchanged when setup and hold are met
# at every corner.
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "eco: setup %.1f ps, hold %.1f ps before the ECO" \
  [sta::time_sta_ui $setup_slack] [sta::time_sta_ui $hold_slack]]

if {$setup_slack >= 0 && $hold_slack >= 0} {
  report_stage $stage_dir eco {eco_changes 0}
  file copy -force $source_db $stage_dir/eco.odb
  if {[file exists $stage_dir/eco_input.spef]} {
    file copy -force $stage_dir/eco_input.spef $stage_dir/eco.spef
  } else {
    file copy -force [lindex [split [lindex $::env(ECO_SPEF) 0] =] 1] $stage_dir/eco.spef
  }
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
  repair_timing -setup -hold -hold_margin $route_hold_margin -skip_buffer_removal

  # Hold repair can leave a few ends short in every round (RSZ-0064), such as
  # a scan input whose one buffer it would not follow with a second. Each end
  # that still misses gets one buffer of its own in front of its pin, if its
  # setup has room for one. At 769 ps an input port's intake register has
  # room for about three hold buffers, and a fourth broke setup by 18 ps
  # while it missed hold by under 1 ps (run filter_part_1300_trial_1). Such an
  # end gets its last hold buffer resized one step slower instead: an LVT
  # buffer its RVT twin, an RVT one of drive 2 that of drive 4, each a few ps
  # at the fast corner for about twice that at the slow one.
  foreach path_end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
    set end_pin [get_full_name [get_property $path_end endpoint]]
    if {[get_property [get_pins $end_pin] slack_max] >= $eco_hold_setup_room} {
      insert_buffer -load_pins [get_pins $end_pin] -buffer_cell $eco_hold_buffer \
        -buffer_name eco_hold -net_name eco_hold_net
      puts "eco round $round: hold buffer before $end_pin"
      continue
    }
    set chosen ""
    foreach point [get_property $path_end points] {
      set inst [get_property [get_property $point pin] instance]
      if {$inst ne "" && [dict exists $eco_hold_slower [get_property $inst ref_name]]} {
        set chosen $inst
      }
    }
    if {$chosen eq ""} {
      puts "eco round $round: no hold buffer to slow before $end_pin, setup too close for another"
      continue
    }
    set slower [dict get $eco_hold_slower [get_property $chosen ref_name]]
    replace_cell $chosen [get_lib_cells */$slower]
    puts "eco round $round: [get_full_name $chosen] becomes $slower, before $end_pin"
  }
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

  # The database goes out before extraction, which drops the router's patches.
  write_db $stage_dir/eco.odb

  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $stage_dir/eco.spef
  read_spef $stage_dir/eco.spef
  read_routed_constraints $func_sdc scan_en
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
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
  drc_count   $drc_total]
