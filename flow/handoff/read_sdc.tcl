# ===========================================================================
# read_sdc.tcl : a hand-off SDC read into a fresh timing session
# ===========================================================================
# The session holds only the hand-off netlist and the corner's Liberty
# files. Sourcing any file from the SDC fails, so a constraint that still
# leans on the project's helper does not read.
set channel  [open $::env(HANDOFF_OUT) w]
set failures 0

proc record {args} {
  puts $::channel [join $args \t]
  if {[lindex $args 0] eq "FAIL"} {
    incr ::failures
  }
}

proc commands_of {path} {
  set source [open $path]
  set lines {}
  foreach line [split [read $source] "\n"] {
    if {[string trim $line] ne "" && ![string match "#*" $line]} {
      lappend lines $line
    }
  }
  close $source
  return $lines
}

# The kit's Liberty has timing groups on output pins, which are ignored.
suppress_msg 1212

record begin read_sdc $::env(HANDOFF_SDC)
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)

# ---------------------------------------------------------------------------
# Read with no helper
# ---------------------------------------------------------------------------
set helpers [info commands *mean_arrival*]
record [expr {[llength $helpers] ? "FAIL" : "ok"}] helper "procedures before reading: [llength $helpers]"
rename source handoff_source
proc source {args} {
  error "the SDC sources [lindex $args end], which the SoC's timing session does not hold"
}
if {[catch {read_sdc $::env(HANDOFF_SDC)} message]} {
  record FAIL read [string map {\n " "} $message]
} else {
  record ok read "read without error"
}

# ---------------------------------------------------------------------------
# Written again, the constraints are the same
# ---------------------------------------------------------------------------
# A reference pin or port that the netlist lacks is dropped on reading, so
# the file written back then differs from the one read.
set rewritten [file rootname $::env(HANDOFF_OUT)].sdc
write_sdc -digits 6 -no_timestamp $rewritten
set given [commands_of $::env(HANDOFF_SDC)]
set taken [commands_of $rewritten]
set differ -1
for {set index 0} {$index < max([llength $given], [llength $taken])} {incr index} {
  if {[lindex $given $index] ne [lindex $taken $index]} {
    set differ $index
    break
  }
}
if {$differ < 0} {
  record ok constraints "[llength $given] commands written back unchanged"
} else {
  record FAIL constraints "command [expr {$differ + 1}] of [llength $given] differs once written back" \
    "file: [string range [lindex $given $differ] 0 200]" "written back: [string range [lindex $taken $differ] 0 200]"
}
set references [llength [lsearch -all $given "*-reference_pin*"]]
record ok references "$references port delays with a reference pin"

record end read_sdc
close $channel
if {$failures} {
  puts "SDC read-back: $failures checks failed, see $::env(HANDOFF_OUT)"
  exit 1
}
puts "SDC read-back: every check passed"
