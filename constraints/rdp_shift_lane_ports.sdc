# LANE PORTS IN SHIFT
# The top counts the PHY inputs and the lane chains' scan ports in shift from scan_lane_clk, the clock on
# its lane ports, since the partitions' functional views time their lane registers from their lane_rclk
# pins. Timed flat, or on the partitions' shift views, those registers run on scan_clk through each
# partition's clock mux, so these ports count from scan_clk's mean arrival with the top's budgets, as the
# partition's own shift SDC counts them from its scan clock.
set flat_scan_arrival [at_mean_arrival scan_clk]
set flat_phy_inputs [get_ports {phy*_dq* phy*_dmi* phy*_valid}]
set_input_delay {*}$flat_scan_arrival -max 375 $flat_phy_inputs
set_input_delay {*}$flat_scan_arrival -min 0 $flat_phy_inputs
set_input_delay {*}$flat_scan_arrival -max 2000 $lane_scan_inputs
set_input_delay {*}$flat_scan_arrival -min 0 $lane_scan_inputs
set_output_delay {*}$flat_scan_arrival -max 2000 $lane_scan_outputs
set_output_delay {*}$flat_scan_arrival -min 0 $lane_scan_outputs
