# ===========================================================================
# finish_end.tcl : laypnr's wiring check on the final database
# ===========================================================================
set wiring_faults [check_wiring]
