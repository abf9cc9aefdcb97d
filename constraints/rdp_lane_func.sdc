source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 938 [get_ports core_clk]
create_clock -name lane_rclk -period 938 [get_ports lane_rclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Functional mode: the lane clock mux selects lane_rclk and every scan flop takes D. The scan inputs
# are held low as well, since no scan flop selects them.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports {scan_in[*]}]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [all_outputs]

# LANE INTERFACE
# The PHY launches with the clock it sends, so these inputs are timed from the lane_rclk pin.
set phy_inputs [get_ports {phy_dq[*] phy_dmi[*] phy_valid}]
set_input_delay -clock lane_rclk -max 375 $phy_inputs
set_input_delay -clock lane_rclk -min 0 $phy_inputs

# The lane reset is asynchronous and reaches only the reset synchronizer. The bound keeps its
# assertion within a lane cycle, and hold is left out because release is synchronized inside.
set_max_delay 750 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# CORE INTERFACE
set core_arrival [at_mean_arrival core_clk]
set_input_delay {*}$core_arrival -max 450 [get_ports {pop pop_mode[*] flush}]
set_input_delay {*}$core_arrival -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports {pop pop_mode[*] flush core_rst_n}]
set_output_delay {*}$core_arrival -max 600 [get_ports {burst_avail burst_arrived lane_in_reset overflow}]
set_output_delay {*}$core_arrival -max 500 [get_ports {out_valid out_data[*] out_corrected out_uncorrectable out_syndrome[*]}]
set_output_delay {*}$core_arrival -min 0 [get_ports {burst_avail burst_arrived lane_in_reset overflow}]
set_output_delay {*}$core_arrival -min 0 [get_ports {out_valid out_data[*] out_corrected out_uncorrectable out_syndrome[*]}]

# CROSSINGS
# lane_rclk and core_clk are asynchronous. Every path between them starts at one of the registers
# below and gets a bound instead of a period. Hold is meaningless between asynchronous clocks.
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

# Each Gray pointer bit reaches the first flop of its synchronizer within 750 ps, which also bounds
# the spread between the bits of one pointer. The bound is set on the synchronizer's first stage,
# because synthesis merges some pointer bits with equal bits of other registers (the top bit with the
# binary count), and those launch under the other register's name.
set write_pointer_sync [registers_named core_clk *u_write_sync.first_stage*]
set read_pointer_sync [registers_named lane_rclk *u_read_sync.first_stage*]
set_max_delay 750 -ignore_clock_latency -from [get_clocks lane_rclk] -to $write_pointer_sync
set_false_path -hold -from [get_clocks lane_rclk] -to $write_pointer_sync
set_max_delay 750 -ignore_clock_latency -from [get_clocks core_clk] -to $read_pointer_sync
set_false_path -hold -from [get_clocks core_clk] -to $read_pointer_sync

# The read register loads the entry at the read pointer, which was written before the synchronized
# write pointer showed it. The read path from the entry flops gets the pointer's bound, so the data
# settles no later than the pointer that qualifies it.
set entries [registers_named lane_rclk *g_entry*stored*]
set_max_delay 750 -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]

# The overflow toggle and the synchronized lane reset each enter their own synchronizer in the core clock,
# and the write side's running flag resets the pointer reset synchronizer of the read side.
set lane_status [concat [registers_named lane_rclk *overflow_toggle*] [registers_named lane_rclk *u_lane_reset_sync.second_stage*] \
  [registers_named lane_rclk *write_running*]]
set_max_delay 750 -ignore_clock_latency -from $lane_status -to [get_clocks core_clk]
set_false_path -hold -from $lane_status -to [get_clocks core_clk]

# SCAN PORTS
# In functional mode each scan output shows the last flop of its chain, which may be on either clock.
# The bound keeps that wire short without tying the port to one clock.
set_max_delay 750 -to [get_ports {scan_out[*]}]
