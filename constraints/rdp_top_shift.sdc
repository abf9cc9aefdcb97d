# CLOCKS
# In shift every tree runs on scan_clk, which is defined on the functional clock ports too, because their
# muxes pass scan_clk instead. The partitions' views time their lane side against their lane_rclk pins,
# which the top feeds straight from its lane_rclk ports, so those ports carry the same waveform as a clock
# of their own. It reaches no register of the top, so the lane chains' scan ports count from the lane
# ports. Counted from scan_clk's mean arrival, 450 ps down the core trunk at FF, they asked for about 200 ps
# of hold delay on every lane chain output.
create_clock -name scan_clk -period 5000 [get_ports {scan_clk core_clk cfg_clk}]
create_clock -name scan_lane_clk -period 5000 [get_ports lane_rclk*]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every clock mux passes scan_clk and every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM has a typical view only, so it carries 10% where the library cells carry 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_64x256]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_64x256]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]
set lane_outside [at_mean_arrival scan_lane_clk]

# SCAN PORTS
# Chains 3N and 3N+1 run through the lane tree of partition N, the others through core trees.
set lane_chains {}
set core_chains {}
for {set chain 0} {$chain < 36} {incr chain} {
  if {$chain < 24 && $chain % 3 != 2} {
    lappend lane_chains $chain
  } else {
    lappend core_chains $chain
  }
}
set lane_scan_inputs [get_ports [lmap chain $lane_chains {format {scan_in[%d]} $chain}]]
set lane_scan_outputs [get_ports [lmap chain $lane_chains {format {scan_out[%d]} $chain}]]
set scan_inputs [get_ports [concat {scan_en scan_mode} [lmap chain $core_chains {format {scan_in[%d]} $chain}]]]
set scan_outputs [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$scan_outside -max 2000 $scan_inputs
set_input_delay {*}$scan_outside -min 0 $scan_inputs
set_output_delay {*}$scan_outside -max 2000 $scan_outputs
set_output_delay {*}$scan_outside -min 0 $scan_outputs
set_input_delay {*}$lane_outside -max 2000 $lane_scan_inputs
set_input_delay {*}$lane_outside -min 0 $lane_scan_inputs
set_output_delay {*}$lane_outside -max 2000 $lane_scan_outputs
set_output_delay {*}$lane_outside -min 0 $lane_scan_outputs

# FUNCTIONAL PORTS
# Shift loads nothing from these ports, but they keep their functional budgets against scan_clk, so that
# every path stays timed in this mode too.
set phy_inputs [get_ports {phy*_dq* phy*_dmi* phy*_valid}]
set_input_delay {*}$lane_outside -max 375 $phy_inputs
set_input_delay {*}$lane_outside -min 0 $phy_inputs
set host_inputs [get_ports {ri*_valid ri*_tag* ri*_fsp*}]
set_input_delay {*}$scan_outside -max 470 $host_inputs
set_input_delay {*}$scan_outside -min 0 $host_inputs
set return_ready [get_ports {rr*_ready}]
set_input_delay {*}$scan_outside -max 600 $return_ready
set_input_delay {*}$scan_outside -min 0 $return_ready
set host_outputs [get_ports {ri*_ready rr*_valid rr*_data* rr*_tag* rr*_beat* rr*_err}]
set_output_delay {*}$scan_outside -max 515 $host_outputs
set_output_delay {*}$scan_outside -min 0 $host_outputs
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set_input_delay {*}$scan_outside -max 845 $axi_inputs
set_input_delay {*}$scan_outside -min 0 $axi_inputs
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_output_delay {*}$scan_outside -max 845 $axi_outputs
set_output_delay {*}$scan_outside -min 0 $axi_outputs

# RESETS
# In shift, scan_mode holds every synchronized reset inactive, but the raw resets still clear their
# synchronizers, so they keep their functional bound.
set_input_delay -clock scan_clk 0 [get_ports {core_rst_n cfg_rst_n lane_rst_n}]
set reset_ports [get_ports {core_rst_n cfg_rst_n}]
set_max_delay 938 -ignore_clock_latency -from $reset_ports
# The synchronizers hold the release, so there is no hold requirement from the pins.
set_false_path -hold -from $reset_ports
# lane_rst_n runs straight from its port to the partitions, which synchronize it in each of their clocks.
# The exceptions count from the port, not to the partitions' pins, so that they also hold where the
# partitions are timed flat and their pins are no endpoints.
set_max_delay 938 -ignore_clock_latency -from [get_ports lane_rst_n]
# The partitions hold the release in their synchronizers, so there is no hold requirement on lane_rst_n.
set_false_path -hold -from [get_ports lane_rst_n]
