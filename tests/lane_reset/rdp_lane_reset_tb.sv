`timescale 1ns/1ps

module rdp_lane_reset_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int CHANNELS = 4;
  localparam int QUIET_CYCLES = 127 + 4 + 12 + 6;
  localparam int LATENCY_GOAL = 14;
  localparam int NEVER = 1 << 30;
  localparam longint LAUNCH_PS = 100;   // handovers change this long after the lane edge
  localparam longint MARGIN_PS = 12;    // least distance of a lane edge from a core edge, and of a reset edge from both

  // Burst kinds
  localparam int SENT = 0;
  localparam int CUT = 1;               // first handover sampled before the lane reset, second during it
  localparam int LOST = 2;              // never sent

  // Outcomes of a half
  localparam int OWN = 0;               // its data with rrC_err 0
  localparam int DROPPED = 1;           // rrC_err 1 and zero data
  localparam int EITHER = 2;            // popped near a lane reset, so one of the two

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LANE_STICKY = 12'h00c;
  localparam logic [11:0] CHANNEL_STICKY = 12'h010;
  localparam logic [11:0] SET_POINT = 12'h020;
  localparam logic [11:0] LANE_OFFSET = 12'h040;
  localparam logic [11:0] LANE_STATUS = 12'h060;

  localparam logic [1:0] OKAY = 2'b00;

  // TYPES
  // Burst fields are indexed by 2 * half + side, where side 0 is lane 2c.
  typedef struct {
    int         edge_number;    // core edge at which the read is taken
    int         fsp;
    int         lateness [4];   // counting cycle minus due cycle
    int         kind [4];
  } request_t;

  typedef struct {
    int         serial;
    logic [7:0] tag;
    int         odd;
    int         due;
  } half_t;

  typedef struct {
    longint       sample_ps;    // lane edge that samples the second handover
    logic [127:0] dq;
    logic [15:0]  dmi;
  } handover_t;

  typedef struct {
    logic [127:0] data;
    int           count;        // counting cycle
  } arrival_t;

  // CLOCKS AND RESETS
  // Lane clocks run at the core clock's frequency, each at a phase that a run may change while the lane is idle.
  function automatic longint read_period();
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    return longint'(period_ns * 1000.0);
  endfunction

  longint period_ps = read_period();
  longint half_ps = period_ps / 2;
  int     core_cycle = 0;
  logic   core_clk = 1'b0;
  logic   cfg_clk = 1'b0;
  logic   core_rst_n = 1'b0;
  logic   cfg_rst_n = 1'b0;
  logic   lane_rst_n = 1'b0;

  initial begin
    #((period_ps - half_ps) * 1ps);
    forever begin
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(half_ps * 1ps);
      core_clk = 1'b0;
      #((period_ps - half_ps) * 1ps);
    end
  end

  function automatic longint now_ps();
    return longint'($realtime / 1ps);
  endfunction

  // Core edge number n rises at n * period - half
  function automatic longint edge_time(input int edge_number);
    return longint'(edge_number) * period_ps - half_ps;
  endfunction

  // Last core edge at or before a time
  function automatic int cycle_at(input longint at_ps);
    return int'((at_ps + half_ps) / period_ps);
  endfunction

  // DUT PORTS
  logic         lane_rclk [LANES];
  logic [63:0]  phy_dq [LANES];
  logic [7:0]   phy_dmi [LANES];
  logic         phy_valid [LANES];

  logic         ri_valid [CHANNELS];
  logic [7:0]   ri_tag [CHANNELS];
  logic [1:0]   ri_fsp [CHANNELS];
  logic         ri_ready [CHANNELS];
  logic         rr_valid [CHANNELS];
  logic [127:0] rr_data [CHANNELS];
  logic [7:0]   rr_tag [CHANNELS];
  logic [1:0]   rr_beat [CHANNELS];
  logic         rr_err [CHANNELS];
  logic         rr_ready [CHANNELS];

  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic [2:0]  axi_awprot;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic [2:0]  axi_arprot;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  logic [35:0] scan_out;

  // DESIGN
  rdp_top dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .lane_rst_n  (lane_rst_n),
    .lane_rclk0  (lane_rclk[0]),
    .lane_rclk1  (lane_rclk[1]),
    .lane_rclk2  (lane_rclk[2]),
    .lane_rclk3  (lane_rclk[3]),
    .lane_rclk4  (lane_rclk[4]),
    .lane_rclk5  (lane_rclk[5]),
    .lane_rclk6  (lane_rclk[6]),
    .lane_rclk7  (lane_rclk[7]),
    .phy0_dq     (phy_dq[0]),
    .phy0_dmi    (phy_dmi[0]),
    .phy0_valid  (phy_valid[0]),
    .phy1_dq     (phy_dq[1]),
    .phy1_dmi    (phy_dmi[1]),
    .phy1_valid  (phy_valid[1]),
    .phy2_dq     (phy_dq[2]),
    .phy2_dmi    (phy_dmi[2]),
    .phy2_valid  (phy_valid[2]),
    .phy3_dq     (phy_dq[3]),
    .phy3_dmi    (phy_dmi[3]),
    .phy3_valid  (phy_valid[3]),
    .phy4_dq     (phy_dq[4]),
    .phy4_dmi    (phy_dmi[4]),
    .phy4_valid  (phy_valid[4]),
    .phy5_dq     (phy_dq[5]),
    .phy5_dmi    (phy_dmi[5]),
    .phy5_valid  (phy_valid[5]),
    .phy6_dq     (phy_dq[6]),
    .phy6_dmi    (phy_dmi[6]),
    .phy6_valid  (phy_valid[6]),
    .phy7_dq     (phy_dq[7]),
    .phy7_dmi    (phy_dmi[7]),
    .phy7_valid  (phy_valid[7]),
    .ri0_valid   (ri_valid[0]),
    .ri0_tag     (ri_tag[0]),
    .ri0_fsp     (ri_fsp[0]),
    .ri0_ready   (ri_ready[0]),
    .ri1_valid   (ri_valid[1]),
    .ri1_tag     (ri_tag[1]),
    .ri1_fsp     (ri_fsp[1]),
    .ri1_ready   (ri_ready[1]),
    .ri2_valid   (ri_valid[2]),
    .ri2_tag     (ri_tag[2]),
    .ri2_fsp     (ri_fsp[2]),
    .ri2_ready   (ri_ready[2]),
    .ri3_valid   (ri_valid[3]),
    .ri3_tag     (ri_tag[3]),
    .ri3_fsp     (ri_fsp[3]),
    .ri3_ready   (ri_ready[3]),
    .rr0_valid   (rr_valid[0]),
    .rr0_data    (rr_data[0]),
    .rr0_tag     (rr_tag[0]),
    .rr0_beat    (rr_beat[0]),
    .rr0_err     (rr_err[0]),
    .rr0_ready   (rr_ready[0]),
    .rr1_valid   (rr_valid[1]),
    .rr1_data    (rr_data[1]),
    .rr1_tag     (rr_tag[1]),
    .rr1_beat    (rr_beat[1]),
    .rr1_err     (rr_err[1]),
    .rr1_ready   (rr_ready[1]),
    .rr2_valid   (rr_valid[2]),
    .rr2_data    (rr_data[2]),
    .rr2_tag     (rr_tag[2]),
    .rr2_beat    (rr_beat[2]),
    .rr2_err     (rr_err[2]),
    .rr2_ready   (rr_ready[2]),
    .rr3_valid   (rr_valid[3]),
    .rr3_data    (rr_data[3]),
    .rr3_tag     (rr_tag[3]),
    .rr3_beat    (rr_beat[3]),
    .rr3_err     (rr_err[3]),
    .rr3_ready   (rr_ready[3]),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (36'd0),
    .scan_out    (scan_out)
  );

  // REGISTER PORT
  rdp_axi_master u_axi (
    .cfg_clk     (cfg_clk),
    .core_cycle  (core_cycle),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arprot  (axi_arprot),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // BENCH STATE
  string        test_name = "handover_reset";
  int           seed = 1;
  logic         trace = 1'b0;
  logic         keep_going = 1'b0;
  int           errors = 0;
  int           serial = 0;
  logic         monitor_on = 1'b0;

  request_t     plan [CHANNELS][$];
  half_t        expected [CHANNELS][$];
  arrival_t     arrivals [LANES][$];      // bursts that complete, in counting order since the last idle point
  int           halves_done [CHANNELS];   // halves returned since the last idle point
  logic         drained [CHANNELS];       // a half came back without data, so every later one must too
  int           taken [CHANNELS];
  int           head_outcome [CHANNELS];
  logic [255:0] head_data [CHANNELS];
  int           head_stamp [CHANNELS];
  int           reset_cycle = NEVER;      // cycle in which the planned lane reset is asserted
  int           quiet_from [CHANNELS];
  int           quiet_until [CHANNELS];

  int           latency [4];               // set-point mirror
  int           odd_offset [4];

  // Figures
  int           channel_errors [CHANNELS];
  int           returned_own [CHANNELS];
  int           returned_dropped [CHANNELS];
  int           either_data [CHANNELS];
  int           either_dropped [CHANNELS];
  int           total_own = 0;
  int           total_dropped = 0;
  int           max_latency = -1;
  int           latency_samples = 0;

  // REPORTING
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 40) begin
      $display("ERROR cycle %0d: %s", core_cycle, text);
    end
  endfunction

  function automatic void fail_channel(input int channel, input string text);
    channel_errors[channel] = channel_errors[channel] + 1;
    fail($sformatf("channel %0d: %s", channel, text));
  endfunction

  task automatic finish_run();
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() > 0) begin
        fail($sformatf("channel %0d ends with %0d halves not returned", c, expected[c].size()));
      end
    end
    errors = errors + u_axi.errors;
    $display("halves returned with data %0d, without data %0d, near a reset with data %0d, without %0d", total_own,
             total_dropped, either_data[0] + either_data[1] + either_data[2] + either_data[3],
             either_dropped[0] + either_dropped[1] + either_dropped[2] + either_dropped[3]);
    $display("worst latency %0d cycles over %0d halves", max_latency, latency_samples);
    $display("cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // A failing run stops about 100 cycles after its first error, unless +keep_going asks for all of them.
  int cycles_since_error = 0;
  int watchdog_cycles = 12000;

  always @(negedge core_clk) begin
    if (errors > 0) begin
      cycles_since_error = cycles_since_error + 1;
    end
    if (!keep_going && (errors > 60 || cycles_since_error > 100)) begin
      finish_run();
    end
    if (core_cycle > watchdog_cycles) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // RANDOM NUMBERS AND LANE DATA
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [127:0] lane_data(input int read_serial, input int odd, input int lane_index);
    logic [63:0] key;
    key = {32'(read_serial), 16'(seed), 8'(odd), 8'(lane_index)};
    return {mix(key ^ 64'h5555), mix(key ^ 64'haaaa_0000)};
  endfunction

  function automatic logic [255:0] transfer_pair(input logic [127:0] low, input logic [127:0] high);
    logic [255:0] words;
    for (int t = 0; t < 2; t++) begin
      for (int k = 0; k < 8; k++) begin
        words[128*t + 16*k +: 8] = low[8*(8*t + k) +: 8];
        words[128*t + 16*k + 8 +: 8] = high[8*(8*t + k) +: 8];
      end
    end
    return words;
  endfunction

  // LANE CLOCKS AND HANDOVERS
  // Each lane clock rises at its phase plus whole periods. A new phase applies from the first edge at least one period
  // after the last, so changing it stretches one period, which the PHY may do while the lane is idle.
  typedef longint lane_times_t [LANES];

  function automatic longint grid_phase(input int index, input int steps);
    return (longint'(2 * index + 1) * period_ps) / longint'(2 * steps);
  endfunction

  // Lanes start at spread phases. The reset runs set new ones for every round.
  function automatic lane_times_t first_phases();
    lane_times_t phase;
    for (int l = 0; l < LANES; l++) begin
      phase[l] = (longint'(2 * ((5 * l + 3) % 16) + 1) * read_period()) / 32;
    end
    return phase;
  endfunction

  lane_times_t  lane_phase = first_phases();
  lane_times_t  lane_last_edge = '{default: -10000};
  handover_t    lane_queue [LANES][$];
  logic         lane_first_given [LANES] = '{default: 1'b0};
  logic [63:0]  lane_noise [LANES] = '{default: 64'h3c3c};

  function automatic longint next_lane_edge(input int lane_index, input longint after_ps);
    longint periods;
    if (after_ps <= lane_phase[lane_index]) begin
      return lane_phase[lane_index];
    end
    periods = (after_ps - lane_phase[lane_index] + period_ps - 1) / period_ps;
    return lane_phase[lane_index] + periods * period_ps;
  endfunction

  function automatic longint distance_to_core_edge(input longint at_ps);
    longint d;
    d = (at_ps + half_ps) % period_ps;
    return d < period_ps - d ? d : period_ps - d;
  endfunction

  function automatic longint distance_to_lane_edge(input int lane_index, input longint at_ps);
    longint d;
    d = (at_ps - lane_phase[lane_index]) % period_ps;
    if (d < 0) begin
      d = d + period_ps;
    end
    return d < period_ps - d ? d : period_ps - d;
  endfunction

  // A burst counts in cycle K when its entry write, one lane edge after the edge that samples its second handover, is
  // followed by core edges K - 2 and K - 1 (the two synchronizer flops) and K (burst_arrived). The second handover is
  // therefore sampled in the core period that starts at edge K - 4. Every run reads LANE_STATUS to confirm it.
  function automatic longint sample_time(input int lane_index, input int count);
    longint from_ps;
    longint at_ps;
    from_ps = edge_time(count - 4);
    at_ps = next_lane_edge(lane_index, from_ps);
    if (at_ps - from_ps < MARGIN_PS || edge_time(count - 3) - at_ps < MARGIN_PS) begin
      fail($sformatf("lane %0d phase %0d ps lies on a core edge", lane_index, lane_phase[lane_index]));
    end
    return at_ps;
  endfunction

  function automatic void set_lane_phase(input int lane_index, input longint phase);
    if (lane_queue[lane_index].size() > 0 || lane_first_given[lane_index]) begin
      fail($sformatf("lane %0d phase changed with bursts queued", lane_index));
    end
    lane_phase[lane_index] = phase;
  endfunction

  function automatic void queue_burst(input int lane_index, input longint sample_ps, input logic [127:0] dq,
                                      input logic [15:0] dmi);
    int position;
    position = lane_queue[lane_index].size();
    while (position > 0 && lane_queue[lane_index][position-1].sample_ps > sample_ps) begin
      position = position - 1;
    end
    if ((position > 0 && sample_ps - lane_queue[lane_index][position-1].sample_ps < 2 * period_ps)
        || (position < lane_queue[lane_index].size()
            && lane_queue[lane_index][position].sample_ps - sample_ps < 2 * period_ps)) begin
      fail($sformatf("bench placed two bursts of lane %0d less than two lane cycles apart", lane_index));
    end
    lane_queue[lane_index].insert(position, '{sample_ps: sample_ps, dq: dq, dmi: dmi});
  endfunction

  // The handover for the coming edge is set up just after each edge.
  function automatic void present(input int lane_index, input longint coming_ps);
    handover_t b;
    lane_noise[lane_index] = mix(lane_noise[lane_index]);
    phy_dq[lane_index] = lane_noise[lane_index];
    phy_dmi[lane_index] = lane_noise[lane_index][7:0];
    phy_valid[lane_index] = 1'b0;
    if (lane_queue[lane_index].size() == 0) begin
      return;
    end
    b = lane_queue[lane_index][0];
    if (b.sample_ps == coming_ps && lane_first_given[lane_index]) begin
      phy_dq[lane_index] = b.dq[127:64];
      phy_dmi[lane_index] = b.dmi[15:8];
      phy_valid[lane_index] = 1'b1;
      lane_first_given[lane_index] = 1'b0;
      void'(lane_queue[lane_index].pop_front());
    end else if (b.sample_ps == coming_ps + period_ps && !lane_first_given[lane_index]) begin
      phy_dq[lane_index] = b.dq[63:0];
      phy_dmi[lane_index] = b.dmi[7:0];
      phy_valid[lane_index] = 1'b1;
      lane_first_given[lane_index] = 1'b1;
    end else if (b.sample_ps < coming_ps + period_ps) begin
      fail($sformatf("lane %0d burst for %0d ps was queued too late", lane_index, b.sample_ps));
      lane_first_given[lane_index] = 1'b0;
      void'(lane_queue[lane_index].pop_front());
    end
  endfunction

  for (genvar l = 0; l < LANES; l++) begin : lane
    initial begin
      longint next_ps;
      lane_rclk[l] = 1'b0;
      phy_dq[l] = '0;
      phy_dmi[l] = '0;
      phy_valid[l] = 1'b0;
      forever begin
        next_ps = next_lane_edge(l, lane_last_edge[l] + period_ps);
        #((next_ps - now_ps()) * 1ps);
        lane_rclk[l] = 1'b1;
        lane_last_edge[l] = next_ps;
        #(LAUNCH_PS * 1ps);
        present(l, next_lane_edge(l, next_ps + period_ps));
        #((half_ps - LAUNCH_PS) * 1ps);
        lane_rclk[l] = 1'b0;
      end
    end
  end

  // LANE RESET
  task automatic lane_reset_pulse(input longint at_ps, input longint length_ps);
    #((at_ps - now_ps()) * 1ps);
    lane_rst_n = 1'b0;
    #(length_ps * 1ps);
    lane_rst_n = 1'b1;
  endtask

  // Plans a lane reset of whole cycles and the quiet period that follows it.
  task automatic plan_lane_reset(input longint at_ps, input int cycles);
    int release_cycle;
    if (at_ps <= now_ps()) begin
      fail("bench planned a lane reset in the past");
    end
    reset_cycle = cycle_at(at_ps);
    release_cycle = cycle_at(at_ps + longint'(cycles) * period_ps);
    for (int c = 0; c < CHANNELS; c++) begin
      quiet_from[c] = reset_cycle + 5;
      quiet_until[c] = release_cycle + QUIET_CYCLES - 1;
    end
    if (trace) begin
      $display("TRACE lane reset at %0d ps (cycle %0d) for %0d cycles", at_ps, reset_cycle, cycles);
    end
    fork
      lane_reset_pulse(at_ps, longint'(cycles) * period_ps);
    join_none
  endtask

  // Nudges a planned reset time by step_ps until it is clear of every core edge and lane edge.
  function automatic longint clear_reset_time(input longint wanted_ps, input longint step_ps);
    longint at_ps;
    logic   clear;
    at_ps = wanted_ps;
    for (int attempt = 0; attempt < 200; attempt++) begin
      clear = distance_to_core_edge(at_ps) >= MARGIN_PS;
      for (int l = 0; l < LANES; l++) begin
        if (distance_to_lane_edge(l, at_ps) < MARGIN_PS) begin
          clear = 1'b0;
        end
      end
      if (clear) begin
        return at_ps;
      end
      at_ps = at_ps + step_ps;
    end
    fail("no lane reset time clear of the clock edges");
    return at_ps;
  endfunction

  // REGISTER ACCESS
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, 4'hf, 0, 0, response);
    if (response !== OKAY) begin
      fail($sformatf("write to 0x%03x answered %0d", address, response));
    end
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== OKAY) begin
      fail($sformatf("read of 0x%03x answered %0d", address, response));
    end
  endtask

  task automatic check_reg(input logic [11:0] address, input logic [31:0] expect_value, input logic [31:0] mask,
                           input string what);
    logic [31:0] data;
    read_reg(address, data);
    if ((data & mask) !== (expect_value & mask)) begin
      fail($sformatf("register 0x%03x %s reads 0x%08x, expected 0x%08x (mask 0x%08x)", address, what, data, expect_value,
                     mask));
    end
  endtask

  function automatic logic [5:0] held_offset(input int lateness);
    if (lateness > 31) begin
      return 6'd31;
    end else if (lateness < -32) begin
      return 6'h20;
    end
    return 6'(lateness);
  endfunction

  task automatic check_lane_status(input int lane_index, input int lateness, input string what);
    logic [31:0] data;
    read_reg(LANE_STATUS + 12'(4 * lane_index), data);
    if (data[5:0] !== held_offset(lateness)) begin
      fail($sformatf("LANE_STATUS%0d reads offset %0d (0x%02x) after %s, expected %0d", lane_index,
                     $signed(data[5:0]), data[5:0], what, $signed(held_offset(lateness))));
    end else if (trace) begin
      $display("TRACE LANE_STATUS%0d reads %0d after %s", lane_index, $signed(data[5:0]), what);
    end
  endtask

  task automatic set_point(input int index, input int cycles, input int odd, input int mode);
    latency[index] = cycles;
    odd_offset[index] = odd;
    write_reg(SET_POINT + 12'(4 * index), {18'h0, 2'(mode), 3'h0, odd == 4, 1'b0, 7'(cycles)});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic enable(input logic [3:0] check);
    logic [31:0] data;
    int tries;
    write_reg(CTRL, {20'h0, check, 4'h0, 4'hf});
    tries = 0;
    do begin
      read_reg(STATUS, data);
      tries = tries + 1;
    end while (data[3:0] != 4'hf && tries < 60);
    if (data[3:0] != 4'hf) begin
      fail($sformatf("channels active 0x%0x, never all four", data[3:0]));
    end
  endtask

  // WAITING
  function automatic logic channel_idle(input int channel);
    return plan[channel].size() == 0 && expected[channel].size() == 0 && lane_queue[2*channel].size() == 0
           && lane_queue[2*channel+1].size() == 0;
  endfunction

  task automatic wait_idle(input int limit);
    int   waited;
    logic busy;
    waited = 0;
    do begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        busy = busy | !channel_idle(c);
      end
      waited = waited + 1;
    end while (busy && waited < limit);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!channel_idle(c)) begin
        fail_channel(c, $sformatf("not idle after %0d cycles: %0d reads to issue, %0d halves expected, ri_ready %0d", limit,
                                  plan[c].size(), expected[c].size(), ri_ready[c]));
      end
    end
  endtask

  // Also waits out the quiet period, so that the next lane reset cannot replace its bounds before they are checked.
  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (!(ri_ready[0] && ri_ready[1] && ri_ready[2] && ri_ready[3]) && waited < limit) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!ri_ready[c]) begin
        fail_channel(c, $sformatf("riC_ready still 0 after %0d cycles", limit));
      end
      while (core_cycle <= quiet_until[c]) begin
        @(negedge core_clk);
      end
    end
  endtask

  // Every lane is empty, so the next half of a channel takes the next burst of each of its lanes.
  function automatic void idle_point();
    for (int l = 0; l < LANES; l++) begin
      arrivals[l].delete();
    end
    for (int c = 0; c < CHANNELS; c++) begin
      halves_done[c] = 0;
      drained[c] = 1'b0;
      taken[c] = 0;
    end
    reset_cycle = NEVER;
  endfunction

  // ACCEPTANCE
  function automatic void add_arrival(input int lane_index, input logic [127:0] data, input int count);
    int position;
    position = arrivals[lane_index].size();
    while (position > 0 && arrivals[lane_index][position-1].count > count) begin
      position = position - 1;
    end
    if ((position > 0 && count - arrivals[lane_index][position-1].count < 2)
        || (position < arrivals[lane_index].size() && arrivals[lane_index][position].count - count < 2)) begin
      fail($sformatf("bench counts two bursts of lane %0d less than two cycles apart", lane_index));
    end
    arrivals[lane_index].insert(position, '{data: data, count: count});
  endfunction

  // Every burst that completes joins its lane's arrivals in counting order. In training the check does not tie a burst to its own
  // half, so a half takes the next burst of each lane in counting order, and a lost burst moves the lane's later bursts
  // up one half. With the check on and no burst lost this is the half's own burst.
  function automatic void accept_read(input int channel, input int accept, input request_t r);
    half_t        h;
    int           due [2];
    int           lane_index;
    int           count;
    int           index;
    logic [127:0] raw;
    logic [15:0]  dmi;

    serial = serial + 1;
    due[0] = accept + latency[r.fsp];
    due[1] = due[0] + odd_offset[r.fsp];
    h.serial = serial;
    h.tag = 8'(37 * serial + 11 * channel);
    if (trace) begin
      $display("TRACE %0d accept channel %0d read %0d tag 0x%02x due %0d %0d", accept, channel, serial, h.tag, due[0],
               due[1]);
    end

    for (int half = 0; half < 2; half++) begin
      for (int side = 0; side < 2; side++) begin
        index = 2 * half + side;
        lane_index = 2 * channel + side;
        count = due[half] + r.lateness[index];
        raw = lane_data(serial, half, lane_index);
        dmi = 16'(mix(64'(serial) ^ 64'(index)));
        if (r.kind[index] != LOST) begin
          queue_burst(lane_index, sample_time(lane_index, count), raw, dmi);
        end
        if (r.kind[index] == SENT) begin
          add_arrival(lane_index, raw, count);
        end
        if (trace) begin
          $display("TRACE channel %0d read %0d half %0d lane %0d kind %0d, counted in cycle %0d", channel, serial, half,
                   lane_index, r.kind[index], count);
        end
      end
      h.odd = half;
      h.due = due[half];
      index = expected[channel].size();
      while (index > 0 && expected[channel][index-1].due > h.due) begin
        index = index - 1;
      end
      expected[channel].insert(index, h);
    end
  endfunction

  // RETURN CHECK
  // A half with a burst of each lane returns its data, unless it was counted so close to the lane reset that the pop may
  // have come after the channel saw the reset. A half that misses a burst, or follows a half returned without data, has
  // none to return.
  function automatic void classify_head(input int channel);
    int           index;
    int           last;
    arrival_t     low;
    arrival_t     high;
    index = halves_done[channel];
    head_outcome[channel] = DROPPED;
    head_data[channel] = '0;
    head_stamp[channel] = NEVER;
    if (drained[channel] || index >= arrivals[2*channel].size() || index >= arrivals[2*channel+1].size()) begin
      return;
    end
    low = arrivals[2*channel][index];
    high = arrivals[2*channel+1][index];
    last = low.count > high.count ? low.count : high.count;
    head_data[channel] = transfer_pair(low.data, high.data);
    head_stamp[channel] = last - 4;
    head_outcome[channel] = last + 4 <= reset_cycle ? OWN : EITHER;
  endfunction

  function automatic void check_transfer(input int channel);
    half_t        h;
    int           t;
    logic [127:0] own;
    logic         with_data;
    int           delay;
    h = expected[channel][0];
    t = taken[channel];
    if (t == 0) begin
      classify_head(channel);
    end
    own = head_data[channel][128*t +: 128];
    if (rr_tag[channel] !== h.tag || rr_beat[channel] !== 2'(2 * h.odd + t)) begin
      fail_channel(channel, $sformatf("returned tag 0x%02x beat %0d, expected tag 0x%02x beat %0d (read %0d)",
                                      rr_tag[channel], rr_beat[channel], h.tag, 2 * h.odd + t, h.serial));
    end

    // OUTCOME
    with_data = rr_err[channel] === 1'b0 && rr_data[channel] === own;
    if (head_outcome[channel] == EITHER && t == 0) begin
      if (with_data) begin
        either_data[channel] = either_data[channel] + 1;
        head_outcome[channel] = OWN;
      end else if (rr_err[channel] === 1'b1 && rr_data[channel] === '0) begin
        either_dropped[channel] = either_dropped[channel] + 1;
        head_outcome[channel] = DROPPED;
      end
    end
    if (head_outcome[channel] == OWN && !with_data) begin
      fail_channel(channel, $sformatf("read %0d half %0d due %0d beat %0d: err %0d data %h, expected its data %h",
                                      h.serial, h.odd, h.due, rr_beat[channel], rr_err[channel], rr_data[channel], own));
    end else if (head_outcome[channel] == DROPPED && (rr_err[channel] !== 1'b1 || rr_data[channel] !== '0)) begin
      fail_channel(channel, $sformatf("read %0d half %0d due %0d beat %0d: err %0d data %h, expected err 1 and zero data",
                                      h.serial, h.odd, h.due, rr_beat[channel], rr_err[channel], rr_data[channel]));
    end else if (head_outcome[channel] == EITHER) begin
      fail_channel(channel, $sformatf("read %0d half %0d due %0d beat %0d: err %0d data %h, expected its data %h or err 1 and zero data",
                                      h.serial, h.odd, h.due, rr_beat[channel], rr_err[channel], rr_data[channel], own));
    end

    // LATENCY
    if (t == 0 && head_outcome[channel] == OWN) begin
      delay = core_cycle - head_stamp[channel];
      latency_samples = latency_samples + 1;
      if (delay > max_latency) begin
        max_latency = delay;
      end
      if (delay > LATENCY_GOAL) begin
        fail_channel(channel, $sformatf("read %0d half %0d shown %0d cycles after its last handover", h.serial, h.odd,
                                        delay));
      end
    end
    if (trace) begin
      $display("TRACE %0d return channel %0d tag 0x%02x beat %0d err %0d", core_cycle + 1, channel, rr_tag[channel],
               rr_beat[channel], rr_err[channel]);
    end

    // HALF DONE
    taken[channel] = t + 1;
    if (taken[channel] == 2) begin
      if (head_outcome[channel] == OWN) begin
        returned_own[channel] = returned_own[channel] + 1;
        total_own = total_own + 1;
      end else begin
        returned_dropped[channel] = returned_dropped[channel] + 1;
        total_dropped = total_dropped + 1;
        drained[channel] = 1'b1;
      end
      taken[channel] = 0;
      halves_done[channel] = halves_done[channel] + 1;
      void'(expected[channel].pop_front());
    end
  endfunction

  // CYCLE PROCESS
  // The host and the return port are driven and sampled at the falling edge of core_clk. rrC_ready stays at 1, so a
  // transfer seen here is taken at the next rising edge. A read is offered only for the edge that its plan names.
  always @(negedge core_clk) begin
    request_t r;
    for (int c = 0; c < CHANNELS; c++) begin

      // QUIET PERIOD
      if (core_cycle >= quiet_from[c] && core_cycle <= quiet_until[c] && ri_ready[c]) begin
        fail_channel(c, $sformatf("riC_ready is 1 in the quiet period after a lane reset (%0d to %0d)", quiet_from[c],
                                  quiet_until[c]));
      end

      // READ ISSUE
      ri_valid[c] = 1'b0;
      ri_tag[c] = 8'(mix(64'(core_cycle) ^ 64'(c)));
      ri_fsp[c] = 2'(core_cycle);
      if (plan[c].size() > 0 && plan[c][0].edge_number <= core_cycle + 1) begin
        r = plan[c].pop_front();
        if (r.edge_number < core_cycle + 1) begin
          fail_channel(c, $sformatf("bench missed the edge %0d planned for a read", r.edge_number));
        end else if (!ri_ready[c]) begin
          fail_channel(c, $sformatf("riC_ready is 0 at edge %0d planned for a read", r.edge_number));
        end else begin
          ri_valid[c] = 1'b1;
          ri_tag[c] = 8'(37 * (serial + 1) + 11 * c);
          ri_fsp[c] = 2'(r.fsp);
          accept_read(c, core_cycle + 1, r);
        end
      end

      // READ RETURN
      if (monitor_on && rr_valid[c] === 1'b1) begin
        if (expected[c].size() == 0) begin
          fail_channel(c, $sformatf("offered tag 0x%02x beat %0d with no read outstanding", rr_tag[c], rr_beat[c]));
        end else begin
          check_transfer(c);
        end
      end
    end
  end

  // PLANS
  function automatic request_t read_at(input int edge_number, input int fsp, input int lateness_low,
                                       input int lateness_high);
    request_t r;
    r.edge_number = edge_number;
    r.fsp = fsp;
    for (int index = 0; index < 4; index++) begin
      r.lateness[index] = index % 2 == 0 ? lateness_low : lateness_high;
      r.kind[index] = SENT;
    end
    return r;
  endfunction

  // Reads in pairs two cycles apart, pairs eight cycles apart, which is full rate with an odd offset of 4.
  function automatic void paired_reads(input int channel, input int first, input int count, input int fsp,
                                       input int lateness_low, input int lateness_high);
    for (int i = 0; i < count; i++) begin
      plan[channel].push_back(read_at(first + 8 * (i / 2) + 2 * (i % 2), fsp, lateness_low, lateness_high));
    end
  endfunction

  // Reads four cycles apart, which is full rate with an odd offset of 2.
  function automatic void spaced_reads(input int channel, input int first, input int count, input int fsp,
                                       input int lateness_low, input int lateness_high);
    for (int i = 0; i < count; i++) begin
      plan[channel].push_back(read_at(first + 4 * i, fsp, lateness_low, lateness_high));
    end
  endfunction

  // COMMON STEPS
  task automatic power_up();
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    lane_rst_n = 1'b0;
    wait_cycles(8);
    #0.2;
    lane_rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    wait_cycles(2);
    #0.3;
    core_rst_n = 1'b1;
    wait_cycles(12);
    monitor_on = 1'b1;
  endtask

  // Only resets may have disturbed the traffic: no overflow, no order error, every channel active and not draining.
  task automatic check_status(input logic arrival_free);
    check_reg(LANE_STICKY, 32'h0, arrival_free ? 32'hffff_ffff : 32'hffff_00ff, "lane sticky");
    check_reg(CHANNEL_STICKY, 32'h0, '1, "channel sticky");
    check_reg(STATUS, 32'h0000_000f, 32'h0000_1f0f, "status");
  endtask

  function automatic void report_round(input string what, input int round, input int channel, input int low_lane,
                                       input int high_lane, input int errors_before);
    $display("%s round %0d channel %0d: lane %0d at %0d ps, lane %0d at %0d ps, %0d halves with data, %0d without, %0d errors",
             what, round, channel, low_lane, lane_phase[low_lane], high_lane, lane_phase[high_lane], returned_own[channel],
             returned_dropped[channel], channel_errors[channel] - errors_before);
  endfunction

  // RESET BETWEEN THE HANDOVERS OF A BURST
  // Channels 0 and 1 have the late lane on the high byte, channels 2 and 3 on the low byte. The late lane has OFFSET 12
  // and counts in the second cycle of its window, the other has OFFSET 0 and counts at the due cycle. Full-rate reads
  // first leave an older burst in every buffer entry, and 40 cycles after the last one a single read is taken at the edge
  // that puts the late lane's burst of the cut half across the lane reset, which lasts three cycles. odd_cut cuts the odd
  // half's burst instead, so the even half has both bursts in just before the reset.
  localparam int HANDOVER_PHASES = 32;

  // Reset placement
  localparam int SPREAD = 0;            // at a point between two lane edges that moves with the round
  localparam int AFTER_EDGE = 1;        // 14 to 23 ps after a core edge
  localparam int BEFORE_EDGE = 2;       // 14 to 23 ps before a core edge

  function automatic string placement_name(input int placement);
    if (placement == SPREAD) begin
      return "between lane edges";
    end else if (placement == AFTER_EDGE) begin
      return "after a core edge";
    end
    return "before a core edge";
  endfunction

  function automatic int late_lane(input int channel);
    return channel < 2 ? 2 * channel + 1 : 2 * channel;
  endfunction

  task automatic handover_round(input int round, input logic odd_cut, input int phases, input int placement);
    int     late;
    int     early;
    int     phase_index;
    int     base;
    longint reset_ps;
    longint cut_ps;
    int     count;
    int     even_due;
    int     accept;
    int     reads;
    int     first;
    int     edge_gap;
    int     errors_before [CHANNELS];
    request_t r;

    // LANE PHASES
    // Each lane order steps through all phases over phases / 2 rounds. Spread rounds set the four late lanes a quarter
    // of a cycle apart, the others on two neighbouring phases, so that a reset near a core edge falls on the same side
    // of it for every channel.
    for (int c = 0; c < CHANNELS; c++) begin
      late = late_lane(c);
      early = late ^ 1;
      if (placement == SPREAD) begin
        phase_index = (HANDOVER_PHASES / phases) * round + HANDOVER_PHASES / 4 * ((c % 2) * 2 + c / 2);
      end else begin
        phase_index = (HANDOVER_PHASES / phases) * (2 * round + c % 2);
      end
      phase_index = (phase_index + (odd_cut ? 1 : 0)) % HANDOVER_PHASES;
      set_lane_phase(late, grid_phase(phase_index, HANDOVER_PHASES));
      set_lane_phase(early, grid_phase((phase_index + 13 + 6 * c) % HANDOVER_PHASES, HANDOVER_PHASES));
      errors_before[c] = channel_errors[c];
      returned_own[c] = 0;
      returned_dropped[c] = 0;
    end

    // RESET TIME
    // Just after a core edge, a late lane whose next edge comes before the following core edge moves its write pointer
    // before any core flop has sampled the reset. Just before a core edge, the reset is sampled first. Spread rounds
    // place the reset between two edges of channel 0's late lane, and so at other points for the other channels.
    base = core_cycle + 130;
    edge_gap = 14 + 3 * (round % 4);
    case (placement)
      SPREAD: begin
        reset_ps = next_lane_edge(late_lane(0), edge_time(base)) + grid_phase((5 * round + 2) % 16, 16);
        reset_ps = clear_reset_time(reset_ps, 7);
      end
      AFTER_EDGE: reset_ps = clear_reset_time(edge_time(base) + longint'(edge_gap), 7);
      default: reset_ps = clear_reset_time(edge_time(base + 1) - longint'(edge_gap), -7);
    endcase

    // READS
    for (int c = 0; c < CHANNELS; c++) begin
      late = late_lane(c);
      cut_ps = next_lane_edge(late, reset_ps);
      count = cycle_at(cut_ps) + 4;
      even_due = count - 13 - (odd_cut ? 4 : 0);
      accept = even_due - 20;
      reads = 6 + (round + c) % 6;
      first = accept - 40 - 8 * ((reads - 1) / 2) - 2 * ((reads - 1) % 2);
      if (first <= core_cycle + 2) begin
        fail("bench planned a read in the past");
      end
      paired_reads(c, first, reads, 0, late % 2 == 0 ? 13 : 0, late % 2 == 0 ? 0 : 13);
      r = read_at(accept, 0, late % 2 == 0 ? 13 : 0, late % 2 == 0 ? 0 : 13);
      r.kind[late % 2] = odd_cut ? SENT : CUT;
      r.kind[2 + late % 2] = odd_cut ? CUT : LOST;
      plan[c].push_back(r);
      if (sample_time(late, odd_cut ? even_due + 4 + 13 : even_due + 13) != cut_ps) begin
        fail_channel(c, "bench placed the cut burst on the wrong lane edge");
      end
    end
    plan_lane_reset(reset_ps, 3);

    // RETURN AND QUIET PERIOD
    wait_idle(600);
    wait_cycles(10);
    for (int c = 0; c < CHANNELS; c++) begin
      late = late_lane(c);
      check_lane_status(late, 13, "a burst counted in the second cycle of its window");
      check_lane_status(late ^ 1, 0, "a burst counted at its due cycle");
    end
    wait_ready(QUIET_CYCLES + 60);
    for (int c = 0; c < CHANNELS; c++) begin
      report_round({odd_cut ? "odd" : "even", " cut, reset ", placement_name(placement), ","}, round, c, late_lane(c),
                   late_lane(c) ^ 1, errors_before[c]);
    end
    idle_point();
  endtask

  // Full-rate reads without a reset, which every channel must return with their data. With paired reads the late lane of
  // each channel counts at the start of its window.
  task automatic clean_traffic(input int fsp, input logic paired, input int lateness_low, input int lateness_high);
    for (int c = 0; c < CHANNELS; c++) begin
      returned_own[c] = 0;
      if (paired) begin
        paired_reads(c, core_cycle + 4, 16, fsp, late_lane(c) % 2 == 0 ? 12 : 0, late_lane(c) % 2 == 0 ? 0 : 12);
      end else begin
        spaced_reads(c, core_cycle + 4, 16, fsp, lateness_low, lateness_high);
      end
    end
    wait_idle(400);
    for (int c = 0; c < CHANNELS; c++) begin
      if (returned_own[c] != 32) begin
        fail_channel(c, $sformatf("returned %0d of 32 halves with data at the end of the run", returned_own[c]));
      end
    end
    idle_point();
  endtask

  task automatic run_handover_reset(input logic odd_cut, input int phases, input int placement_first,
                                    input int placement_last);
    set_point(0, 20, 4, 0);
    for (int c = 0; c < CHANNELS; c++) begin
      write_reg(LANE_OFFSET + 12'(4 * late_lane(c)), 32'd12);
      write_reg(LANE_OFFSET + 12'(4 * (late_lane(c) ^ 1)), 32'd0);
    end
    enable(4'hf);
    wait_ready(QUIET_CYCLES);
    idle_point();
    for (int placement = placement_first; placement <= placement_last; placement++) begin
      for (int round = 0; round < phases / 2; round++) begin
        handover_round(round, odd_cut, phases, placement);
      end
    end
    clean_traffic(0, 1'b1, 0, 0);
    check_status(1'b0);
  endtask

  // LOST BURST IN TRAINING
  // Three reads four cycles apart. One lane never sends its burst of the second read's even half, so its later bursts move
  // up one half and the last half waits for a burst of that lane. The lane reset comes 200 cycles after that half's due
  // cycle, 2 to 8 cycles long.
  localparam int LOST_ROUNDS = 7;
  localparam int LOST_PHASES = 28;

  task automatic lost_round(input int round);
    int     lost;
    int     kept;
    int     accept;
    int     lateness_lost;
    int     lateness_kept;
    int     extra;
    longint reset_ps;
    int     errors_before [CHANNELS];
    request_t r;

    accept = core_cycle + 40;
    for (int c = 0; c < CHANNELS; c++) begin
      lost = 2 * c + (round + c) % 2;
      kept = lost ^ 1;
      set_lane_phase(lost, grid_phase(4 * round + c, LOST_PHASES));
      set_lane_phase(kept, grid_phase((4 * round + c + 9 + 5 * c) % LOST_PHASES, LOST_PHASES));
      errors_before[c] = channel_errors[c];
      returned_own[c] = 0;
      returned_dropped[c] = 0;
      lateness_lost = (round + c) % 5;
      lateness_kept = (2 * round + c) % 7;

      // A few reads first, so the lost lane's pointer stands at a different entry in every round.
      extra = (round + c) % 4;
      spaced_reads(c, accept - 36, extra, 0, lost % 2 == 0 ? lateness_lost : lateness_kept,
                   lost % 2 == 0 ? lateness_kept : lateness_lost);
      for (int i = 0; i < 3; i++) begin
        r = read_at(accept + 4 * i, 0, lost % 2 == 0 ? lateness_lost : lateness_kept,
                    lost % 2 == 0 ? lateness_kept : lateness_lost);
        if (i == 1) begin
          r.kind[lost % 2] = LOST;
        end
        plan[c].push_back(r);
      end
    end
    // The reset falls 15 to 105 ps after a core edge, so that at almost every lane phase the losing lane's next edge,
    // which moves its write pointer, comes before the core edge that first samples the reset.
    reset_ps = clear_reset_time(edge_time(accept + 8 + 20 + 2 + 200) + 15 + 15 * ((3 * round) % 7), 7);
    plan_lane_reset(reset_ps, 2 + round);

    // The losing lane's last burst went to the half before its own, two cycles earlier.
    wait_idle(500);
    for (int c = 0; c < CHANNELS; c++) begin
      lost = 2 * c + (round + c) % 2;
      check_lane_status(lost, 2 + (round + c) % 5, "its last burst went to the half before its own");
      check_lane_status(lost ^ 1, (2 * round + c) % 7, "bursts counted after their due cycles");
    end
    wait_ready(QUIET_CYCLES + 60);
    for (int c = 0; c < CHANNELS; c++) begin
      lost = 2 * c + (round + c) % 2;
      report_round($sformatf("lost burst, reset of %0d cycles,", 2 + round), round, c, lost, lost ^ 1, errors_before[c]);
    end
    idle_point();
  endtask

  task automatic run_lost_burst_reset();
    set_point(0, 20, 2, 0);
    enable(4'h0);
    wait_ready(QUIET_CYCLES);
    idle_point();
    for (int round = 0; round < LOST_ROUNDS; round++) begin
      lost_round(round);
    end
    clean_traffic(0, 1'b0, 2, 5);
    check_status(1'b1);
  endtask

  // LATE BURSTS IN TRAINING
  // One read at a time per channel. The late lane's even-half burst counts lateness cycles after its due cycle and its
  // odd-half burst 40 cycles later still, so LANE_STATUS can be read between them. The other lane counts a few cycles
  // after each due cycle.
  localparam int LATE_CASES = 5;
  localparam int LATE_GAP = 40;
  localparam int LATENESS [CHANNELS][LATE_CASES] = '{
    '{5, 256, 412, 520, 40},
    '{31, 300, 511, 200, 32},
    '{100, 257, 600, 40, 63},
    '{255, 380, 700, 64, 12}
  };

  task automatic late_cases(input int channel);
    int       late;
    int       other;
    int       lateness;
    int       other_lateness;
    int       fsp;
    int       accept;
    int       even_count;
    int       odd_count;
    int       started;
    request_t r;
    for (int i = 0; i < LATE_CASES; i++) begin
      late = 2 * channel + (i + channel) % 2;
      other = late ^ 1;
      lateness = LATENESS[channel][i];
      other_lateness = (i + 2 * channel) % 5;
      fsp = (i + channel) % 4;
      accept = core_cycle + 4;
      r = read_at(accept, fsp, late % 2 == 0 ? lateness : other_lateness, late % 2 == 0 ? other_lateness : lateness);
      r.lateness[2 + late % 2] = lateness + LATE_GAP;
      plan[channel].push_back(r);
      even_count = accept + latency[fsp] + lateness;
      odd_count = accept + latency[fsp] + odd_offset[fsp] + lateness + LATE_GAP;

      // Each read of LANE_STATUS must take effect after the burst's offset is reported and before the next burst counts.
      wait (core_cycle >= even_count + 4);
      @(negedge core_clk);
      started = core_cycle;
      check_lane_status(late, lateness, $sformatf("a burst %0d cycles late", lateness));
      if (core_cycle > odd_count + 2) begin
        fail_channel(channel, $sformatf("LANE_STATUS%0d read from cycle %0d came after the next burst", late, started));
      end
      wait (core_cycle >= odd_count + 4);
      @(negedge core_clk);
      check_lane_status(late, lateness + LATE_GAP, $sformatf("a burst %0d cycles late", lateness + LATE_GAP));
      check_lane_status(other, other_lateness, $sformatf("a burst %0d cycles late", other_lateness));
      while (expected[channel].size() > 0 || plan[channel].size() > 0) begin
        @(negedge core_clk);
      end
      $display("late burst channel %0d lane %0d: %0d and %0d cycles late, latency %0d", channel, late, lateness,
               lateness + LATE_GAP, latency[fsp]);
    end
  endtask

  task automatic run_late_status();
    set_point(0, 8, 2, 0);
    set_point(1, 19, 4, 0);
    set_point(2, 33, 2, 0);
    set_point(3, 40, 4, 0);
    enable(4'h0);
    wait_ready(QUIET_CYCLES);
    idle_point();
    fork
      late_cases(0);
      late_cases(1);
      late_cases(2);
      late_cases(3);
    join
    clean_traffic(0, 1'b0, 1, 4);
    check_status(1'b1);
  endtask

  // MANY HALVES BEHIND A FULL WINDOW
  // Twelve reads at full rate with both lanes hundreds of cycles late. The window holds 16 halves, so the last eight join it
  // only when the first pops begin, long after their due cycles.
  localparam int WINDOW_READS = 12;
  localparam int WINDOW_LATENESS [CHANNELS] = '{300, 420, 200, 600};
  localparam int WINDOW_SPREAD [CHANNELS] = '{0, 3, 6, 8};     // the high lane is this much later still

  task automatic run_late_window();
    int accept;
    set_point(0, 8, 2, 0);
    set_point(1, 19, 4, 0);
    set_point(2, 33, 2, 0);
    set_point(3, 40, 4, 0);
    enable(4'h0);
    wait_ready(QUIET_CYCLES);
    idle_point();
    accept = core_cycle + 4;
    for (int c = 0; c < CHANNELS; c++) begin
      spaced_reads(c, accept, WINDOW_READS, 2 * (c % 2), WINDOW_LATENESS[c], WINDOW_LATENESS[c] + WINDOW_SPREAD[c]);
    end
    wait_idle(800);
    for (int c = 0; c < CHANNELS; c++) begin
      if (returned_own[c] != 2 * WINDOW_READS) begin
        fail_channel(c, $sformatf("returned %0d of %0d halves with data", returned_own[c], 2 * WINDOW_READS));
      end
      check_lane_status(2 * c, WINDOW_LATENESS[c], "a stream of late bursts");
      check_lane_status(2 * c + 1, WINDOW_LATENESS[c] + WINDOW_SPREAD[c], "a stream of late bursts");
      $display("late window channel %0d: %0d reads, lanes %0d and %0d cycles late", c, WINDOW_READS, WINDOW_LATENESS[c],
               WINDOW_LATENESS[c] + WINDOW_SPREAD[c]);
    end
    clean_traffic(0, 1'b0, 1, 4);
    check_status(1'b1);
  endtask

  // RUN SETUP
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "handover_reset";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    keep_going = $test$plusargs("keep_going");
    for (int c = 0; c < CHANNELS; c++) begin
      ri_valid[c] = 1'b0;
      ri_tag[c] = '0;
      ri_fsp[c] = '0;
      rr_ready[c] = 1'b1;
      channel_errors[c] = 0;
      returned_own[c] = 0;
      returned_dropped[c] = 0;
      either_data[c] = 0;
      either_dropped[c] = 0;
      quiet_from[c] = NEVER;
      quiet_until[c] = -1;
    end
    for (int s = 0; s < 4; s++) begin
      latency[s] = 0;
      odd_offset[s] = 2;
    end
    idle_point();
    case (test_name)
      "handover_reset": watchdog_cycles = 12000;
      "handover_reset_odd": watchdog_cycles = 3800;
      "lost_burst_reset": watchdog_cycles = 4200;
      "late_status": watchdog_cycles = 3000;
      "late_window": watchdog_cycles = 2000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    power_up();
    if (test_name == "handover_reset") begin
      run_handover_reset(1'b0, HANDOVER_PHASES, AFTER_EDGE, BEFORE_EDGE);
    end else if (test_name == "handover_reset_odd") begin
      run_handover_reset(1'b1, HANDOVER_PHASES / 2, SPREAD, SPREAD);
    end else if (test_name == "lost_burst_reset") begin
      run_lost_burst_reset();
    end else if (test_name == "late_status") begin
      run_late_status();
    end else begin
      run_late_window();
    end
    finish_run();
  end

endmodule
