# ===========================================================================
# common.tcl : session set-up, stage databases and reports
# ===========================================================================

# ---------------------------------------------------------------------------
# Hooks of the layout tool
# ---------------------------------------------------------------------------
# A stage calls flow_hook at fixed points. The folder named by FLOW_HOOKS
# holds the tool's own commands for that point, if it needs any.
proc flow_hook {name} {
  if {![info exists ::env(FLOW_HOOKS)] || $::env(FLOW_HOOKS) eq ""} {
    return
  }
  set file [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

# ---------------------------------------------------------------------------
# Kit views
# ---------------------------------------------------------------------------
proc read_cell_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Both corners in one session, for repair after global and detailed route.
# The SRAM view is typical only and serves both corners.
# A hardened block has a view for each corner, named by MACRO_LIBS_CORNER.
proc read_corner_views {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    set variable [string toupper $corner]_LIBS
    set macro_variable MACRO_LIBS_[string toupper $corner]
    set macro_libs $::env(MACRO_LIBS)
    if {[info exists ::env($macro_variable)]} {
      set macro_libs $::env($macro_variable)
    }
    foreach lib [concat $::env($variable) $macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# Every port whose net has a load other than a buffer or inverter gets a
# buffer of its own, inset from its pin.
proc buffer_ports {buffer_cell skip_pattern inset} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || [$net getSigType] eq "CLOCK"} {
      continue
    }
    set direct 0
    foreach iterm [$net getITerms] {
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match TIE* $cell]} {
        set direct 0
        break
      }
      if {[$iterm isInputSignal] && ![regexp $skip_pattern $cell]} {
        set direct 1
      }
    }
    if {!$direct} {
      continue
    }
    set pin_box [$bterm getBBox]
    set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
    set y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
    set x [expr {min(max($x, [$die xMin] / double($dbu) + $inset), [$die xMax] / double($dbu) - $inset)}]
    set y [expr {min(max($y, [$die yMin] / double($dbu) + $inset), [$die yMax] / double($dbu) - $inset)}]
    insert_buffer -net [$net getName] -buffer_cell $buffer_cell \
      -location [list $x $y] -buffer_name port_buffer -net_name port_net
    incr count
  }
  return $count
}

proc read_timing_views {corner} {
  set variable [string toupper $corner]_LIBS
  foreach lib [concat $::env($variable) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  set_dont_use $::env(LAYOUT_DONT_USE)
}

# Clock nets are estimated on M5, whose resistance is far below the kit's
# mean clock value, because the tree is built on M5 and M6.
proc set_wire_parasitics {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# ---------------------------------------------------------------------------
# Constraints in the flow
# ---------------------------------------------------------------------------
# Shift paths stay timed in the flow, so that hold repair covers them. The
# enable is static in both sign-off modes, so its own setup is not timed.
proc read_flow_constraints {sdc_file enable_port} {
  read_sdc $sdc_file
  unset_case_analysis [get_ports $enable_port]
  set_false_path -setup -from [get_ports $enable_port]
}

# After the tree, the SDC is read again on each new set of parasitics,
# because its port budgets count from the register that is then nearest the
# mean clock arrival.
proc read_routed_constraints {sdc_file enable_port} {
  set ::clock_tree_built 1
  read_flow_constraints $sdc_file $enable_port
  set_propagated_clock [all_clocks]
}

# ---------------------------------------------------------------------------
# Stage databases
# ---------------------------------------------------------------------------
proc save_stage {stage_dir stage} {
  file mkdir $stage_dir
  write_db      $stage_dir/$stage.odb
  write_def     $stage_dir/$stage.def
  write_verilog $stage_dir/$stage.v
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------
proc area_of {insts} {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc block_insts {} {
  set macros {}
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  list $cells $macros
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}
}

# Standard cells, taps and macros over the core
proc utilization {} {
  lassign [block_insts] cells macros
  expr {([area_of $cells] + [area_of $macros]) / [core_area]}
}

# Violations in a report of the router's checker, one entry each
proc drc_count {report} {
  if {![file exists $report]} {
    return 0
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set count [regexp -all -line {^\s*violation type:} $text]
  if {$count == 0 && [string trim $text] ne ""} {
    error "drc_count: no violation entries read from $report"
  }
  return $count
}

proc slack_ps {side} {
  set slack [sta::worst_slack_cmd $side]
  if {$slack > 1e29} {
    return ""
  }
  format %.1f [sta::time_sta_ui $slack]
}

proc tns_ps {} {
  format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
}

# Figures of one stage, as key and value lines for the run table, and the
# worst paths beside them.
proc report_stage {stage_dir stage {extra {}}} {
  file mkdir $stage_dir
  lassign [block_insts] cells macros
  set figures [dict create \
    stage        $stage \
    setup_wns_ps [slack_ps max] \
    setup_tns_ps [tns_ps] \
    hold_wns_ps  [slack_ps min] \
    cells        [llength $cells] \
    macros       [llength $macros] \
    flops        [expr {[llength [all_registers -edge_triggered -cells]] - [llength $macros]}] \
    cell_area_um2 [format %.1f [area_of $cells]] \
    utilization  [format %.3f [utilization]]]
  set figures [dict merge $figures $extra]
  set channel [open $stage_dir/$stage.figures w]
  dict for {key value} $figures {
    puts $channel [format "%-14s %s" $key $value]
  }
  close $channel
  report_checks -path_delay max -group_path_count 20 -format end > $stage_dir/$stage.setup_ends.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $stage_dir/$stage.setup_paths.rpt
  report_checks -path_delay min -group_path_count 5 > $stage_dir/$stage.hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/$stage.limits.rpt
  puts "figures of $stage: $figures"
}
