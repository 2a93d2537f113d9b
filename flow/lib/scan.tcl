# ===========================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ===========================================================================

# ---------------------------------------------------------------------------
# Flop swap
# ---------------------------------------------------------------------------
# Each plain flop of the map gets its scan twin of the same drive. The kit's
# scan flops have only QN and store the complement of SI, so every chain
# inverts at each stage.
# The scan flop has more pins, so each flop is made anew under its own name
# with the same nets on D, CLK and QN.
proc swap_scan_flops {flop_map enable_port} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $flop_map $plain]} {
      continue
    }
    set name [$inst getName]
    set nets [dict create]
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster [dict get $flop_map $plain]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    incr swapped
  }
  return $swapped
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------
# Flops of one strip, in bands of band_height, up or down the strip and
# back and forth across it, so that neighbours in the chain sit close.
proc serpentine {flops band_height upward} {
  set banded {}
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    lappend banded [list [expr {$y / $band_height}] $x $inst]
  }
  set order [expr {$upward ? "-increasing" : "-decreasing"}]
  set banded [lsort -integer -index 1 $banded]
  set banded [lsort -integer $order -index 0 $banded]
  set result {}
  set band_flops {}
  set current ""
  set flip 0
  foreach entry [concat $banded [list {end 0 {}}]] {
    lassign $entry band x inst
    if {$band ne $current && $current ne ""} {
      if {$flip} {
        set band_flops [lreverse $band_flops]
      }
      lappend result {*}$band_flops
      set band_flops {}
      set flip [expr {!$flip}]
    }
    set current $band
    if {$inst ne ""} {
      lappend band_flops $inst
    }
  }
  return $result
}

# A chain runs north through the western strip of its flops and back south
# through the eastern strip, so that both ends lie near the south edge.
proc chain_order {flops band_height} {
  set by_x [lsort -integer -index 0 [lmap inst $flops { list [lindex [inst_centre $inst] 0] $inst }]]
  set half [expr {[llength $by_x] / 2}]
  set west [lmap entry [lrange $by_x 0 [expr {$half - 1}]] { lindex $entry 1 }]
  set east [lmap entry [lrange $by_x $half end] { lindex $entry 1 }]
  concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------
# The chain's output port loses its tie-off driver and takes the last flop's
# QN net.
proc connect_chain_output {port_name last_flop} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  set old_net [$bterm getNet]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set driver_inputs [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? [$pin getNet] : ""} }]
      odb::dbInst_destroy $driver
      foreach net $driver_inputs {
        if {$net ne "" && $net ne "NULL"} {
          remove_undriven_tie $net
        }
      }
    }
  }
  $bterm disconnect
  odb::dbNet_destroy $old_net
  $bterm connect [[$last_flop findITerm QN] getNet]
}

proc remove_undriven_tie {net} {
  set loads 0
  set tie ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [$net getBTerms] eq "" && $tie ne ""} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

# Without an output port the chain's end is left for the caller.
proc stitch_chain {flops input_port output_port} {
  set block [ord::get_db_block]
  set source [[$block findBTerm $input_port] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  if {$output_port ne ""} {
    connect_chain_output $output_port [lindex $flops end]
  }
}

# A chain that passes from one clock domain to another does so through a
# latch that is open while the launching clock is low, so that the later
# domain's edge can't take the next bit early.
proc stitch_chain_lockup {first_flops second_flops latch_master clock_port input_port output_port} {
  set block [ord::get_db_block]
  stitch_chain $first_flops $input_port ""
  set last [lindex $first_flops end]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $latch_master] scan_lockup_$output_port]
  [$latch findITerm D] connect [[$last findITerm QN] getNet]
  [$latch findITerm CLK] connect [[$block findBTerm $clock_port] getNet]
  set latch_net [odb::dbNet_create $block scan_lockup_net_$output_port]
  [$latch findITerm Q] connect $latch_net
  $latch setLocation {*}[$last getLocation]
  $latch setPlacementStatus PLACED
  set source $latch_net
  foreach inst $second_flops {
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  connect_chain_output $output_port [lindex $second_flops end]
  return $latch
}

# Clock port that reaches a register, traced back through clock gates and
# buffers.
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The first stage of a synchronizer must not drive a chain output, so such a
# flop trades places with the one before it.
proc guard_chain_end {flops end_pattern} {
  set last [lindex $flops end]
  if {[regexp $end_pattern [$last getName]] && [llength $flops] > 1} {
    set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
  }
  return $flops
}

# The flops are shared out by x, west to east, in the order of the chain
# numbers, so each chain stays on its own strip with its pins.
proc stitch_chains {chains input_bus output_bus band_height end_pattern} {
  set by_x [lsort -integer -index 0 [lmap inst [scan_flops] { list [lindex [inst_centre $inst] 0] $inst }]]
  set total [llength $by_x]
  set count [llength $chains]
  set lengths {}
  foreach chain $chains position [lsearch -all $chains *] {
    set first [expr {$position * $total / $count}]
    set last  [expr {($position + 1) * $total / $count - 1}]
    set flops [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    set flops [guard_chain_end [chain_order $flops $band_height] $end_pattern]
    stitch_chain $flops "$input_bus\[$chain\]" "$output_bus\[$chain\]"
    lappend lengths [llength $flops]
  }
  return $lengths
}
