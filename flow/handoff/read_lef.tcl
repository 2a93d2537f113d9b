# ===========================================================================
# read_lef.tcl : LEF abstracts read back against their layouts
# ===========================================================================
# HANDOFF_LEF_CHECKS holds four words for each level: design, LEF, the pin
# list written from its final database, and its top routing layer.
set_thread_count $::env(THREADS)

read_lef $::env(TECH_LEF)
foreach {design lef pins top_layer} $::env(HANDOFF_LEF_CHECKS) {
  read_lef $lef
}

set tech     [[ord::get_db] getTech]
set dbu      [$tech getDbUnitsPerMicron]
set channel  [open $::env(HANDOFF_OUT) w]
set failures 0

proc record {args} {
  puts $::channel [join $args \t]
  if {[lindex $args 0] eq "FAIL"} {
    incr ::failures
  }
}

# Routing layers from the bottom up
set routing {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing [$layer getName]
  }
}

proc box_text {layer box} {
  list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# ---------------------------------------------------------------------------
# Pin list of a layout, shifted to its outline's corner and scaled
# ---------------------------------------------------------------------------
proc read_pins {path} {
  set source [open $path]
  set lines [split [string trim [read $source]] "\n"]
  close $source
  set scale 1.0
  set origin {0 0}
  set outline {}
  set pins [dict create]
  set shapes [dict create]
  foreach line $lines {
    set words [split $line \t]
    switch -- [lindex $words 0] {
      units {
        set scale [expr {double($::dbu) / [lindex $words 1]}]
      }
      die {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        set origin [list $x0 $y0]
        set outline [list [expr {round(($x1 - $x0) * $scale)}] [expr {round(($y1 - $y0) * $scale)}]]
      }
      pin {
        lassign [lrange $words 1 8] name io use layer x0 y0 x1 y1
        lassign $origin ox oy
        set box [list $layer {*}[lmap value [list [expr {$x0 - $ox}] [expr {$y0 - $oy}] \
          [expr {$x1 - $ox}] [expr {$y1 - $oy}]] {expr {round($value * $scale)}}]]
        dict set pins $name io $io
        dict set pins $name use $use
        dict lappend shapes $name $box
      }
      default {
        error "$path: line not understood: $line"
      }
    }
  }
  if {$outline eq "" || [dict size $pins] == 0} {
    error "$path: no outline or no pins"
  }
  dict for {name boxes} $shapes {
    dict set pins $name boxes $boxes
  }
  list $outline $pins
}

# ---------------------------------------------------------------------------
# Each abstract against its layout
# ---------------------------------------------------------------------------
foreach {design lef pins_file top_layer} $::env(HANDOFF_LEF_CHECKS) {
  lassign [read_pins $pins_file] outline pins
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL" || $master eq ""} {
    record FAIL $design macro "no macro $design in $lef"
    continue
  }
  set top_index [lsearch -exact $routing $top_layer]
  if {$top_index < 0} {
    error "$top_layer is no routing layer of the technology LEF"
  }
  set allowed [lrange $routing 0 $top_index]

  # Outline and class
  set size [list [$master getWidth] [$master getHeight]]
  record [expr {$size eq $outline ? "ok" : "FAIL"}] $design outline "LEF $size, layout $outline (database units)"
  record [expr {[$master getType] eq "BLOCK" ? "ok" : "FAIL"}] $design class [$master getType]

  # Pins, each on its layer with the layout's shapes
  set found [dict create]
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [box_text [[$box getTechLayer] getName] $box]
      }
    }
    dict set found [$mterm getName] [list [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set wrong {}
  set supplies {}
  dict for {name pin} $pins {
    if {![dict exists $found $name]} {
      lappend wrong "$name missing"
      continue
    }
    lassign [dict get $found $name] io use boxes
    if {$io ne [dict get $pin io] || $use ne [dict get $pin use]} {
      lappend wrong "$name is $io $use, layout [dict get $pin io] [dict get $pin use]"
    } elseif {$boxes ne [lsort [dict get $pin boxes]]} {
      lappend wrong "$name shapes differ"
    }
    foreach box $boxes {
      if {[lindex $box 0] ni $allowed} {
        lappend wrong "$name on [lindex $box 0], above $top_layer"
      }
    }
    if {$use in {POWER GROUND}} {
      lappend supplies "$name [llength $boxes] on [lsort -unique [lmap box $boxes {lindex $box 0}]]"
    }
  }
  foreach name [dict keys $found] {
    if {![dict exists $pins $name]} {
      lappend wrong "$name not in the layout"
    }
  }
  record [expr {[llength $wrong] ? "FAIL" : "ok"}] $design pins \
    "[dict size $found] in the LEF, [dict size $pins] in the layout" {*}[lrange $wrong 0 9]
  record [expr {[llength $supplies] >= 2 ? "ok" : "FAIL"}] $design supplies {*}$supplies

  # Obstructions on every routing layer up to the top one, none above it
  set blocked [dict create]
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      dict set blocked [$layer getName] 1
    }
  }
  foreach layer $routing {
    set wanted [expr {$layer in $allowed}]
    set has [dict exists $blocked $layer]
    if {$wanted != $has} {
      record FAIL $design obstruction "$layer [expr {$has ? {blocked above the top layer} : {not blocked}}]"
    } elseif {$wanted} {
      record ok $design obstruction $layer
    }
  }
}

close $channel
if {$failures} {
  puts "LEF read-back: $failures checks failed, see $::env(HANDOFF_OUT)"
  exit 1
}
puts "LEF read-back: every check passed"
