set flow_dir [file dirname [info script]]
source [file join $flow_dir trunk_nets.tcl]

# TRUNK FIRST
# The trunk, split and taps are routed alone, before every other net, on M6 and M7 with their rule. The
# global router then keeps a net that has a detailed route and counts its wires as used tracks. Their cells
# are locked so that no legalization opens the wires.
set nets [trunk_nets]
route_trunk $nets
foreach net $nets {
  if {[upper_share $net] < 80.0} {
    puts [format "Trunk: %s %.1f%% on M6 and M7, routed again alone" [$net getName] [upper_share $net]]
    reroute_trunk_net $net $nets
  }
}
set_trunk_cells $nets LOCKED
if {[trunk_layer_report $nets] < 80.0} {
  utl::error FLW 986 "Trunk: less than 80% of a trunk net lies on M6 and M7."
}

source [file join $flow_dir global_route.tcl]
