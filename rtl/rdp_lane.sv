// Lane partition: burst capture, elastic buffer into the core clock and DMI decode.
module rdp_lane
  import rdp_pkg::*;
(
  input  logic                        lane_rclk,
  input  logic                        lane_rst_n,
  input  logic [63:0]                 phy_dq,
  input  logic [7:0]                  phy_dmi,
  input  logic                        phy_valid,
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic                        flush,
  input  logic                        pop,
  input  logic [1:0]                  pop_mode,
  output logic                        burst_avail,
  output logic                        burst_arrived,
  output logic                        lane_in_reset,
  output logic                        overflow,
  output logic                        out_valid,
  output logic [127:0]                out_data,
  output logic                        out_corrected,
  output logic                        out_uncorrectable,
  output logic [7:0]                  out_syndrome,
  input  logic                        scan_clk,
  input  logic                        scan_mode,
  input  logic                        scan_en,
  // Chains are stitched into the netlist after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [LANE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [LANE_SCAN_CHAINS-1:0] scan_out
);

  logic                    lane_clk;
  logic                    lane_rst_sync_n;
  logic                    burst_valid;
  logic [BURST_BITS-1:0]   burst_data;
  logic [DMI_BITS-1:0]     burst_dmi;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_gray;
  logic [EB_DEPTH-1:0]     read_select;
  logic                    overflow_toggle;
  logic                    write_running;
  logic [BURST_BITS-1:0]   read_entry_data;
  logic [DMI_BITS-1:0]     read_entry_dmi;
  logic                    read_valid;
  logic [BURST_BITS-1:0]   read_data;
  logic [DMI_BITS-1:0]     read_dmi;
  logic [1:0]              read_mode;

  // LANE CLOCK AND RESET
  rdp_clock_mux u_lane_clock_mux (
    .clk_functional(lane_rclk),
    .clk_scan(scan_clk),
    .scan_mode(scan_mode),
    .clk_out(lane_clk)
  );

  rdp_reset_sync u_lane_reset_sync (
    .clk(lane_clk),
    .rst_n(lane_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(lane_rst_sync_n)
  );

  // CAPTURE
  rdp_lane_capture u_capture (
    .clk(lane_clk),
    .rst_n(lane_rst_sync_n),
    .phy_dq(phy_dq),
    .phy_dmi(phy_dmi),
    .phy_valid(phy_valid),
    .burst_valid(burst_valid),
    .burst_data(burst_data),
    .burst_dmi(burst_dmi)
  );

  // ELASTIC BUFFER
  rdp_lane_buffer u_buffer (
    .write_clk(lane_clk),
    .write_rst_n(lane_rst_sync_n),
    .scan_en(scan_en),
    .burst_valid(burst_valid),
    .burst_data(burst_data),
    .burst_dmi(burst_dmi),
    .read_gray(read_gray),
    .read_select(read_select),
    .write_gray(write_gray),
    .overflow_toggle(overflow_toggle),
    .write_running(write_running),
    .read_entry_data(read_entry_data),
    .read_entry_dmi(read_entry_dmi)
  );

  // READ SIDE
  rdp_lane_read u_read (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .flush(flush),
    .pop(pop),
    .pop_mode(pop_mode),
    .write_gray(write_gray),
    .overflow_toggle(overflow_toggle),
    .lane_rst_sync_n(lane_rst_sync_n),
    // In scan mode the lane side is never reset, and shift data on the flop does not reach the reset pins.
    .pointer_rst_n(write_running | scan_mode),
    .read_entry_data(read_entry_data),
    .read_entry_dmi(read_entry_dmi),
    .read_gray(read_gray),
    .read_select(read_select),
    .burst_avail(burst_avail),
    .burst_arrived(burst_arrived),
    .lane_in_reset(lane_in_reset),
    .overflow(overflow),
    .read_valid(read_valid),
    .read_data(read_data),
    .read_dmi(read_dmi),
    .read_mode(read_mode)
  );

  // DMI DECODE
  rdp_dmi_decode u_decode (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .in_valid(read_valid),
    .in_data(read_data),
    .in_dmi(read_dmi),
    .in_mode(read_mode),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_corrected(out_corrected),
    .out_uncorrectable(out_uncorrectable),
    .out_syndrome(out_syndrome)
  );

  // SCAN
  assign scan_out = '0;

endmodule
