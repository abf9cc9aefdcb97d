# CLOCKS
create_clock -name core_clk -period 938 [get_ports core_clk]
create_clock -name cfg_clk -period 1876 -waveform {0 938} [get_ports cfg_clk]
foreach lane {0 1 2 3 4 5 6 7} {
  create_clock -name lane_rclk$lane -period 938 [get_ports lane_rclk$lane]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: every clock mux passes its functional clock and the scan flops take their D input.
# The scan inputs and scan_clk are held low in functional use.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]
set_case_analysis 0 [get_ports scan_clk]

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

# PHY LANES
# The PHY launches each lane with the clock that it sends, so the inputs count from the lane_rclk pin.
foreach lane {0 1 2 3 4 5 6 7} {
  set lane_inputs [get_ports [list phy${lane}_dq* phy${lane}_dmi* phy${lane}_valid]]
  set_input_delay -clock lane_rclk$lane -max 375 $lane_inputs
  set_input_delay -clock lane_rclk$lane -min 0 $lane_inputs
}

# READ ISSUE AND READ RETURN
# The read-return ready arrives 600 ps after the mean core_clk arrival, and the other host inputs 470 ps
# (Kangra-RDP interface, Read-return port).
set host_inputs [get_ports {ri*_valid ri*_tag* ri*_fsp*}]
set return_ready [get_ports {rr*_ready}]
set host_outputs [get_ports {ri*_ready rr*_valid rr*_data* rr*_tag* rr*_beat* rr*_err}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 470 $host_inputs
set_input_delay {*}$core_outside -min 0 $host_inputs
set_input_delay {*}$core_outside -max 600 $return_ready
set_input_delay {*}$core_outside -min 0 $return_ready
set_output_delay {*}$core_outside -max 515 $host_outputs
set_output_delay {*}$core_outside -min 0 $host_outputs

# REGISTER PORT
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_awprot* axi_wvalid axi_wdata* axi_wstrb* axi_bready
  axi_arvalid axi_araddr* axi_arprot* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set cfg_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$cfg_outside -max 845 $axi_inputs
set_input_delay {*}$cfg_outside -min 0 $axi_inputs
set_output_delay {*}$cfg_outside -max 845 $axi_outputs
set_output_delay {*}$cfg_outside -min 0 $axi_outputs

# RESETS
# Resets are asserted asynchronously and released through synchronizers, so each gets a bound instead of a
# period: its own clock for core_rst_n and cfg_rst_n, and core_clk for lane_rst_n, which only passes through.
set_input_delay -clock core_clk 0 [get_ports {core_rst_n lane_rst_n}]
set_input_delay -clock cfg_clk 0 [get_ports cfg_rst_n]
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

# SCAN OUTPUTS
# In functional mode each scan output shows the last flop of its chain, in a partition or in the top, on
# whichever clock that flop runs. The output is given core_clk and a bound, which keeps the wire to the
# east edge short without tying the port to one clock. The bound leaves out the clock latency, because
# the chains end in every channel and a 600 ps tree would otherwise leave under 340 ps to cross the die.
set_output_delay -clock core_clk 0 [get_ports {scan_out[*]}]
set_max_delay 938 -ignore_clock_latency -to [get_ports {scan_out[*]}]
# Nothing samples the scan outputs in functional use, and a chain that ends on a lane clock would have
# its hold checked against an unrelated clock.
set_false_path -hold -to [get_ports {scan_out[*]}]
