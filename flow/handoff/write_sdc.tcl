# ===========================================================================
# write_sdc.tcl : one mode's SDC at one corner, as timed
# ===========================================================================
set_thread_count $::env(THREADS)

# The kit's Liberty has timing groups on output pins, which are ignored.
suppress_message STA 1212

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_DESIGN)
read_spef $::env(HANDOFF_SPEF)

# The port budgets count from the register nearest the mean clock arrival
# on this corner's parasitics, as in sign-off's session of the same corner.
# The timer writes that register's clock pin as the reference pin of each
# port delay, so the file needs nothing of the project's helper.
set ::clock_tree_built 1
cd $::env(HANDOFF_ROOT)
read_sdc $::env(HANDOFF_SDC)
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc -digits 6 -no_timestamp $::env(HANDOFF_OUT)
