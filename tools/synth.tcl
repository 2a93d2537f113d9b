# ===========================================================================
# synth.tcl : gatesyn synthesis of one block
# ===========================================================================

# ---------------------------------------------------------------------------
# Settings from make
# ---------------------------------------------------------------------------
set top       $::env(SYNTH_TOP)
set out_dir   $::env(SYNTH_DIR)
set sources   $::env(SYNTH_FILES)
set sdc_file  $::env(SYNTH_SDC)
set libraries $::env(SYNTH_LIBS)
set lef_files $::env(SYNTH_LEFS)
set dont_use  $::env(SYNTH_DONT_USE)

file mkdir $out_dir
set_thread_count $::env(THREADS)

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------
# The first file sets the time unit, so a standard-cell library comes first
# and the macros' views, which count in ns, come last.
read_liberty -dont_use $dont_use {*}$libraries
read_lef {*}$lef_files

# ---------------------------------------------------------------------------
# Register handling
# ---------------------------------------------------------------------------
# Every register of the RTL stays, also constant and equal ones, so that the
# sign-off register check pairs them by name while the outline is open.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------------------
# Design and constraints
# ---------------------------------------------------------------------------
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers once the
# tree is built. A zero latency keeps gatesyn from charging its estimate of
# the tree's depth to every port path.
set_clock_latency 0 [all_clocks]

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
if {[info exists ::env(SYNTH_STAGES)] && $::env(SYNTH_STAGES) ne ""} {
  synthesize -stages $::env(SYNTH_STAGES)
} else {
  synthesize
}

# ---------------------------------------------------------------------------
# Results
# ---------------------------------------------------------------------------
report_results                   > $out_dir/results.txt
report_cell_usage                > $out_dir/cells.txt
report_estimate -path_count 4    > $out_dir/estimate.txt
report_checks -path_count 20     > $out_dir/paths.txt
write_netlist $out_dir/$top.v
