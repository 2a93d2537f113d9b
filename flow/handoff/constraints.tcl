# ===========================================================================
# constraints.tcl : an SDC written out as the timer reads it
# ===========================================================================
set_thread_count $::env(THREADS)

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

cd $::env(HANDOFF_ROOT)
read_sdc $::env(HANDOFF_SDC)
file mkdir [file dirname $::env(HANDOFF_OUT)]
write_sdc $::env(HANDOFF_OUT)
