# ===========================================================================
# clock_trunk.tcl : laypnr's layer range for the partition clock trunk
# ===========================================================================
set_net_routing -layers $::trunk_layers [get_nets $::trunk_nets]
