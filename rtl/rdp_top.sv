// Read data path top: eight lane partitions, four channels, the register block and the status counters.
module rdp_top
  import rdp_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,
  input  logic                    lane_rst_n,

  // PHY LANES
  input  logic                    lane_rclk0,
  input  logic                    lane_rclk1,
  input  logic                    lane_rclk2,
  input  logic                    lane_rclk3,
  input  logic                    lane_rclk4,
  input  logic                    lane_rclk5,
  input  logic                    lane_rclk6,
  input  logic                    lane_rclk7,
  input  logic [63:0]             phy0_dq,
  input  logic [7:0]              phy0_dmi,
  input  logic                    phy0_valid,
  input  logic [63:0]             phy1_dq,
  input  logic [7:0]              phy1_dmi,
  input  logic                    phy1_valid,
  input  logic [63:0]             phy2_dq,
  input  logic [7:0]              phy2_dmi,
  input  logic                    phy2_valid,
  input  logic [63:0]             phy3_dq,
  input  logic [7:0]              phy3_dmi,
  input  logic                    phy3_valid,
  input  logic [63:0]             phy4_dq,
  input  logic [7:0]              phy4_dmi,
  input  logic                    phy4_valid,
  input  logic [63:0]             phy5_dq,
  input  logic [7:0]              phy5_dmi,
  input  logic                    phy5_valid,
  input  logic [63:0]             phy6_dq,
  input  logic [7:0]              phy6_dmi,
  input  logic                    phy6_valid,
  input  logic [63:0]             phy7_dq,
  input  logic [7:0]              phy7_dmi,
  input  logic                    phy7_valid,

  // READ ISSUE
  input  logic                    ri0_valid,
  input  logic [7:0]              ri0_tag,
  input  logic [1:0]              ri0_fsp,
  output logic                    ri0_ready,
  input  logic                    ri1_valid,
  input  logic [7:0]              ri1_tag,
  input  logic [1:0]              ri1_fsp,
  output logic                    ri1_ready,
  input  logic                    ri2_valid,
  input  logic [7:0]              ri2_tag,
  input  logic [1:0]              ri2_fsp,
  output logic                    ri2_ready,
  input  logic                    ri3_valid,
  input  logic [7:0]              ri3_tag,
  input  logic [1:0]              ri3_fsp,
  output logic                    ri3_ready,

  // READ RETURN
  output logic                    rr0_valid,
  output logic [127:0]            rr0_data,
  output logic [7:0]              rr0_tag,
  output logic [1:0]              rr0_beat,
  output logic                    rr0_err,
  input  logic                    rr0_ready,
  output logic                    rr1_valid,
  output logic [127:0]            rr1_data,
  output logic [7:0]              rr1_tag,
  output logic [1:0]              rr1_beat,
  output logic                    rr1_err,
  input  logic                    rr1_ready,
  output logic                    rr2_valid,
  output logic [127:0]            rr2_data,
  output logic [7:0]              rr2_tag,
  output logic [1:0]              rr2_beat,
  output logic                    rr2_err,
  input  logic                    rr2_ready,
  output logic                    rr3_valid,
  output logic [127:0]            rr3_data,
  output logic [7:0]              rr3_tag,
  output logic [1:0]              rr3_beat,
  output logic                    rr3_err,
  input  logic                    rr3_ready,

  // REGISTER PORT
  input  logic                    axi_awvalid,
  output logic                    axi_awready,
  input  logic [11:0]             axi_awaddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              axi_awprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                    axi_wvalid,
  output logic                    axi_wready,
  input  logic [31:0]             axi_wdata,
  input  logic [3:0]              axi_wstrb,
  output logic                    axi_bvalid,
  input  logic                    axi_bready,
  output logic [1:0]              axi_bresp,
  input  logic                    axi_arvalid,
  output logic                    axi_arready,
  input  logic [11:0]             axi_araddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]              axi_arprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    axi_rvalid,
  input  logic                    axi_rready,
  output logic [31:0]             axi_rdata,
  output logic [1:0]              axi_rresp,

  // TEST
  input  logic                    scan_clk,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  // Chains 24 to 35 are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  logic                              core_clock;
  logic                              cfg_clock;
  logic                              core_reset_sync_n;
  // The synchronous core reset, one copy for each channel (its top logic and its two partitions) and one for
  // the top logic outside the channels
  logic                              core_reset_ch0_n;
  logic                              core_reset_ch1_n;
  logic                              core_reset_ch2_n;
  logic                              core_reset_ch3_n;
  logic                              core_reset_top_n;
  logic                              cfg_reset_n;

  logic [LANES-1:0]                  lane_burst_avail;
  logic [LANES-1:0]                  lane_burst_arrived;
  logic [LANES-1:0]                  lane_in_reset;
  logic [LANES-1:0]                  lane_overflow;
  logic [LANES-1:0]                  lane_out_valid;
  logic [LANES-1:0][BURST_BITS-1:0]  lane_out_data;
  logic [LANES-1:0]                  lane_out_corrected;
  logic [LANES-1:0]                  lane_out_uncorrectable;
  logic [LANES-1:0][7:0]             lane_out_syndrome;
  logic [LANES-1:0]                  lane_arrival_error;
  logic [LANES-1:0]                  lane_measured_valid;
  logic [LANES-1:0][5:0]             lane_measured_offset;
  logic                              any_lane_in_reset;

  logic [CHANNELS-1:0]               channel_pop;
  logic [CHANNELS-1:0][1:0]          channel_pop_mode;
  logic [CHANNELS-1:0]               channel_flush;
  logic [CHANNELS-1:0]               channel_active;
  logic [CHANNELS-1:0]               channel_draining;
  logic [CHANNELS-1:0]               channel_order_error;
  logic [CHANNELS-1:0]               channel_ready;

  logic [CHANNELS-1:0]               channel_enable;
  logic [CHANNELS-1:0]               check_enable;
  logic [SET_POINTS-1:0][6:0]        set_point_latency;
  logic [SET_POINTS-1:0]             set_point_odd;
  logic [SET_POINTS-1:0][1:0]        set_point_mode;
  logic [LANES-1:0][3:0]             lane_offset;

  logic [COUNTERS-1:0][15:0]         counts;
  logic [STICKY_BITS-1:0]            sticky;
  logic [LANES-1:0][5:0]             measured_offset;
  logic [LANES-1:0][7:0]             last_syndrome;
  logic [COUNTERS-1:0]               counter_clear;
  logic [STICKY_BITS-1:0]            sticky_clear;

  // CLOCK MUXES
  rdp_clock_mux u_core_clock_mux (
    .clk_functional(core_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(core_clock)
  );

  rdp_clock_mux u_cfg_clock_mux (
    .clk_functional(cfg_clk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(cfg_clock)
  );

  // RESETS
  rdp_reset_sync u_core_reset_sync (
    .clk(core_clock),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_reset_sync_n)
  );

  // The stage after the synchronizer has five copies, each fed from the synchronizer, so that every core
  // register still leaves reset in the same cycle while no one register drives the whole die: one for each
  // channel, which serves its top logic and its two partitions, and one for the status counters. Synthesis
  // would merge them as equivalent registers; the flow holds them apart.
  always_ff @(posedge core_clock) begin
    core_reset_ch0_n <= core_reset_sync_n;
    core_reset_ch1_n <= core_reset_sync_n;
    core_reset_ch2_n <= core_reset_sync_n;
    core_reset_ch3_n <= core_reset_sync_n;
    core_reset_top_n <= core_reset_sync_n;
  end

  rdp_reset_sync u_cfg_reset_sync (
    .clk(cfg_clock),
    .rst_n(cfg_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(cfg_reset_n)
  );

  // Registered once, because the partitions span the die and the channels
  // use it in their ready logic.
  always_ff @(posedge core_clock) begin
    any_lane_in_reset <= |lane_in_reset;
  end

  // LANE 0
  rdp_lane u_lane0 (
    .lane_rclk(lane_rclk0),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy0_dq),
    .phy_dmi(phy0_dmi),
    .phy_valid(phy0_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch0_n),
    .flush(channel_flush[0]),
    .pop(channel_pop[0]),
    .pop_mode(channel_pop_mode[0]),
    .burst_avail(lane_burst_avail[0]),
    .burst_arrived(lane_burst_arrived[0]),
    .lane_in_reset(lane_in_reset[0]),
    .overflow(lane_overflow[0]),
    .out_valid(lane_out_valid[0]),
    .out_data(lane_out_data[0]),
    .out_corrected(lane_out_corrected[0]),
    .out_uncorrectable(lane_out_uncorrectable[0]),
    .out_syndrome(lane_out_syndrome[0]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[2:0]),
    .scan_out(scan_out[2:0])
  );

  // LANE 1
  rdp_lane u_lane1 (
    .lane_rclk(lane_rclk1),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy1_dq),
    .phy_dmi(phy1_dmi),
    .phy_valid(phy1_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch0_n),
    .flush(channel_flush[0]),
    .pop(channel_pop[0]),
    .pop_mode(channel_pop_mode[0]),
    .burst_avail(lane_burst_avail[1]),
    .burst_arrived(lane_burst_arrived[1]),
    .lane_in_reset(lane_in_reset[1]),
    .overflow(lane_overflow[1]),
    .out_valid(lane_out_valid[1]),
    .out_data(lane_out_data[1]),
    .out_corrected(lane_out_corrected[1]),
    .out_uncorrectable(lane_out_uncorrectable[1]),
    .out_syndrome(lane_out_syndrome[1]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[5:3]),
    .scan_out(scan_out[5:3])
  );

  // LANE 2
  rdp_lane u_lane2 (
    .lane_rclk(lane_rclk2),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy2_dq),
    .phy_dmi(phy2_dmi),
    .phy_valid(phy2_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch1_n),
    .flush(channel_flush[1]),
    .pop(channel_pop[1]),
    .pop_mode(channel_pop_mode[1]),
    .burst_avail(lane_burst_avail[2]),
    .burst_arrived(lane_burst_arrived[2]),
    .lane_in_reset(lane_in_reset[2]),
    .overflow(lane_overflow[2]),
    .out_valid(lane_out_valid[2]),
    .out_data(lane_out_data[2]),
    .out_corrected(lane_out_corrected[2]),
    .out_uncorrectable(lane_out_uncorrectable[2]),
    .out_syndrome(lane_out_syndrome[2]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[8:6]),
    .scan_out(scan_out[8:6])
  );

  // LANE 3
  rdp_lane u_lane3 (
    .lane_rclk(lane_rclk3),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy3_dq),
    .phy_dmi(phy3_dmi),
    .phy_valid(phy3_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch1_n),
    .flush(channel_flush[1]),
    .pop(channel_pop[1]),
    .pop_mode(channel_pop_mode[1]),
    .burst_avail(lane_burst_avail[3]),
    .burst_arrived(lane_burst_arrived[3]),
    .lane_in_reset(lane_in_reset[3]),
    .overflow(lane_overflow[3]),
    .out_valid(lane_out_valid[3]),
    .out_data(lane_out_data[3]),
    .out_corrected(lane_out_corrected[3]),
    .out_uncorrectable(lane_out_uncorrectable[3]),
    .out_syndrome(lane_out_syndrome[3]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[11:9]),
    .scan_out(scan_out[11:9])
  );

  // LANE 4
  rdp_lane u_lane4 (
    .lane_rclk(lane_rclk4),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy4_dq),
    .phy_dmi(phy4_dmi),
    .phy_valid(phy4_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch2_n),
    .flush(channel_flush[2]),
    .pop(channel_pop[2]),
    .pop_mode(channel_pop_mode[2]),
    .burst_avail(lane_burst_avail[4]),
    .burst_arrived(lane_burst_arrived[4]),
    .lane_in_reset(lane_in_reset[4]),
    .overflow(lane_overflow[4]),
    .out_valid(lane_out_valid[4]),
    .out_data(lane_out_data[4]),
    .out_corrected(lane_out_corrected[4]),
    .out_uncorrectable(lane_out_uncorrectable[4]),
    .out_syndrome(lane_out_syndrome[4]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[14:12]),
    .scan_out(scan_out[14:12])
  );

  // LANE 5
  rdp_lane u_lane5 (
    .lane_rclk(lane_rclk5),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy5_dq),
    .phy_dmi(phy5_dmi),
    .phy_valid(phy5_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch2_n),
    .flush(channel_flush[2]),
    .pop(channel_pop[2]),
    .pop_mode(channel_pop_mode[2]),
    .burst_avail(lane_burst_avail[5]),
    .burst_arrived(lane_burst_arrived[5]),
    .lane_in_reset(lane_in_reset[5]),
    .overflow(lane_overflow[5]),
    .out_valid(lane_out_valid[5]),
    .out_data(lane_out_data[5]),
    .out_corrected(lane_out_corrected[5]),
    .out_uncorrectable(lane_out_uncorrectable[5]),
    .out_syndrome(lane_out_syndrome[5]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[17:15]),
    .scan_out(scan_out[17:15])
  );

  // LANE 6
  rdp_lane u_lane6 (
    .lane_rclk(lane_rclk6),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy6_dq),
    .phy_dmi(phy6_dmi),
    .phy_valid(phy6_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch3_n),
    .flush(channel_flush[3]),
    .pop(channel_pop[3]),
    .pop_mode(channel_pop_mode[3]),
    .burst_avail(lane_burst_avail[6]),
    .burst_arrived(lane_burst_arrived[6]),
    .lane_in_reset(lane_in_reset[6]),
    .overflow(lane_overflow[6]),
    .out_valid(lane_out_valid[6]),
    .out_data(lane_out_data[6]),
    .out_corrected(lane_out_corrected[6]),
    .out_uncorrectable(lane_out_uncorrectable[6]),
    .out_syndrome(lane_out_syndrome[6]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[20:18]),
    .scan_out(scan_out[20:18])
  );

  // LANE 7
  rdp_lane u_lane7 (
    .lane_rclk(lane_rclk7),
    .lane_rst_n(lane_rst_n),
    .phy_dq(phy7_dq),
    .phy_dmi(phy7_dmi),
    .phy_valid(phy7_valid),
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch3_n),
    .flush(channel_flush[3]),
    .pop(channel_pop[3]),
    .pop_mode(channel_pop_mode[3]),
    .burst_avail(lane_burst_avail[7]),
    .burst_arrived(lane_burst_arrived[7]),
    .lane_in_reset(lane_in_reset[7]),
    .overflow(lane_overflow[7]),
    .out_valid(lane_out_valid[7]),
    .out_data(lane_out_data[7]),
    .out_corrected(lane_out_corrected[7]),
    .out_uncorrectable(lane_out_uncorrectable[7]),
    .out_syndrome(lane_out_syndrome[7]),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:21]),
    .scan_out(scan_out[23:21])
  );

  // CHANNEL 0
  rdp_channel u_channel0 (
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch0_n),
    .scan_en(scan_en),
    .ri_valid(ri0_valid),
    .ri_tag(ri0_tag),
    .ri_fsp(ri0_fsp),
    .ri_ready(channel_ready[0]),
    .rr_valid(rr0_valid),
    .rr_data(rr0_data),
    .rr_tag(rr0_tag),
    .rr_beat(rr0_beat),
    .rr_err(rr0_err),
    .rr_ready(rr0_ready),
    .lane_burst_avail(lane_burst_avail[1:0]),
    .lane_burst_arrived(lane_burst_arrived[1:0]),
    .lane_overflow(lane_overflow[1:0]),
    .lane_out_valid(lane_out_valid[1:0]),
    .lane_out_data(lane_out_data[1:0]),
    .lane_out_uncorrectable(lane_out_uncorrectable[1:0]),
    .lane_pop(channel_pop[0]),
    .lane_pop_mode(channel_pop_mode[0]),
    .lane_flush(channel_flush[0]),
    .any_lane_in_reset(any_lane_in_reset),
    .channel_enable(channel_enable[0]),
    .check_enable(check_enable[0]),
    .set_point_latency(set_point_latency),
    .set_point_odd(set_point_odd),
    .set_point_mode(set_point_mode),
    .lane_offset(lane_offset[1:0]),
    .active(channel_active[0]),
    .draining(channel_draining[0]),
    .arrival_error(lane_arrival_error[1:0]),
    .order_error(channel_order_error[0]),
    .measured_valid(lane_measured_valid[1:0]),
    .measured_offset(lane_measured_offset[1:0])
  );

  assign ri0_ready = channel_ready[0];

  // CHANNEL 1
  rdp_channel u_channel1 (
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch1_n),
    .scan_en(scan_en),
    .ri_valid(ri1_valid),
    .ri_tag(ri1_tag),
    .ri_fsp(ri1_fsp),
    .ri_ready(channel_ready[1]),
    .rr_valid(rr1_valid),
    .rr_data(rr1_data),
    .rr_tag(rr1_tag),
    .rr_beat(rr1_beat),
    .rr_err(rr1_err),
    .rr_ready(rr1_ready),
    .lane_burst_avail(lane_burst_avail[3:2]),
    .lane_burst_arrived(lane_burst_arrived[3:2]),
    .lane_overflow(lane_overflow[3:2]),
    .lane_out_valid(lane_out_valid[3:2]),
    .lane_out_data(lane_out_data[3:2]),
    .lane_out_uncorrectable(lane_out_uncorrectable[3:2]),
    .lane_pop(channel_pop[1]),
    .lane_pop_mode(channel_pop_mode[1]),
    .lane_flush(channel_flush[1]),
    .any_lane_in_reset(any_lane_in_reset),
    .channel_enable(channel_enable[1]),
    .check_enable(check_enable[1]),
    .set_point_latency(set_point_latency),
    .set_point_odd(set_point_odd),
    .set_point_mode(set_point_mode),
    .lane_offset(lane_offset[3:2]),
    .active(channel_active[1]),
    .draining(channel_draining[1]),
    .arrival_error(lane_arrival_error[3:2]),
    .order_error(channel_order_error[1]),
    .measured_valid(lane_measured_valid[3:2]),
    .measured_offset(lane_measured_offset[3:2])
  );

  assign ri1_ready = channel_ready[1];

  // CHANNEL 2
  rdp_channel u_channel2 (
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch2_n),
    .scan_en(scan_en),
    .ri_valid(ri2_valid),
    .ri_tag(ri2_tag),
    .ri_fsp(ri2_fsp),
    .ri_ready(channel_ready[2]),
    .rr_valid(rr2_valid),
    .rr_data(rr2_data),
    .rr_tag(rr2_tag),
    .rr_beat(rr2_beat),
    .rr_err(rr2_err),
    .rr_ready(rr2_ready),
    .lane_burst_avail(lane_burst_avail[5:4]),
    .lane_burst_arrived(lane_burst_arrived[5:4]),
    .lane_overflow(lane_overflow[5:4]),
    .lane_out_valid(lane_out_valid[5:4]),
    .lane_out_data(lane_out_data[5:4]),
    .lane_out_uncorrectable(lane_out_uncorrectable[5:4]),
    .lane_pop(channel_pop[2]),
    .lane_pop_mode(channel_pop_mode[2]),
    .lane_flush(channel_flush[2]),
    .any_lane_in_reset(any_lane_in_reset),
    .channel_enable(channel_enable[2]),
    .check_enable(check_enable[2]),
    .set_point_latency(set_point_latency),
    .set_point_odd(set_point_odd),
    .set_point_mode(set_point_mode),
    .lane_offset(lane_offset[5:4]),
    .active(channel_active[2]),
    .draining(channel_draining[2]),
    .arrival_error(lane_arrival_error[5:4]),
    .order_error(channel_order_error[2]),
    .measured_valid(lane_measured_valid[5:4]),
    .measured_offset(lane_measured_offset[5:4])
  );

  assign ri2_ready = channel_ready[2];

  // CHANNEL 3
  rdp_channel u_channel3 (
    .core_clk(core_clock),
    .core_rst_n(core_reset_ch3_n),
    .scan_en(scan_en),
    .ri_valid(ri3_valid),
    .ri_tag(ri3_tag),
    .ri_fsp(ri3_fsp),
    .ri_ready(channel_ready[3]),
    .rr_valid(rr3_valid),
    .rr_data(rr3_data),
    .rr_tag(rr3_tag),
    .rr_beat(rr3_beat),
    .rr_err(rr3_err),
    .rr_ready(rr3_ready),
    .lane_burst_avail(lane_burst_avail[7:6]),
    .lane_burst_arrived(lane_burst_arrived[7:6]),
    .lane_overflow(lane_overflow[7:6]),
    .lane_out_valid(lane_out_valid[7:6]),
    .lane_out_data(lane_out_data[7:6]),
    .lane_out_uncorrectable(lane_out_uncorrectable[7:6]),
    .lane_pop(channel_pop[3]),
    .lane_pop_mode(channel_pop_mode[3]),
    .lane_flush(channel_flush[3]),
    .any_lane_in_reset(any_lane_in_reset),
    .channel_enable(channel_enable[3]),
    .check_enable(check_enable[3]),
    .set_point_latency(set_point_latency),
    .set_point_odd(set_point_odd),
    .set_point_mode(set_point_mode),
    .lane_offset(lane_offset[7:6]),
    .active(channel_active[3]),
    .draining(channel_draining[3]),
    .arrival_error(lane_arrival_error[7:6]),
    .order_error(channel_order_error[3]),
    .measured_valid(lane_measured_valid[7:6]),
    .measured_offset(lane_measured_offset[7:6])
  );

  assign ri3_ready = channel_ready[3];

  // REGISTER BLOCK
  rdp_regs u_regs (
    .clk(cfg_clock),
    .rst_n(cfg_reset_n),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .channel_enable(channel_enable),
    .check_enable(check_enable),
    .set_point_latency(set_point_latency),
    .set_point_odd(set_point_odd),
    .set_point_mode(set_point_mode),
    .lane_offset(lane_offset),
    .channel_active(channel_active),
    .channel_ready(channel_ready),
    .channel_draining(channel_draining),
    .lane_in_reset(any_lane_in_reset),
    .counts(counts),
    .sticky(sticky),
    .measured_offset(measured_offset),
    .last_syndrome(last_syndrome),
    .counter_clear(counter_clear),
    .sticky_clear(sticky_clear)
  );

  // STATUS COUNTERS
  rdp_status u_status (
    .clk(core_clock),
    .rst_n(core_reset_top_n),
    .lane_out_valid(lane_out_valid),
    .lane_out_corrected(lane_out_corrected),
    .lane_out_uncorrectable(lane_out_uncorrectable),
    .lane_out_syndrome(lane_out_syndrome),
    .lane_overflow(lane_overflow),
    .lane_arrival_error(lane_arrival_error),
    .lane_measured_valid(lane_measured_valid),
    .lane_measured_offset(lane_measured_offset),
    .channel_order_error(channel_order_error),
    .counter_clear(counter_clear),
    .sticky_clear(sticky_clear),
    .counts(counts),
    .sticky(sticky),
    .measured_offset(measured_offset),
    .last_syndrome(last_syndrome)
  );

  // SCAN
  assign scan_out[SCAN_CHAINS-1:LANES*LANE_SCAN_CHAINS] = '0;

endmodule
