# FLAT TIMING, SHIFT MODE
# The whole hierarchy timed as one netlist: the top's constraints as they stand, and each partition's
# asynchronous crossings with the partition's own bounds under the instance's name.
source [file join [file dirname [info script]] rdp_top_shift.sdc]
source [file join [file dirname [info script]] rdp_flat_crossings.tcl]
foreach lane {0 1 2 3 4 5 6 7} {
  flat_crossings u_lane$lane shift scan_clk scan_clk
}

# LANE PORTS
source [file join [file dirname [info script]] rdp_shift_lane_ports.sdc]
