# ===========================================================================
# setup.tcl : settings of the planted bad floorplan
# ===========================================================================
set channel_width    20.0
set top_signal_layer M8
