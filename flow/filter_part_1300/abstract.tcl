# ===========================================================================
# abstract.tcl : filter partition LEF and timing views
# ===========================================================================
source [file join [file dirname [info script]] setup.tcl]
source $flow_lib/common.tcl
set stage_dir $build_dir/abstract
set view      $::env(VIEW)
set source_db $build_dir/final/final.odb
set spef_file $build_dir/final/final.spef

file mkdir $stage_dir
set_thread_count $thread_count

# ---------------------------------------------------------------------------
# LEF view
# ---------------------------------------------------------------------------
proc write_lef_view {source_db stage_dir design} {
  read_db $source_db
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}

# ---------------------------------------------------------------------------
# Timing view of one corner
# ---------------------------------------------------------------------------
# The view's SDC leaves out set_driving_cell, because the model would count
# the clock port's driver into every arc, and the top gives its own drivers.
proc write_timing_view {source_db spef_file stage_dir design corner sdc_file} {
  set source_channel [open $sdc_file]
  set sdc_text [read $source_channel]
  close $source_channel
  set view_sdc $stage_dir/${design}_view.sdc
  set view_channel [open $view_sdc w]
  foreach line [split $sdc_text \n] {
    if {![string match "set_driving_cell*" [string trim $line]]} {
      puts $view_channel $line
    }
  }
  close $view_channel

  read_timing_views $corner
  read_db $source_db
  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $spef_file
  write_timing_model -library_name ${design}_$corner $stage_dir/${design}_$corner.lib
}

if {$view eq "lef"} {
  write_lef_view $source_db $stage_dir $design
} else {
  write_timing_view $source_db $spef_file $stage_dir $design $view $func_sdc
}
