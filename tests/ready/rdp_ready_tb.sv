`timescale 1ns/1ps

module rdp_ready_tb;

  // CONSTANTS
  localparam int LANES = 8;
  localparam int CHANNELS = 4;
  localparam int QUEUE_READS = 16;
  localparam int BUFFER_READS = 64;
  localparam int LATENCY_GOAL = 14;
  localparam int LAUNCH_BASE = -2;      // first handover starts this many cycles before the due cycle plus the lane skew
  localparam int NEVER = 1 << 30;
  localparam int WATCHDOG_CYCLES = 9000;
  localparam int QUIET_CYCLES = 127 + 4 + 12 + 6;
  localparam int SEGMENT_READS = 24;

  localparam int POSITIONS = 4;
  localparam int BEFORE = 0;            // ready already low when beat 0 or 2 is first offered
  localparam int FIRST = 1;             // ready falls in the first cycle beat 0 or 2 is offered
  localparam int BETWEEN = 2;           // ready falls once beat 0 or 2 is taken
  localparam int AFTER = 3;             // ready falls once beat 1 or 3 is taken
  localparam int DROP_LENGTHS = 5;
  localparam int DROP_CYCLES [DROP_LENGTHS] = '{1, 2, 3, 5, 8};
  localparam int PASSES = 2;

  // Ready patterns
  localparam int HIGH = 0;
  localparam int LOW = 1;
  localparam int RANDOM = 2;
  localparam int BURSTY = 3;
  localparam int TOGGLE = 4;
  localparam int FIRST_DROP = 5;
  localparam int PLACED = 6;
  localparam int HOLD_FIRST = 7;
  localparam int HOLD_SECOND = 8;
  localparam int WRAP = 9;

  localparam int WRAP_STEPS = BUFFER_READS / 2;
  localparam int WRAP_HOLD = 6;         // cycles the host is held at a full buffer before ready rises

  localparam logic [11:0] CTRL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] LANE_STICKY = 12'h00c;
  localparam logic [11:0] CHANNEL_STICKY = 12'h010;
  localparam logic [11:0] SET_POINT = 12'h020;
  localparam logic [11:0] LANE_OFFSET = 12'h040;
  localparam logic [11:0] LANE_STATUS = 12'h060;
  localparam logic [11:0] UNCORRECTABLE_COUNT = 12'h0a0;

  localparam logic [1:0] OKAY = 2'b00;

  // TYPES
  // Burst fields are indexed by 2 * half + lane of the channel.
  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] fsp;
    logic [7:0] gap;      // idle cycles before the read is offered
    logic [3:0] spoil;    // check bits 4 to 7 inverted, which makes the burst uncorrectable
  } request_t;

  typedef struct {
    int           serial;
    int           index;      // acceptance order within the channel, which is the order of the slots
    int           id;
    logic [7:0]   tag;
    int           odd;
    int           due;
    logic [255:0] data;
    logic         uncorrectable;
    int           taken;
    int           uncorrectable_lanes;
  } half_t;

  typedef struct {
    int           launch;
    logic [127:0] dq;
    logic [15:0]  dmi;
    int           id;
  } burst_t;

  // CLOCKS AND RESETS
  real  period_ns = 0.938;
  int   core_cycle = 0;
  logic core_clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic lane_rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.938;
    end
    forever begin
      #(period_ns / 2.0);
      core_cycle = core_cycle + 1;
      core_clk = 1'b1;
      cfg_clk = !cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // DUT PORTS
  logic         lane_rclk [LANES];
  logic [63:0]  phy_dq [LANES];
  logic [7:0]   phy_dmi [LANES];
  logic         phy_valid [LANES];
  logic         phy_last [LANES];
  int           phy_id [LANES];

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
  string        test_name = "random_ready";
  int           seed = 1;
  logic [63:0]  random_state = 64'h0;
  int           errors = 0;
  int           serial = 0;
  logic         trace = 1'b0;
  logic [7:0]   h_column [128];

  int           burst_stamp [int];
  burst_t       schedule [LANES][$];
  int           lane_skew [LANES];
  int           lane_arrival [LANES];     // expected arrival - due at the current skew

  request_t     requests [CHANNELS][$];
  logic         offering [CHANNELS];
  logic         accepted_last [CHANNELS];
  request_t     offer [CHANNELS];
  int           gap_left [CHANNELS];
  logic         have_previous [CHANNELS];
  int           previous_even [CHANNELS];
  int           previous_odd [CHANNELS];
  int           dues [CHANNELS][$];
  int           even_dues [CHANNELS][$];
  int           outstanding [CHANNELS];
  int           reads_left [int];
  int           accepted_reads [CHANNELS];
  int           last_accept [CHANNELS];
  int           last_completion [CHANNELS];  // edge of the last beat-3 handshake
  int           full_completion [CHANNELS];  // edge of the beat-3 handshake that left the buffer with one free slot
  int           refill_gap [CHANNELS];       // smallest edges from that handshake to the next acceptance

  half_t        expected [CHANNELS][$];
  logic         monitor_reset = 1'b1;   // outputs are not judged before the reset has acted
  logic         shown [CHANNELS];
  logic [138:0] shown_word [CHANNELS];
  logic         second_due [CHANNELS];
  logic         valid_before [CHANNELS];
  logic         ready_clean [CHANNELS];
  logic [139:0] sampled_word [CHANNELS];
  logic         sampled_issue_ready [CHANNELS];
  logic         sampled = 1'b0;
  int           transfers [CHANNELS];
  int           first_transfer [CHANNELS];
  int           last_transfer [CHANNELS];
  int           max_latency = -1;
  int           latency_samples = 0;
  int           ready_low_from [CHANNELS];
  int           ready_low_until [CHANNELS];

  // Ready pattern of each channel
  int           ready_mode [CHANNELS];
  int           ready_percent [CHANNELS];
  int           run_left [CHANNELS];
  logic         run_level [CHANNELS];
  int           run_longest [CHANNELS];
  int           drop_percent [CHANNELS];
  int           drop_longest [CHANNELS];
  logic         drop_on_rise [CHANNELS];
  int           low_left [CHANNELS];
  logic         shuffle [CHANNELS];        // change pattern at random
  int           shuffle_left [CHANNELS];
  int           plan_mode [CHANNELS][$];   // pattern schedule, one entry per stretch
  int           plan_length [CHANNELS][$];
  int           plan_left [CHANNELS];
  int           combo [CHANNELS];          // position and length of the next placed drop
  int           combo_end [CHANNELS];
  logic         waiting_valid [CHANNELS];
  logic         drop_next [CHANNELS];
  logic         held [CHANNELS];

  // Stimulus figures
  int           hits [CHANNELS][POSITIONS][DROP_LENGTHS];
  int           held_edges [CHANNELS];     // edges at which an offered transfer was not taken
  int           skid_fills [CHANNELS];     // beat 0 or 2 not taken at its first edge, so the skid takes the other beat
  int           fresh_drops [CHANNELS];
  int           rise_drops [CHANNELS];
  int           hold_edges [CHANNELS];
  int           low_run [CHANNELS];
  int           stall_peak [CHANNELS];
  int           stall_blocked [CHANNELS];
  int           long_stalls [CHANNELS];
  int           full_stalls [CHANNELS];
  int           wrap_held [CHANNELS];
  int           wrap_steps [CHANNELS];
  logic         wrap_release [CHANNELS];
  logic [BUFFER_READS-1:0] wrap_slots [CHANNELS];   // slots seen holding the oldest read of a full buffer

  int           reg_latency [4];
  int           reg_odd [4];
  int           reg_mode [4];
  logic [31:0]  reg_ctrl = '0;
  int           copy_latency [CHANNELS][4];
  int           copy_odd [CHANNELS][4];
  int           copy_mode [CHANNELS][4];

  int           expect_uncorrectable [LANES];
  logic [31:0]  expect_lane_sticky = '0;

  // LANE ARRANGEMENT
  // Each lane is delayed by its phase plus whole cycles of skew. The arrangement is fixed where the variables are declared,
  // so the drivers read each phase at time zero and keep it. random_ready draws phases and up to three cycles of skew within
  // a channel from the seed, the other runs keep the workload's arrangement.
  typedef int lane_values_t [LANES];

  // Phases are kept clear of the core edges and of the points where the bench drives, so no two events share a time step
  function automatic int lane_phase(input int wanted);
    int phase;
    phase = wanted % 938;
    if (phase < 20) begin
      phase = phase + 20;
    end
    if (phase > 449 && phase < 489) begin
      phase = phase + 40;
    end
    if (phase > 349 && phase < 389) begin
      phase = phase + 40;
    end
    return phase;
  endfunction

  function automatic lane_values_t lane_delays();
    lane_values_t delay;
    int           skews [LANES] = '{0, 1, 1, 0, 0, 2, 1, 0};
    int           start_seed;
    int           early;
    int           start;
    logic [63:0]  draw;
    for (int l = 0; l < LANES; l++) begin
      delay[l] = 938 * skews[l] + lane_phase(150 + 211 * l);
    end
    if ($test$plusargs("test=random_ready")) begin
      if (!$value$plusargs("seed=%d", start_seed)) begin
        start_seed = 1;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        draw = mix({32'(start_seed), 32'(c)} ^ 64'h0bad_cafe);
        early = int'(draw[0]);
        start = lane_phase(int'(draw[23:8]));
        delay[2*c + early] = start;
        delay[2*c + 1 - early] = start + int'(draw[47:24] % 24'(3 * 938));
        delay[2*c + 1 - early] = 938 * (delay[2*c + 1 - early] / 938) + lane_phase(delay[2*c + 1 - early]);
      end
    end
    return delay;
  endfunction

  function automatic lane_values_t lane_phases();
    lane_values_t delay;
    delay = lane_delays();
    for (int l = 0; l < LANES; l++) begin
      delay[l] = delay[l] % 938;
    end
    return delay;
  endfunction

  lane_values_t lane_delay = lane_delays();
  lane_values_t lane_phase_ps = lane_phases();

  // LANE DRIVERS
  logic         lane_push [LANES];
  logic [127:0] lane_push_dq [LANES];
  logic [15:0]  lane_push_dmi [LANES];
  int           lane_push_id [LANES];
  int           lane_first_edge [LANES];

  for (genvar l = 0; l < LANES; l++) begin : lane
    rdp_lane_driver u_driver (
      .core_clk       (core_clk),
      .lane_rst_n     (lane_rst_n),
      .phase_ps       (lane_phase_ps[l]),
      .stop_when_idle (1'b0),
      .hold_clock     (1'b0),
      .step_edges     (0),
      .push           (lane_push[l]),
      .push_dq        (lane_push_dq[l]),
      .push_dmi       (lane_push_dmi[l]),
      .push_id        (lane_push_id[l]),
      .lane_rclk      (lane_rclk[l]),
      .phy_dq         (phy_dq[l]),
      .phy_dmi        (phy_dmi[l]),
      .phy_valid      (phy_valid[l]),
      .phy_last       (phy_last[l]),
      .phy_id         (phy_id[l])
    );

    // Last handover of each burst, stamped with the core edges seen so far
    always @(posedge lane_rclk[l]) begin
      if (lane_first_edge[l] < 0) begin
        lane_first_edge[l] = int'($realtime / 1ps);
      end
      if (phy_valid[l] && phy_last[l] && phy_id[l] >= 0) begin
        burst_stamp[phy_id[l]] = core_cycle;
      end
    end
  end

  // REPORTING
  function automatic void fail(input string text);
    errors = errors + 1;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", core_cycle, text);
    end
  endfunction

  task automatic finish_run();
    for (int c = 0; c < CHANNELS; c++) begin
      if (expected[c].size() > 0) begin
        fail($sformatf("channel %0d ends with %0d halves not returned", c, expected[c].size()));
      end
    end
    errors = errors + u_axi.errors;
    $display("cycles %0d", core_cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    fail("watchdog expired");
    finish_run();
  end

  // A failing run stops about 100 cycles after its first error, to keep mutant runs short.
  int cycles_since_error = 0;

  always @(negedge core_clk) begin
    if (errors > 0) begin
      cycles_since_error = cycles_since_error + 1;
    end
    if (errors > 60 || cycles_since_error > 100) begin
      finish_run();
    end
  end

  // RANDOM NUMBERS
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9e37_79b9_7f4a_7c15;
    x = (x ^ (x >> 30)) * 64'hbf58_476d_1ce4_e5b9;
    x = (x ^ (x >> 27)) * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state * 64'h5851_f42d_4c95_7f2d + 64'h1405_7b7e_f767_814f;
    return int'(random_state[63:32] % 32'(limit));
  endfunction

  // LINK ECC AND READ DBI
  function automatic void build_columns();
    int index;
    index = 0;
    for (int value = 0; value < 256 && index < 128; value++) begin
      if ($countones(value[7:0]) >= 2) begin
        h_column[index] = value[7:0];
        index = index + 1;
      end
    end
  endfunction

  function automatic logic [7:0] check_bits(input logic [127:0] data);
    logic [7:0] check;
    check = '0;
    for (int i = 0; i < 128; i++) begin
      if (data[i]) begin
        check = check ^ h_column[i];
      end
    end
    return check;
  endfunction

  // Returns {uncorrectable, data} for one burst
  function automatic logic [128:0] decode(input int mode, input logic [127:0] data, input logic [15:0] dmi);
    logic [7:0]   syndrome;
    logic [127:0] result;
    logic         uncorrectable;
    result = data;
    uncorrectable = 1'b0;
    if (mode == 1) begin
      for (int b = 0; b < 16; b++) begin
        if (dmi[b]) begin
          result[8*b +: 8] = ~data[8*b +: 8];
        end
      end
    end else if (mode == 2) begin
      syndrome = dmi[7:0] ^ check_bits(data);
      if (syndrome != 0 && $countones(syndrome) != 1) begin
        uncorrectable = 1'b1;
        for (int i = 0; i < 128; i++) begin
          if (h_column[i] == syndrome) begin
            result[i] = !data[i];
            uncorrectable = 1'b0;
          end
        end
      end
    end
    return {uncorrectable, result};
  endfunction

  // LANE DATA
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

  // SETTINGS MIRROR
  function automatic void mirror_write(input logic [11:0] address, input logic [31:0] data);
    int index;
    if (address == CTRL) begin
      reg_ctrl = data & 32'h0000_0f0f;
    end else if (address >= SET_POINT && address < SET_POINT + 16) begin
      index = int'(address - SET_POINT) / 4;
      reg_latency[index] = int'(data[6:0]);
      reg_odd[index] = data[8] ? 4 : 2;
      reg_mode[index] = int'(data[13:12]);
    end
  endfunction

  // REGISTER ACCESS
  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    logic [1:0] response;
    u_axi.write(address, data, 4'hf, 0, 0, response);
    if (response !== OKAY) begin
      fail($sformatf("write to 0x%03x answered %0d", address, response));
    end
    mirror_write(address, data);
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

  task automatic set_point(input int index, input int latency, input int odd, input int mode);
    write_reg(SET_POINT + 12'(4 * index), {18'h0, 2'(mode), 3'h0, odd == 4, 1'b0, 7'(latency)});
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_active(input logic [3:0] mask, input logic [3:0] wanted);
    logic [31:0] data;
    int tries;
    tries = 0;
    data = '0;
    do begin
      read_reg(STATUS, data);
      tries = tries + 1;
    end while (((data[3:0] ^ wanted) & mask) != 0 && tries < 40);
    if (((data[3:0] ^ wanted) & mask) != 0) begin
      fail($sformatf("STATUS active 0x%0x never reached 0x%0x in 0x%0x", data[3:0], wanted, mask));
    end
  endtask

  task automatic enable(input logic [3:0] mask, input logic [3:0] check);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c] && !reg_ctrl[c]) begin
        for (int s = 0; s < 4; s++) begin
          copy_latency[c][s] = reg_latency[s];
          copy_odd[c][s] = reg_odd[s];
          copy_mode[c][s] = reg_mode[s];
        end
      end
    end
    write_reg(CTRL, (reg_ctrl & ~(32'(mask) << 8)) | 32'(mask) | (32'(check & mask) << 8));
    wait_active(mask, mask);
  endtask

  task automatic disable_channels(input logic [3:0] mask);
    write_reg(CTRL, reg_ctrl & ~(32'(mask) | (32'(mask) << 8)));
    wait_active(mask, 4'h0);
  endtask

  // HOST REQUESTS
  function automatic request_t plain_request(input int fsp, input int gap = 0);
    request_t r;
    r = '0;
    r.tag = 8'(random_below(256));
    r.fsp = 2'(fsp);
    r.gap = 8'(gap);
    return r;
  endfunction

  task automatic issue(input int channel, input int count, input int fsp, input int gap = 0);
    for (int i = 0; i < count; i++) begin
      requests[channel].push_back(plain_request(fsp, gap));
    end
  endtask

  task automatic full_rate(input int count, input int fsp0, input int fsp1, input int fsp2, input int fsp3);
    issue(0, count, fsp0);
    issue(1, count, fsp1);
    issue(2, count, fsp2);
    issue(3, count, fsp3);
  endtask

  function automatic logic channel_idle(input int channel);
    return requests[channel].size() == 0 && !offering[channel] && expected[channel].size() == 0
           && schedule[2*channel].size() == 0 && schedule[2*channel+1].size() == 0;
  endfunction

  task automatic wait_idle(input logic [3:0] mask, input int limit = 4000);
    int waited;
    logic busy;
    waited = 0;
    do begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c] && !channel_idle(c)) begin
          busy = 1'b1;
        end
      end
      waited = waited + 1;
    end while (busy && waited < limit);
    if (busy) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c] && !channel_idle(c)) begin
          fail($sformatf("channel %0d not idle: %0d requests, %0d halves expected, ri_ready %0d, rr_valid %0d", c,
                         requests[c].size() + int'(offering[c]), expected[c].size(), ri_ready[c], rr_valid[c]));
        end
      end
    end
    wait_cycles(4);
  endtask

  // ORDER RULE
  function automatic logic legal(input int channel, input int even_due, input int odd_due, input int accept);
    if (have_previous[channel] && (even_due < previous_even[channel] + 2 || odd_due < previous_odd[channel] + 2)) begin
      return 1'b0;
    end
    foreach (dues[channel][i]) begin
      if (dues[channel][i] >= accept) begin
        if ((even_due - dues[channel][i] < 2 && dues[channel][i] - even_due < 2)
            || (odd_due - dues[channel][i] < 2 && dues[channel][i] - odd_due < 2)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic logic legal_from_now_on(input int channel, input int even_due);
    foreach (dues[channel][i]) begin
      if (even_due < dues[channel][i] + 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // BURST SCHEDULE
  function automatic void schedule_burst(input int lane_index, input int launch, input logic [127:0] dq,
                                         input logic [15:0] dmi, input int id);
    burst_t b;
    int position;
    b.launch = launch;
    b.dq = dq;
    b.dmi = dmi;
    b.id = id;
    position = schedule[lane_index].size();
    while (position > 0 && schedule[lane_index][position-1].launch > launch) begin
      position = position - 1;
    end
    schedule[lane_index].insert(position, b);
  endfunction

  function automatic void insert_half(input int channel, input half_t h);
    int position;
    position = expected[channel].size();
    while (position > 0 && expected[channel][position-1].due > h.due && expected[channel][position-1].taken == 0) begin
      position = position - 1;
    end
    expected[channel].insert(position, h);
  endfunction

  function automatic void expect_quiet(input int channel, input int first, input int last);
    ready_low_from[channel] = first;
    ready_low_until[channel] = last;
  endfunction

  // ACCEPTANCE
  // The slot of a read is free one edge after its beat-3 handshake, and riC_ready comes from a register, so a read taken
  // at edge a may count on slots freed by handshakes up to edge a - 2 only.
  function automatic void accept_read(input int channel, input int accept, input request_t r);
    int           mode;
    int           due [2];
    int           lagged;
    half_t        h;
    int           lane_index;
    int           burst;
    logic [127:0] raw;
    logic [127:0] dq;
    logic [15:0]  dmi;
    logic [127:0] decoded [2];
    logic [128:0] result;

    mode = copy_mode[channel][r.fsp];
    due[0] = accept + copy_latency[channel][r.fsp];
    due[1] = due[0] + copy_odd[channel][r.fsp];
    if (!legal(channel, due[0], due[1], accept)) begin
      fail($sformatf("bench offered a read on channel %0d that breaks the order rule", channel));
    end
    serial = serial + 1;
    if (trace) begin
      $display("TRACE %0d accept channel %0d read %0d tag 0x%02x set point %0d due %0d %0d", accept, channel, serial, r.tag,
               r.fsp, due[0], due[1]);
    end

    // READ DATA BUFFER ROOM
    lagged = outstanding[channel] + ((last_completion[channel] == accept - 1) ? 1 : 0);
    if (lagged >= BUFFER_READS) begin
      fail($sformatf("channel %0d accepted a read at edge %0d with %0d slots taken, the last freed by the handshake at %0d",
                     channel, accept, lagged, last_completion[channel]));
    end
    if (full_completion[channel] >= 0 && outstanding[channel] == BUFFER_READS - 1) begin
      if (accept - full_completion[channel] < refill_gap[channel]) begin
        refill_gap[channel] = accept - full_completion[channel];
      end
    end
    full_completion[channel] = -1;
    accepted_reads[channel] = accepted_reads[channel] + 1;
    outstanding[channel] = outstanding[channel] + 1;
    reads_left[serial] = 4;
    if (outstanding[channel] > stall_peak[channel]) begin
      stall_peak[channel] = outstanding[channel];
    end

    // ISSUE QUEUE OCCUPANCY
    while (even_dues[channel].size() > 0 && even_dues[channel][0] <= accept) begin
      void'(even_dues[channel].pop_front());
    end
    even_dues[channel].push_back(due[0]);
    if (even_dues[channel].size() > QUEUE_READS) begin
      fail($sformatf("channel %0d holds %0d reads none of which is due", channel, even_dues[channel].size()));
    end

    // HALVES
    for (int half = 0; half < 2; half++) begin
      h.serial = serial;
      h.index = accepted_reads[channel] - 1;
      h.id = 2 * serial + half;
      h.tag = r.tag;
      h.odd = half;
      h.due = due[half];
      h.uncorrectable = 1'b0;
      h.taken = 0;
      h.uncorrectable_lanes = 0;
      for (int side = 0; side < 2; side++) begin
        lane_index = 2 * channel + side;
        burst = 2 * half + side;
        raw = lane_data(serial, half, lane_index);
        dmi = 16'(mix(64'(h.id) ^ 64'h77));
        if (mode == 1) begin
          for (int b = 0; b < 16; b++) begin
            dmi[b] = $countones(raw[8*b +: 8]) > 4;
          end
        end else if (mode == 2) begin
          dmi[7:0] = check_bits(raw);
        end
        dq = raw;
        if (mode == 1) begin
          for (int b = 0; b < 16; b++) begin
            if (dmi[b]) begin
              dq[8*b +: 8] = ~raw[8*b +: 8];
            end
          end
        end
        if (mode == 2 && r.spoil[burst]) begin
          dmi[7:4] = ~dmi[7:4];
        end
        result = decode(mode, dq, dmi);
        decoded[side] = result[127:0];
        if (result[128]) begin
          h.uncorrectable_lanes = h.uncorrectable_lanes | (1 << side);
          h.uncorrectable = 1'b1;
        end
        schedule_burst(lane_index, due[half] + LAUNCH_BASE + lane_skew[lane_index], dq, dmi, 2 * h.id + side);
      end
      h.data = transfer_pair(decoded[0], decoded[1]);
      insert_half(channel, h);
    end

    last_accept[channel] = accept;
    have_previous[channel] = 1'b1;
    previous_even[channel] = due[0];
    previous_odd[channel] = due[1];
    dues[channel].push_back(due[0]);
    dues[channel].push_back(due[1]);
    while (dues[channel].size() > 0 && dues[channel][0] < accept - 40) begin
      void'(dues[channel].pop_front());
    end
  endfunction

  // RETURN CHECK
  function automatic void check_transfer(input int channel, input logic [127:0] data, input logic [7:0] tag,
                                         input logic [1:0] beat, input logic err);
    half_t h;
    int    t;
    int    edge_number;
    h = expected[channel][0];
    t = h.taken;
    edge_number = core_cycle + 1;
    if (tag !== h.tag || beat !== 2'(2 * h.odd + t)) begin
      fail($sformatf("channel %0d returned tag 0x%02x beat %0d, expected tag 0x%02x beat %0d (read %0d)", channel, tag, beat,
                     h.tag, 2 * h.odd + t, h.serial));
    end else if (err !== h.uncorrectable || data !== h.data[128*t +: 128]) begin
      fail($sformatf("channel %0d read %0d beat %0d: err %0d data %h, expected err %0d data %h", channel, h.serial, beat, err,
                     data, h.uncorrectable, h.data[128*t +: 128]));
    end
    h.taken = t + 1;
    if (h.taken < 2) begin
      expected[channel][0] = h;
      return;
    end

    // HALF DONE
    for (int side = 0; side < 2; side++) begin
      if (h.uncorrectable_lanes[side]) begin
        expect_uncorrectable[2 * channel + side] = expect_uncorrectable[2 * channel + side] + 1;
        expect_lane_sticky[16 + 2 * channel + side] = 1'b1;
      end
    end
    void'(expected[channel].pop_front());
    if (!reads_left.exists(h.serial)) begin
      return;
    end
    reads_left[h.serial] = reads_left[h.serial] - 2;
    if (reads_left[h.serial] == 0) begin
      reads_left.delete(h.serial);
      if (outstanding[channel] == BUFFER_READS) begin
        full_completion[channel] = edge_number;
      end
      outstanding[channel] = outstanding[channel] - 1;
      last_completion[channel] = edge_number;
    end
  endfunction

  // An offered transfer can no longer change, so it is judged when first shown as well as when taken.
  function automatic void peek_transfer(input int channel, input logic [127:0] data, input logic [7:0] tag,
                                        input logic [1:0] beat, input logic err);
    half_t h;
    int    t;
    h = expected[channel][0];
    t = h.taken;
    if (tag !== h.tag || beat !== 2'(2 * h.odd + t)) begin
      fail($sformatf("channel %0d offers tag 0x%02x beat %0d, expected tag 0x%02x beat %0d (read %0d)", channel, tag, beat,
                     h.tag, 2 * h.odd + t, h.serial));
    end else if (err !== h.uncorrectable || data !== h.data[128*t +: 128]) begin
      fail($sformatf("channel %0d offers read %0d beat %0d with err %0d data %h, expected err %0d data %h", channel, h.serial,
                     beat, err, data, h.uncorrectable, h.data[128*t +: 128]));
    end
  endfunction

  function automatic void sample_latency(input int channel, input logic [7:0] tag, input logic [1:0] beat);
    half_t h;
    int    stamp;
    if (expected[channel].size() == 0 || !ready_clean[channel]) begin
      return;
    end
    h = expected[channel][0];
    if (h.taken != 0 || h.tag != tag || beat != 2'(2 * h.odd)) begin
      return;
    end
    if (!burst_stamp.exists(2 * h.id) || !burst_stamp.exists(2 * h.id + 1)) begin
      return;
    end
    stamp = burst_stamp[2 * h.id] > burst_stamp[2 * h.id + 1] ? burst_stamp[2 * h.id] : burst_stamp[2 * h.id + 1];
    burst_stamp.delete(2 * h.id);
    burst_stamp.delete(2 * h.id + 1);
    latency_samples = latency_samples + 1;
    if (core_cycle - stamp > max_latency) begin
      max_latency = core_cycle - stamp;
    end
    if (core_cycle - stamp > LATENCY_GOAL) begin
      fail($sformatf("channel %0d read %0d half %0d shown %0d cycles after its last handover", channel, h.serial, h.odd,
                     core_cycle - stamp));
    end
  endfunction

  // READY PATTERNS
  function automatic void set_ready(input int channel, input int mode);
    ready_mode[channel] = mode;
    low_left[channel] = 0;
    run_left[channel] = 0;
    waiting_valid[channel] = 1'b0;
    drop_next[channel] = 1'b0;
    held[channel] = 1'b0;
    hold_edges[channel] = 0;
  endfunction

  function automatic void shuffle_pattern(input int channel);
    int pick;
    pick = int'(random_below(100));
    if (pick < 30) begin
      set_ready(channel, RANDOM);
      ready_percent[channel] = 10 + int'(random_below(86));
    end else if (pick < 50) begin
      set_ready(channel, BURSTY);
      run_longest[channel] = 2 + int'(random_below(24));
    end else if (pick < 60) begin
      set_ready(channel, TOGGLE);
    end else if (pick < 75) begin
      set_ready(channel, FIRST_DROP);
      drop_percent[channel] = 30 + int'(random_below(71));
      drop_longest[channel] = 1 + int'(random_below(4));
      drop_on_rise[channel] = 1'b0;
    end else if (pick < 88) begin
      set_ready(channel, HIGH);
    end else begin
      set_ready(channel, LOW);
    end
    shuffle_left[channel] = ready_mode[channel] == LOW ? 4 + int'(random_below(40)) : 30 + int'(random_below(90));
  endfunction

  function automatic void next_combo(input int channel, input int position, input int length_index);
    hits[channel][position][length_index] = hits[channel][position][length_index] + 1;
    low_left[channel] = DROP_CYCLES[length_index] - 1;
    combo[channel] = combo[channel] + 1;
  endfunction

  // Ready low at one position of a half, for one of several lengths, cycling through every combination
  function automatic logic placed_ready(input int channel, input logic valid, input logic fresh, input logic first);
    int position;
    int length_index;
    if (combo[channel] >= combo_end[channel]) begin
      return 1'b1;
    end
    position = combo[channel] % POSITIONS;
    length_index = (combo[channel] / POSITIONS) % DROP_LENGTHS;
    if (low_left[channel] > 0) begin
      low_left[channel] = low_left[channel] - 1;
      return 1'b0;
    end
    if (drop_next[channel]) begin
      drop_next[channel] = 1'b0;
      if (position == AFTER || (valid && !first)) begin
        next_combo(channel, position, length_index);
        return 1'b0;
      end
      return 1'b1;
    end
    if (waiting_valid[channel]) begin
      if (!valid) begin
        return 1'b0;
      end
      waiting_valid[channel] = 1'b0;
      if (fresh && first) begin
        next_combo(channel, position, length_index);
        return 1'b0;
      end
      return 1'b1;
    end
    case (position)
      BEFORE: begin
        if (!valid && expected[channel].size() > 0) begin
          waiting_valid[channel] = 1'b1;
          return 1'b0;
        end
      end
      FIRST: begin
        if (fresh && first) begin
          next_combo(channel, position, length_index);
          return 1'b0;
        end
      end
      BETWEEN: begin
        drop_next[channel] = valid && first;
      end
      default: begin
        drop_next[channel] = valid && !first;
      end
    endcase
    return 1'b1;
  endfunction

  // BUFFER WRAP
  // The oldest read is split when the next read's even half lies between its two halves. With ready low from before its
  // first transfer, its even half then fills the port register and the skid entry, the next even half is read from the
  // macro, and its odd half waits in the buffer, so that half takes its tag from the slot only after ready rises.
  function automatic logic split_head(input int channel);
    return expected[channel].size() >= 2 && expected[channel][0].odd == 0 && expected[channel][0].taken == 0
           && expected[channel][1].odd == 0;
  endfunction

  // Ready stays low until all 64 slots are taken and the host has been held with a read offered for WRAP_HOLD cycles.
  // It then rises until a beat-3 handshake leaves a split read as the oldest, which at full rate is two reads later.
  function automatic logic wrap_ready(input int channel);
    half_t oldest;
    if (wrap_steps[channel] >= WRAP_STEPS) begin
      return 1'b1;
    end
    if (wrap_release[channel]) begin
      if (last_completion[channel] == core_cycle && split_head(channel)) begin
        wrap_release[channel] = 1'b0;
        return 1'b0;
      end
      return 1'b1;
    end
    if (outstanding[channel] == BUFFER_READS && offering[channel] && !ri_ready[channel]) begin
      wrap_held[channel] = wrap_held[channel] + 1;
    end else begin
      wrap_held[channel] = 0;
    end
    if (wrap_held[channel] < WRAP_HOLD) begin
      return 1'b0;
    end

    // FULL BUFFER REACHED
    if (rr_valid[channel] && shown[channel] && split_head(channel)) begin
      oldest = expected[channel][0];
      if (oldest.index == accepted_reads[channel] - outstanding[channel] && oldest.tag != offer[channel].tag) begin
        wrap_slots[channel][oldest.index % BUFFER_READS] = 1'b1;
      end
    end
    wrap_held[channel] = 0;
    wrap_steps[channel] = wrap_steps[channel] + 1;
    wrap_release[channel] = 1'b1;
    return 1'b1;
  endfunction

  function automatic logic decide_ready(input int channel, input logic fresh, input logic first);
    logic valid;
    logic rose;
    valid = rr_valid[channel];
    rose = valid && !valid_before[channel];

    // SCHEDULED AND RANDOM PATTERN CHANGES
    if (plan_mode[channel].size() > 0 && plan_left[channel] <= 0) begin
      set_ready(channel, plan_mode[channel].pop_front());
      plan_left[channel] = plan_length[channel].pop_front();
    end
    plan_left[channel] = plan_left[channel] - 1;
    if (shuffle[channel]) begin
      if (shuffle_left[channel] <= 0) begin
        shuffle_pattern(channel);
      end
      shuffle_left[channel] = shuffle_left[channel] - 1;
    end

    case (ready_mode[channel])
      HIGH: return 1'b1;
      LOW: return 1'b0;
      RANDOM: return random_below(100) < ready_percent[channel];
      BURSTY: begin
        if (run_left[channel] <= 0) begin
          run_level[channel] = !run_level[channel];
          run_left[channel] = 1 + int'(random_below(run_longest[channel]));
        end
        run_left[channel] = run_left[channel] - 1;
        return run_level[channel];
      end
      TOGGLE: begin
        run_level[channel] = !run_level[channel];
        return run_level[channel];
      end
      FIRST_DROP: begin
        if (low_left[channel] > 0) begin
          low_left[channel] = low_left[channel] - 1;
          return 1'b0;
        end
        if (fresh && (rose || !drop_on_rise[channel]) && random_below(100) < drop_percent[channel]) begin
          fresh_drops[channel] = fresh_drops[channel] + 1;
          if (rose) begin
            rise_drops[channel] = rise_drops[channel] + 1;
          end
          low_left[channel] = int'(random_below(drop_longest[channel]));
          return 1'b0;
        end
        return 1'b1;
      end
      PLACED: return placed_ready(channel, valid, fresh, first);
      WRAP: return wrap_ready(channel);
      HOLD_FIRST: begin
        held[channel] = held[channel] || (fresh && first);
        return !held[channel];
      end
      HOLD_SECOND: begin
        held[channel] = held[channel] || (fresh && !first);
        return !held[channel];
      end
      default: return 1'b1;
    endcase
  endfunction

  // LONG STALLS
  // A stretch of ready low counts as a long stall from 200 cycles, and as a full one when the buffer reached all its slots
  // and the host was kept waiting with a read offered.
  function automatic void note_stall(input int channel, input logic ready);
    if (!ready) begin
      if (low_run[channel] == 0) begin
        stall_peak[channel] = outstanding[channel];
        stall_blocked[channel] = 0;
      end
      low_run[channel] = low_run[channel] + 1;
      if (offering[channel] && !ri_ready[channel]) begin
        stall_blocked[channel] = stall_blocked[channel] + 1;
      end
      return;
    end
    if (low_run[channel] >= 200) begin
      long_stalls[channel] = long_stalls[channel] + 1;
      if (stall_peak[channel] == BUFFER_READS && stall_blocked[channel] > 0) begin
        full_stalls[channel] = full_stalls[channel] + 1;
      end
      if (trace) begin
        $display("TRACE %0d channel %0d released after %0d cycles, %0d reads outstanding at most, host held %0d cycles",
                 core_cycle + 1, channel, low_run[channel], stall_peak[channel], stall_blocked[channel]);
      end
    end
    low_run[channel] = 0;
  endfunction

  // CYCLE PROCESS
  // Everything on the core side is sampled and driven at the falling edge of core_clk. Outputs of the design changed at
  // the rising edge before, and a handshake seen here completes at the next rising edge, numbered core_cycle + 1.
  always @(negedge core_clk) begin
    logic         ready;
    logic         fresh;
    logic         first;
    logic [138:0] word;

    // OUTPUTS BEFORE ANY INPUT MOVES
    for (int c = 0; c < CHANNELS; c++) begin
      sampled_word[c] = {rr_valid[c], rr_tag[c], rr_beat[c], rr_err[c], rr_data[c]};
      sampled_issue_ready[c] = ri_ready[c];
    end
    sampled = 1'b1;

    // LANE PUSHES
    for (int l = 0; l < LANES; l++) begin
      lane_push[l] = 1'b0;
      if (schedule[l].size() > 0 && schedule[l][0].launch <= core_cycle + 1) begin
        lane_push[l] = 1'b1;
        lane_push_dq[l] = schedule[l][0].dq;
        lane_push_dmi[l] = schedule[l][0].dmi;
        lane_push_id[l] = schedule[l][0].id;
        void'(schedule[l].pop_front());
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin

      // QUIET PERIODS
      if (core_cycle >= ready_low_from[c] && core_cycle <= ready_low_until[c] && ri_ready[c]) begin
        fail($sformatf("ri%0d_ready is 1 in a cycle where it must be 0 (%0d to %0d)", c, ready_low_from[c],
                       ready_low_until[c]));
      end

      // READ ISSUE
      // A read is offered as soon as it keeps the order rule, and held while riC_ready is low. A read that may interleave
      // with the previous one is offered only while riC_ready is 1, since waiting would move its due cycles.
      if (accepted_last[c]) begin
        offering[c] = 1'b0;
        accepted_last[c] = 1'b0;
      end
      if (!offering[c] && requests[c].size() > 0 && !monitor_reset) begin
        if (gap_left[c] < 0) begin
          gap_left[c] = int'(requests[c][0].gap);
        end
        if (gap_left[c] > 0) begin
          gap_left[c] = gap_left[c] - 1;
        end else begin
          request_t r;
          int even_due;
          r = requests[c][0];
          even_due = core_cycle + 1 + copy_latency[c][r.fsp];
          if (legal_from_now_on(c, even_due)
              || (ri_ready[c] && legal(c, even_due, even_due + copy_odd[c][r.fsp], core_cycle + 1))) begin
            offer[c] = r;
            offering[c] = 1'b1;
            gap_left[c] = -1;
            void'(requests[c].pop_front());
          end
        end
      end
      ri_valid[c] = offering[c];
      ri_tag[c] = offering[c] ? offer[c].tag : 8'(random_below(256));
      ri_fsp[c] = offering[c] ? 2'(offer[c].fsp) : 2'(random_below(4));
      if (offering[c] && ri_ready[c]) begin
        accepted_last[c] = 1'b1;
        accept_read(c, core_cycle + 1, offer[c]);
      end

      // READ RETURN
      fresh = rr_valid[c] && !shown[c];
      first = !rr_beat[c][0];
      ready = decide_ready(c, fresh, first);
      rr_ready[c] = ready;
      note_stall(c, ready);
      if (!ready) begin
        ready_clean[c] = 1'b0;
      end
      if (monitor_reset) begin
        shown[c] = 1'b0;
        second_due[c] = 1'b0;
      end else begin
        word = {rr_tag[c], rr_beat[c], rr_err[c], rr_data[c]};

        // The two transfers of a half come from one SRAM read that the channel holds until both are in the port register
        // or the skid entry, so the second is offered in the cycle after the first is taken.
        if (second_due[c] && !rr_valid[c]) begin
          fail($sformatf("channel %0d offered nothing in the cycle after the first transfer of a half was taken", c));
        end
        second_due[c] = 1'b0;

        if (rr_valid[c]) begin
          if (shown[c] && word !== shown_word[c]) begin
            fail({$sformatf("channel %0d changed a transfer before it was taken: tag 0x%02x beat %0d err %0d data %h", c,
                            shown_word[c][138:131], shown_word[c][130:129], shown_word[c][128], shown_word[c][127:0]),
                  $sformatf(" became tag 0x%02x beat %0d err %0d data %h", rr_tag[c], rr_beat[c], rr_err[c],
                            rr_data[c])});
          end
          if (expected[c].size() == 0) begin
            if (fresh) begin
              fail($sformatf("channel %0d offered tag 0x%02x beat %0d with no read outstanding", c, rr_tag[c], rr_beat[c]));
            end
            shown[c] = !ready;
            shown_word[c] = word;
          end else begin
            if (fresh) begin
              sample_latency(c, rr_tag[c], rr_beat[c]);
            end
            if (ready) begin
              if (trace) begin
                $display("TRACE %0d return channel %0d tag 0x%02x beat %0d err %0d", core_cycle + 1, c, rr_tag[c],
                         rr_beat[c], rr_err[c]);
              end
              check_transfer(c, rr_data[c], rr_tag[c], rr_beat[c], rr_err[c]);
              transfers[c] = transfers[c] + 1;
              if (first_transfer[c] < 0) begin
                first_transfer[c] = core_cycle + 1;
              end
              last_transfer[c] = core_cycle + 1;
              second_due[c] = first;
              shown[c] = 1'b0;
            end else begin
              if (fresh) begin
                peek_transfer(c, rr_data[c], rr_tag[c], rr_beat[c], rr_err[c]);
              end
              held_edges[c] = held_edges[c] + 1;
              if (fresh && first) begin
                skid_fills[c] = skid_fills[c] + 1;
              end
              if (held[c]) begin
                hold_edges[c] = hold_edges[c] + 1;
              end
              shown[c] = 1'b1;
              shown_word[c] = word;
            end
          end
        end else begin
          if (shown[c]) begin
            fail($sformatf("channel %0d withdrew a transfer before it was taken", c));
          end
          shown[c] = 1'b0;
        end
      end
      valid_before[c] = rr_valid[c];
      if (ready && expected[c].size() == 0) begin
        ready_clean[c] = 1'b1;
      end
    end
  end

  // REGISTERED OUTPUTS
  // rrC_ready, riC_valid and the read fields move at the falling edge. An output that follows them before the next rising
  // edge depends on an input through logic alone.
  always @(negedge core_clk) begin
    #(period_ns * 0.3);
    if (sampled && !monitor_reset) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if ({rr_valid[c], rr_tag[c], rr_beat[c], rr_err[c], rr_data[c]} !== sampled_word[c]) begin
          fail($sformatf("channel %0d read-return outputs moved between clock edges", c));
        end
        if (ri_ready[c] !== sampled_issue_ready[c]) begin
          fail($sformatf("ri%0d_ready moved between clock edges", c));
        end
      end
    end
  end

  // RUN SETUP
  task automatic reset_bench_state();
    for (int c = 0; c < CHANNELS; c++) begin
      requests[c].delete();
      offering[c] = 1'b0;
      accepted_last[c] = 1'b0;
      gap_left[c] = -1;
      have_previous[c] = 1'b0;
      dues[c].delete();
      even_dues[c].delete();
      outstanding[c] = 0;
      expected[c].delete();
      shown[c] = 1'b0;
      second_due[c] = 1'b0;
      ri_valid[c] = 1'b0;
      last_completion[c] = -1;
      full_completion[c] = -1;
    end
    reads_left.delete();
  endtask

  task automatic clear_expected_status();
    for (int l = 0; l < LANES; l++) begin
      expect_uncorrectable[l] = 0;
    end
    expect_lane_sticky = '0;
  endtask

  task automatic start_run();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "random_ready";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    random_state = mix(64'(seed) ^ 64'h2468_ace0);
    build_columns();
    for (int c = 0; c < CHANNELS; c++) begin
      ri_valid[c] = 1'b0;
      ri_tag[c] = '0;
      ri_fsp[c] = '0;
      rr_ready[c] = 1'b0;
      valid_before[c] = 1'b0;
      ready_clean[c] = 1'b1;
      transfers[c] = 0;
      first_transfer[c] = -1;
      last_transfer[c] = -1;
      accepted_reads[c] = 0;
      last_accept[c] = -1;
      refill_gap[c] = NEVER;
      ready_low_from[c] = NEVER;
      ready_low_until[c] = -1;
      shuffle[c] = 1'b0;
      shuffle_left[c] = 0;
      plan_left[c] = 0;
      combo[c] = 0;
      combo_end[c] = 0;
      run_level[c] = 1'b1;
      run_longest[c] = 1;
      ready_percent[c] = 100;
      drop_percent[c] = 0;
      drop_longest[c] = 1;
      drop_on_rise[c] = 1'b0;
      held_edges[c] = 0;
      skid_fills[c] = 0;
      fresh_drops[c] = 0;
      rise_drops[c] = 0;
      low_run[c] = 0;
      stall_peak[c] = 0;
      stall_blocked[c] = 0;
      long_stalls[c] = 0;
      full_stalls[c] = 0;
      for (int p = 0; p < POSITIONS; p++) begin
        for (int k = 0; k < DROP_LENGTHS; k++) begin
          hits[c][p][k] = 0;
        end
      end
      set_ready(c, HIGH);
      for (int s = 0; s < 4; s++) begin
        copy_latency[c][s] = 0;
        copy_odd[c][s] = 2;
        copy_mode[c][s] = 0;
      end
    end
    for (int s = 0; s < 4; s++) begin
      reg_latency[s] = 0;
      reg_odd[s] = 2;
      reg_mode[s] = 0;
    end
    for (int l = 0; l < LANES; l++) begin
      lane_push[l] = 1'b0;
      lane_push_dq[l] = '0;
      lane_push_dmi[l] = '0;
      lane_push_id[l] = -1;
      lane_skew[l] = lane_delay[l] / 938;
      lane_arrival[l] = 0;
      lane_first_edge[l] = -1;
    end
    reset_bench_state();
    clear_expected_status();
  endtask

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
    monitor_reset = 1'b0;

    // The lanes must run at the phases asked for, or the run does not cover what it claims.
    for (int l = 0; l < LANES; l++) begin
      if (lane_first_edge[l] != lane_phase_ps[l]) begin
        fail($sformatf("lane %0d first edge at %0d ps, phase %0d ps asked for", l, lane_first_edge[l], lane_phase_ps[l]));
      end
    end
  endtask

  // OFFSET TRAINING
  // The check is off while spaced reads measure each lane, then every lane gets the smaller counting cycle it showed.
  task automatic train();
    logic [31:0] data;
    int          measured;
    int          smallest [LANES];
    set_point(0, 16, 4, 2);
    set_point(1, 12, 2, 1);
    set_point(2, 22, 2, 0);
    set_point(3, 19, 4, 3);
    disable_channels(4'hf);
    for (int l = 0; l < LANES; l++) begin
      smallest[l] = 99;
    end
    enable(4'hf, 4'h0);
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        issue(c, 1, 1);
      end
      wait_idle(4'hf);
      for (int l = 0; l < LANES; l++) begin
        read_reg(LANE_STATUS + 12'(4 * l), data);
        measured = int'($signed(data[5:0]));
        if (measured < smallest[l]) begin
          smallest[l] = measured;
        end
      end
    end
    disable_channels(4'hf);
    for (int l = 0; l < LANES; l++) begin
      if (smallest[l] < 0 || smallest[l] > 12) begin
        fail($sformatf("lane %0d measured offset %0d cannot be trained", l, smallest[l]));
        smallest[l] = smallest[l] < 0 ? 0 : 12;
      end
      write_reg(LANE_OFFSET + 12'(4 * l), 32'(smallest[l]));
      lane_arrival[l] = smallest[l];
      if (trace) begin
        $display("TRACE lane %0d phase %0d ps skew %0d offset %0d", l, lane_phase_ps[l], lane_skew[l], smallest[l]);
      end
    end
    enable(4'hf, 4'hf);
  endtask

  // COMMON STEPS
  // Full-rate reads with ready held at 1: every channel must return one transfer in every cycle from its first to its last,
  // and every half within the latency goal.
  task automatic ready_high_segment();
    int  span;
    real bits;
    wait_idle(4'hf);
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, HIGH);
      shuffle[c] = 1'b0;
      plan_mode[c].delete();
      plan_length[c].delete();
      transfers[c] = 0;
      first_transfer[c] = -1;
      last_transfer[c] = -1;
    end
    max_latency = -1;
    latency_samples = 0;
    full_rate(SEGMENT_READS, 0, 1, 0, 1);
    wait_idle(4'hf);
    bits = 0.0;
    for (int c = 0; c < CHANNELS; c++) begin
      span = last_transfer[c] - first_transfer[c] + 1;
      if (transfers[c] != 4 * SEGMENT_READS || span != transfers[c]) begin
        fail($sformatf("channel %0d returned %0d transfers in %0d cycles with ready at 1, expected %0d in as many cycles", c,
                       transfers[c], span, 4 * SEGMENT_READS));
      end
      bits = bits + 128.0 * transfers[c] / (span > 0 ? span : 1);
    end
    if (latency_samples < 4 * SEGMENT_READS) begin
      fail($sformatf("only %0d halves were timed with ready at 1", latency_samples));
    end
    $display("ready at 1: %0.1f bits per cycle on four channels, worst latency %0d cycles over %0d halves", bits, max_latency,
             latency_samples);
  endtask

  // Only spoiled link ECC bursts may have left a mark: no arrival error, overflow or order error, no channel draining.
  task automatic check_status();
    check_reg(LANE_STICKY, expect_lane_sticky, '1, "lane sticky");
    check_reg(CHANNEL_STICKY, 32'h0, '1, "channel sticky");
    check_reg(STATUS, 32'h0000_000f, 32'h0000_1f0f, "status");
    for (int l = 0; l < LANES; l++) begin
      check_reg(UNCORRECTABLE_COUNT + 12'(4 * l), 32'(expect_uncorrectable[l]), 32'h0000_ffff,
                $sformatf("uncorrectable %0d", l));
    end
  endtask

  task automatic report_stimulus();
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d reads, %0d edges with a transfer held, %0d skid fills, %0d drops on a new transfer", c,
               accepted_reads[c], held_edges[c], skid_fills[c], fresh_drops[c]);
      $display("channel %0d: %0d of those drops where valid rose", c, rise_drops[c]);
    end
  endtask

  // RANDOM READY
  // Full-rate traffic on every channel while each port's ready changes pattern every few tens of cycles: random duty, runs
  // of random length, toggling, drops on new transfers, held high and held low. Some link ECC bursts are uncorrectable.
  task automatic run_random_ready();
    request_t r;
    int       count;
    int       fsp;
    int       group;
    int       roll;
    train();
    for (int c = 0; c < CHANNELS; c++) begin
      count = 0;
      while (count < 160) begin
        fsp = c < 2 ? c : int'(random_below(4));
        group = 4 + int'(random_below(10));
        for (int i = 0; i < group && count < 160; i++) begin
          roll = int'(random_below(100));
          r = plain_request(fsp, roll < 80 ? 0 : roll < 95 ? 1 + int'(random_below(6)) : 12 + int'(random_below(20)));
          if (copy_mode[c][fsp] == 2 && random_below(6) == 0) begin
            r.spoil[random_below(4)] = 1'b1;
          end
          requests[c].push_back(r);
          count = count + 1;
        end
      end
      shuffle[c] = 1'b1;
      shuffle_left[c] = 0;
    end
    wait_idle(4'hf);
    for (int c = 0; c < CHANNELS; c++) begin
      shuffle[c] = 1'b0;
      set_ready(c, HIGH);
      if (held_edges[c] < 150 || skid_fills[c] < 20) begin
        fail($sformatf("channel %0d saw too little back-pressure: %0d held edges, %0d skid fills", c, held_edges[c],
                       skid_fills[c]));
      end
    end
    report_stimulus();
    ready_high_segment();
    check_status();
  endtask

  // READY AT EVERY POSITION OF A HALF
  // Units of three reads with a pause before each, so that halves arrive both back to back and after an idle port.
  task automatic run_half_positions();
    int missing;
    train();
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, PLACED);
      combo[c] = 3 * c;
      combo_end[c] = combo[c] + PASSES * POSITIONS * DROP_LENGTHS;
      for (int unit = 0; unit < 14; unit++) begin
        requests[c].push_back(plain_request(c, 40));
        requests[c].push_back(plain_request(c));
        requests[c].push_back(plain_request(c));
      end
    end
    wait_idle(4'hf);
    missing = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int p = 0; p < POSITIONS; p++) begin
        for (int k = 0; k < DROP_LENGTHS; k++) begin
          if (hits[c][p][k] == 0) begin
            missing = missing + 1;
            fail($sformatf("channel %0d never dropped ready at position %0d for %0d cycles", c, p, DROP_CYCLES[k]));
          end
        end
      end
      $display("channel %0d: %0d of %0d placed drops", c, combo[c] - 3 * c, PASSES * POSITIONS * DROP_LENGTHS);
    end
    report_stimulus();
    ready_high_segment();
    check_status();
  endtask

  // LONG STALLS
  // Each channel has two long stretches of ready low between stretches of other patterns while the host keeps offering at
  // full rate. The longer one must fill all 64 slots and hold the host off.
  task automatic plan(input int channel, input int mode, input int length);
    plan_mode[channel].push_back(mode);
    plan_length[channel].push_back(length);
  endtask

  task automatic run_long_stall();
    int budget;
    train();
    plan(0, HIGH, 60);
    plan(0, LOW, 500);
    plan(0, HIGH, 120);
    plan(0, LOW, 300);
    plan(1, HIGH, 100);
    plan(1, LOW, 380);
    plan(1, RANDOM, 200);
    plan(1, LOW, 420);
    plan(2, HIGH, 30);
    plan(2, LOW, 600);
    plan(2, TOGGLE, 150);
    plan(2, LOW, 250);
    plan(3, HIGH, 80);
    plan(3, LOW, 420);
    plan(3, FIRST_DROP, 180);
    plan(3, LOW, 360);
    ready_percent[1] = 50;
    drop_percent[3] = 100;
    drop_longest[3] = 2;
    for (int c = 0; c < CHANNELS; c++) begin
      plan(c, HIGH, NEVER);
      plan_left[c] = 0;
    end
    full_rate(150, 0, 1, 0, 1);
    wait_idle(4'hf, 3000);
    for (int c = 0; c < CHANNELS; c++) begin
      if (long_stalls[c] != 2 || full_stalls[c] < 1) begin
        fail($sformatf("channel %0d had %0d long stalls, %0d of them with the buffer full and the host held", c,
                       long_stalls[c], full_stalls[c]));
      end
      if (refill_gap[c] == NEVER) begin
        fail($sformatf("channel %0d never took a read into a slot just freed", c));
      end
      $display("channel %0d: smallest gap from the beat-3 handshake that freed the last slot to the next read taken: %0d edges",
               c, refill_gap[c]);
    end
    report_stimulus();
    ready_high_segment();
    check_status();
  endtask

  // READY FALLS IN THE FIRST CYCLE OF A TRANSFER
  // First on every new transfer, for one to three cycles, with channel 3 dropping only where valid rises after idle
  // cycles; then on new transfers at random.
  task automatic run_first_cycle_drop();
    train();
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, FIRST_DROP);
      drop_percent[c] = 100;
      drop_longest[c] = c + 1;
      drop_on_rise[c] = c == 3;
      for (int i = 0; i < 40; i++) begin
        requests[c].push_back(plain_request(c == 3 ? 1 : c, c == 3 || i % 8 == 0 ? 6 + int'(random_below(14)) : 0));
      end
    end
    wait_idle(4'hf);
    for (int c = 0; c < CHANNELS; c++) begin
      if ((c < 3 && fresh_drops[c] < 160) || rise_drops[c] < (c < 3 ? 1 : 20)) begin
        fail($sformatf("channel %0d dropped ready on %0d new transfers, %0d of them as valid rose", c, fresh_drops[c],
                       rise_drops[c]));
      end
    end

    // AT RANDOM
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, FIRST_DROP);
      drop_percent[c] = 40;
      drop_longest[c] = 3;
      drop_on_rise[c] = 1'b0;
      fresh_drops[c] = 0;
      for (int i = 0; i < 40; i++) begin
        requests[c].push_back(plain_request(c, random_below(5) == 0 ? int'(random_below(10)) : 0));
      end
    end
    wait_idle(4'hf);
    for (int c = 0; c < CHANNELS; c++) begin
      if (fresh_drops[c] < 30) begin
        fail($sformatf("channel %0d dropped ready at random on only %0d new transfers", c, fresh_drops[c]));
      end
    end
    report_stimulus();
    ready_high_segment();
    check_status();
  endtask

  // CORE RESET WITH THE SKID ENTRY FULL
  // Ready falls as a half's beat 0 or 2 (hold_mode HOLD_FIRST), or its beat 1 or 3 (HOLD_SECOND), is first offered. The
  // channel still holds the half, or the next one, and sends it into the skid entry, so port register and skid entry are
  // both full when the reset comes. Channels in keep_ready take every transfer during and after the reset, the others
  // only 40 cycles after it ends. No transfer of a dropped read may appear.
  task automatic hold_ports();
    int   waited;
    logic all_held;
    waited = 0;
    do begin
      wait_cycles(1);
      waited = waited + 1;
      all_held = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        if (hold_edges[c] < 4) begin
          all_held = 1'b0;
        end
      end
    end while (!all_held && waited < 200);
    if (!all_held) begin
      fail("the ports could not be held with a transfer offered before the core reset");
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rr_valid[c] || expected[c].size() < 4) begin
        fail($sformatf("channel %0d has no backlog behind its held transfer (%0d halves expected)", c, expected[c].size()));
      end
    end
  endtask

  task automatic reset_with_skid_full(input int hold_mode, input logic [3:0] keep_ready);
    int waited;
    int release_cycle;
    int base [CHANNELS];

    // HOLD THE PORTS
    for (int c = 0; c < CHANNELS; c++) begin
      base[c] = transfers[c] + 24;
    end
    full_rate(60, 0, 1, 0, 1);
    waited = 0;
    while ((transfers[0] < base[0] || transfers[1] < base[1] || transfers[2] < base[2] || transfers[3] < base[3])
           && waited < 500) begin
      wait_cycles(1);
      waited = waited + 1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, hold_mode);
    end
    hold_ports();

    // PROBE THE SKID ENTRY
    // One transfer is taken and the port is held again in the same way. The transfer behind it must follow at once with
    // its own tag, beat and data, which shows that the skid entry held it. The channel then fills the skid entry again.
    for (int c = 0; c < CHANNELS; c++) begin
      plan(c, HIGH, 1);
      plan(c, hold_mode, NEVER);
    end
    wait_cycles(3);
    hold_ports();

    // RESET
    @(posedge core_clk);
    #0.1;
    monitor_reset = 1'b1;
    core_rst_n = 1'b0;
    reset_bench_state();
    clear_expected_status();
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, LOW);
    end
    repeat (4) @(negedge core_clk);
    monitor_reset = 1'b0;
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, keep_ready[c] ? HIGH : LOW);
    end
    repeat (8) begin
      @(negedge core_clk);
      for (int c = 0; c < CHANNELS; c++) begin
        if (ri_ready[c] || rr_valid[c]) begin
          fail($sformatf("channel %0d shows ri_ready %0d rr_valid %0d in core reset", c, ri_ready[c], rr_valid[c]));
        end
      end
    end

    // FIRST CYCLE AFTER THE RESET
    @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    release_cycle = core_cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      expect_quiet(c, release_cycle, release_cycle + QUIET_CYCLES - 1);
      requests[c].push_back(plain_request(c));
    end
    @(posedge core_clk);
    for (int c = 0; c < CHANNELS; c++) begin
      if (!ri_valid[c]) begin
        fail($sformatf("bench did not offer a read on channel %0d in the first cycle after the core reset", c));
      end
    end
    wait_cycles(40);
    for (int c = 0; c < CHANNELS; c++) begin
      set_ready(c, HIGH);
    end

    // QUIET OUTPUTS
    // Nothing may be offered before the held read is taken, which the monitor reports as a transfer with no read.
    wait_idle(4'hf);
    for (int c = 0; c < CHANNELS; c++) begin
      if (last_accept[c] < release_cycle + QUIET_CYCLES || last_accept[c] > release_cycle + QUIET_CYCLES + 12) begin
        fail($sformatf("channel %0d took its first read %0d cycles after the core reset, quiet period %0d", c,
                       last_accept[c] - release_cycle, QUIET_CYCLES));
      end
    end
  endtask

  task automatic run_reset_skid_full();
    train();
    reset_with_skid_full(HOLD_FIRST, 4'b0101);
    reset_with_skid_full(HOLD_SECOND, 4'b1010);
    check_reg(CTRL, 32'h0000_0f0f, '1, "kept through the core reset");
    report_stimulus();
    ready_high_segment();
    check_status();
  endtask

  // BUFFER WRAP
  // Each channel fills all 64 slots with ready low while the host keeps offering, then lets two reads leave and the host
  // take two more, 32 times, so that the oldest read of a full buffer moves on by two slots each time. A pass takes 127
  // reads, so the second pass starts on a slot of the other parity and between them every slot holds the oldest read once.
  // Tags step by 37, an odd number, so no two reads of a channel within 256 acceptances share a tag.
  function automatic request_t wrap_request(input int channel, input int fsp);
    request_t r;
    r = plain_request(fsp);
    r.tag = 8'(37 * (accepted_reads[channel] + requests[channel].size()) + 101 * channel);
    if (copy_mode[channel][fsp] == 2 && random_below(6) == 0) begin
      r.spoil[random_below(4)] = 1'b1;
    end
    return r;
  endfunction

  task automatic run_full_wrap();
    int fsp;
    int covered;
    train();
    for (int c = 0; c < CHANNELS; c++) begin
      wrap_slots[c] = '0;
    end
    for (int pass = 0; pass < 2; pass++) begin
      // Set points 0 and 3 both have an odd offset of 4, so reads taken at full rate come in split pairs.
      for (int c = 0; c < CHANNELS; c++) begin
        fsp = (c + pass) % 2 == 0 ? 0 : 3;
        set_ready(c, WRAP);
        wrap_held[c] = 0;
        wrap_steps[c] = 0;
        wrap_release[c] = 1'b0;
        for (int i = 0; i < BUFFER_READS + 2 * WRAP_STEPS - 1; i++) begin
          requests[c].push_back(wrap_request(c, fsp));
        end
      end
      wait_idle(4'hf);
      for (int c = 0; c < CHANNELS; c++) begin
        set_ready(c, HIGH);
        if (wrap_steps[c] != WRAP_STEPS) begin
          fail($sformatf("channel %0d reached a full buffer with the host held %0d times in pass %0d, expected %0d", c,
                         wrap_steps[c], pass, WRAP_STEPS));
        end
      end
    end

    for (int c = 0; c < CHANNELS; c++) begin
      covered = $countones(wrap_slots[c]);
      $display("channel %0d: %0d of %0d slots held the oldest read of a full buffer with the host held", c, covered,
               BUFFER_READS);
      if (covered != BUFFER_READS) begin
        fail($sformatf("channel %0d never filled the buffer with its oldest read split in slots %h (bit set when missing)", c,
                       ~wrap_slots[c]));
      end
    end
    report_stimulus();
    ready_high_segment();
    check_status();
  endtask

  // DISPATCH
  // Each run has its own process, which keeps the simulator's code for any one of them small.
  logic running = 1'b0;

  initial begin
    start_run();
    power_up();
    running = 1'b1;
    if (!(test_name inside {"random_ready", "half_positions", "long_stall", "first_cycle_drop", "reset_skid_full",
                             "full_wrap"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "random_ready") begin
      run_random_ready();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "half_positions") begin
      run_half_positions();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "long_stall") begin
      run_long_stall();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "first_cycle_drop") begin
      run_first_cycle_drop();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "reset_skid_full") begin
      run_reset_skid_full();
      finish_run();
    end
  end

  initial begin
    wait (running);
    if (test_name == "full_wrap") begin
      run_full_wrap();
      finish_run();
    end
  end

endmodule
