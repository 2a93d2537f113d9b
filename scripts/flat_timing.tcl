# ===========================================================================
# flat_timing.tcl : setup and hold over both levels, by instance
# ===========================================================================
source [file join [file dirname [info script]] flat_link.tcl]

set output $::env(FLAT_OUT)
file mkdir $output
set channel [open $output/record.tsv w]
record $channel begin flat_timing $::env(FLAT_CORNER) $::env(FLAT_MODE)
record $channel annotation $unannotated $partial

# ---------------------------------------------------------------------------
# Path groups by start
# ---------------------------------------------------------------------------
# One path group for the registers of each instance keeps, at every
# endpoint, the worst path from that instance beside the worst from the top,
# so that a top register's own hold path can't hide the path that reaches it
# from a partition.
set starts [dict create]
foreach pin [all_registers -clock_pins] {
  set owner [owner_of [get_full_name $pin]]
  if {$owner ne "top"} {
    dict lappend starts $owner $pin
  }
}
foreach instance $::env(FLAT_INSTANCES) {
  if {![dict exists $starts $instance]} {
    error "no register found in $instance"
  }
  group_path -name from_$instance -from [dict get $starts $instance]
}

# ---------------------------------------------------------------------------
# Slack by group
# ---------------------------------------------------------------------------
set groups [concat all $::env(FLAT_INSTANCES) top ports]
set every_path 100000000

foreach check {setup hold} side {max min} {
  set worst [dict create]
  set endpoint_slack [dict create]
  set path_ends [find_timing_paths -path_delay $side -group_path_count $every_path -endpoint_path_count 1]

  # A path counts for the instances that it starts or ends in, or else for
  # the top alone. Paths from or to a port are also shown on their own.
  foreach path_end $path_ends {
    set slack [$path_end slack]
    set end_pin [$path_end pin]
    set start_pin [[[$path_end path] start_path] pin]
    set end [get_full_name $end_pin]
    set start [get_full_name $start_pin]
    set owners [lsort -unique [list [owner_of $start] [owner_of $end]]]
    if {[llength $owners] == 2} {
      set owners [lsearch -all -inline -not $owners top]
    }
    if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
      lappend owners ports
    }
    foreach group [concat all $owners] {
      if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
        dict set worst $group [list $slack $path_end]
      }
      if {![dict exists $endpoint_slack $group $end] || $slack < [dict get $endpoint_slack $group $end]} {
        dict set endpoint_slack $group $end $slack
      }
    }
  }

  foreach group $groups {
    if {![dict exists $worst $group]} {
      error "no $check path found for $group"
    }
    set total 0.0
    set failing 0
    dict for {end slack} [dict get $endpoint_slack $group] {
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
    lassign [dict get $worst $group] slack path_end
    set start [get_full_name [[[$path_end path] start_path] pin]]
    set end [get_full_name [$path_end pin]]
    record $channel slack $check $group [to_ps $slack] [to_ps $total] $failing \
      [dict size [dict get $endpoint_slack $group]] $start $end

    with_output_to_variable text [list sta::report_path_end $path_end]
    set report [open $output/${check}_$group.rpt w]
    puts $report $text
    close $report
  }

  # The timer's own totals, to compare with the groups
  record $channel timer $check [to_ps [sta::worst_slack_cmd $side]] \
    [to_ps [sta::total_negative_slack_cmd $side]] [sta::endpoint_violation_count $side]
}

# ---------------------------------------------------------------------------
# Worst paths over all
# ---------------------------------------------------------------------------
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin} -digits 2 > $output/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew capacitance input_pin} -digits 2 > $output/hold_paths.rpt

record $channel end flat_timing
close $channel
