source /opt/signoff/sdc.tcl

# CLOCKS
# The top muxes scan_clk onto core_clk, so in shift every tree runs on the scan clock. The core tree's
# copy is named scan_core_clk, so that the ports of each tree count from the mean arrival of their own
# tree, which is about 200 ps earlier on the core side. The two clocks are timed together.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
create_clock -name scan_core_clk -period 5000 [get_ports core_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode: the lane clock mux selects scan_clk and every scan flop takes SI.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# SCAN PORTS
# Chains 0 and 1 hold lane registers and chain 2 core registers.
set lane_arrival [at_mean_arrival scan_clk]
set core_arrival [at_mean_arrival scan_core_clk]
set_input_delay {*}$lane_arrival -max 2000 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$lane_arrival -min 0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$lane_arrival -max 2000 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$lane_arrival -min 0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$core_arrival -max 2000 [get_ports {scan_in[2]}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_in[2]}]
set_output_delay {*}$core_arrival -max 2000 [get_ports {scan_out[2]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {scan_out[2]}]

# FUNCTIONAL PORTS
# Shift loads nothing from these ports, but they keep their functional budgets against their own tree,
# so that every path stays timed in this mode too.
set lane_inputs [get_ports {phy_dq[*] phy_dmi[*] phy_valid}]
set_input_delay {*}$lane_arrival -max 450 $lane_inputs
set_input_delay {*}$lane_arrival -min 0 $lane_inputs
set core_inputs [get_ports {pop pop_mode[*] flush core_rst_n}]
set_input_delay {*}$core_arrival -max 450 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs
set core_outputs [get_ports {burst_avail burst_arrived lane_in_reset overflow out_valid out_data[*]
                             out_corrected out_uncorrectable out_syndrome[*]}]
set_output_delay {*}$core_arrival -max 600 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# The lane reset stays asynchronous in shift, where it still clears the reset synchronizer whose
# output scan_mode holds inactive. It keeps its functional bound.
set_max_delay 750 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CROSSINGS
proc registers_named {clock pattern} {
  set found {}
  foreach register [all_registers -clock $clock] {
    if {[string match $pattern [get_full_name $register]]} {
      lappend found $register
    }
  }
  if {![llength $found]} {
    error "No register of $clock matches $pattern."
  }
  return $found
}

# The paths between the trees keep their functional bounds. In shift the synchronizers and the read
# register take their scan inputs, and a hold check against the other tree, 200 ps apart, would only
# add delay to the pointers.
set write_pointer_sync [registers_named scan_core_clk *u_write_sync.first_stage*]
set read_pointer_sync [registers_named scan_clk *u_read_sync.first_stage*]
set_max_delay 750 -ignore_clock_latency -from [get_clocks scan_clk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks scan_clk] -to $write_pointer_sync
set_max_delay 750 -ignore_clock_latency -from [get_clocks scan_core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks scan_core_clk] -to $read_pointer_sync

# The entries are read through the read mux, and the lane status enters its own synchronizers.
set lane_sources [concat [registers_named scan_clk *g_entry*stored*] [registers_named scan_clk *overflow_toggle*] \
  [registers_named scan_clk *u_lane_reset_sync.second_stage*] [registers_named scan_clk *write_running*]]
set_max_delay 750 -ignore_clock_latency -from $lane_sources -to [get_clocks scan_core_clk]
set_false_path -hold -from $lane_sources -to [get_clocks scan_core_clk]
