source [file join [file dirname [info script]] trunk_nets.tcl]

# TRUNK RELEASED
set nets [trunk_nets]
foreach net $nets {
  release_net $net
}
set_trunk_cells $nets PLACED
trunk_layer_report $nets
