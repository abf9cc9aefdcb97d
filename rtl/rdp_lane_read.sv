// Read pointer, burst status and read register on the core clock.
module rdp_lane_read
  import rdp_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    flush,
  input  logic                    pop,
  input  logic [1:0]              pop_mode,
  input  logic [POINTER_BITS-1:0] write_gray,         // lane clock
  input  logic                    overflow_toggle,    // lane clock
  input  logic                    lane_rst_sync_n,    // lane clock
  input  logic                    pointer_rst_n,      // lane clock, asynchronous reset of the pointer's reader
  input  logic [BURST_BITS-1:0]   read_entry_data,    // lane clock, qualified by the write pointer
  input  logic [DMI_BITS-1:0]     read_entry_dmi,     // lane clock, qualified by the write pointer
  output logic [POINTER_BITS-1:0] read_gray,
  output logic [EB_DEPTH-1:0]     read_select,
  output logic                    burst_avail,
  output logic                    burst_arrived,
  output logic                    lane_in_reset,
  output logic                    overflow,
  output logic                    read_valid,
  output logic [BURST_BITS-1:0]   read_data,
  output logic [DMI_BITS-1:0]     read_dmi,
  output logic [1:0]              read_mode
);

  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(POINTER_FIRST);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(POINTER_FIRST + 2 * EB_DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [POINTER_BITS-1:0] write_sync;
  logic [POINTER_BITS-1:0] write_seen;
  logic                    overflow_sync;
  logic                    overflow_seen;
  logic                    lane_out_of_reset;
  logic                    pointer_live;
  logic                    pointer_down;
  logic                    lane_ready;
  logic                    flushing;
  logic                    pop_accepted;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_binary_plus;
  logic [POINTER_BITS-1:0] read_gray_plus;
  logic [POINTER_BITS-1:0] follow_binary;
  logic [EB_DEPTH-1:0]     follow_select;

  // SYNCHRONIZERS
  rdp_sync #(
    .WIDTH(POINTER_BITS)
  ) u_write_sync (
    .clk(clk),
    .d(write_gray),
    .q(write_sync)
  );

  rdp_sync #(
    .WIDTH(1)
  ) u_overflow_sync (
    .clk(clk),
    .d(overflow_toggle),
    .q(overflow_sync)
  );

  rdp_sync #(
    .WIDTH(1)
  ) u_lane_reset_sync (
    .clk(clk),
    .d(lane_rst_sync_n),
    .q(lane_out_of_reset)
  );

  // A lane reset moves the write pointer to its first code, and the pointer's synchronizer can show that
  // jump, or a mix of the two codes, as written bursts. pointer_rst_n falls at the lane edge of the jump,
  // and this reset state is asserted by it asynchronously, so it stops the read side before the jump can
  // pass the two synchronizer flops, and is released through two flops. While it is asserted, burst status
  // is held at 0 and overflow is masked. A flop that samples its assertion takes either 0 or what it would
  // have taken without the reset, which only describes bursts written before it.
  rdp_reset_sync u_pointer_reset_sync (
    .clk(clk),
    .rst_n(pointer_rst_n),
    .scan_mode(1'b0),
    .rst_sync_n(pointer_live)
  );

  // It is asserted for at least two edges, so a register always shows it to the channel, also for a lane
  // reset too short for the level synchronizer above. A lane reset while the lane clock stops shows through
  // that synchronizer alone.
  // Arrivals are held at 0 by this register, not by the reset state itself: the channel stops judging the
  // lane (any_lane_in_reset, registered once from lane_in_reset) in the cycle in which burst_arrived is first
  // held, so a burst written before the reset and counted in the edges between is still counted. The jump
  // reaches burst_arrived two edges after the first synchronizer flop takes it. The reset state falls within
  // the crossing's 750 ps bound of the same lane edge, so this register has risen one edge after that flop's
  // edge at the latest, and holds the jump off.
  always_ff @(posedge clk) begin
    pointer_down <= ~pointer_live;
  end

  assign lane_in_reset = ~lane_out_of_reset | pointer_down;

  // POP CONTROL
  assign flushing = flush | ~rst_n;
  assign pop_accepted = pop & burst_avail & ~flushing;

  // NEXT READ POINTER
  // While flushing, the read pointer takes the synchronized write pointer, which empties the buffer.
  always_comb begin
    read_binary_plus = (read_binary == LAST) ? FIRST : read_binary + 1'b1;
    read_gray_plus = gray(read_binary_plus);

    follow_binary[POINTER_BITS-1] = write_sync[POINTER_BITS-1];
    for (int position = POINTER_BITS - 2; position >= 0; position--) begin
      follow_binary[position] = follow_binary[position+1] ^ write_sync[position];
    end

    for (int index = 0; index < EB_DEPTH; index++) begin
      follow_select[index] = (write_sync == gray(FIRST + POINTER_BITS'(index))) |
                             (write_sync == gray(FIRST + POINTER_BITS'(index + EB_DEPTH)));
    end
  end

  // READ POINTER
  always_ff @(posedge clk) begin
    if (flushing) begin
      read_binary <= follow_binary;
      read_gray <= write_sync;
      read_select <= follow_select;
    end else if (pop_accepted) begin
      read_binary <= read_binary_plus;
      read_gray <= read_gray_plus;
      read_select <= {read_select[EB_DEPTH-2:0], read_select[EB_DEPTH-1]};
    end
  end

  // BURST STATUS
  // burst_avail is compared with the pointer after this cycle's pop. A compare with the old
  // pointer would let a lone burst be popped twice. A pop already decided completes with its data.
  always_ff @(posedge clk) begin
    if (flushing | ~pointer_live) begin
      burst_avail <= 1'b0;
    end else if (pop_accepted) begin
      burst_avail <= (write_sync != read_gray_plus);
    end else begin
      burst_avail <= (write_sync != read_gray);
    end
  end

  always_ff @(posedge clk) begin
    write_seen <= write_sync;
    burst_arrived <= (write_sync != write_seen) & ~pointer_down;
  end

  // OVERFLOW
  // Pulses are masked until one cycle after the lane leaves reset, because a lane reset clears
  // the toggle only one lane edge before it releases. They are also masked while flushing. The
  // read pointer then jumps, and the write side can see a stale or mixed code and drop a burst
  // that the read side drops anyway.
  always_ff @(posedge clk) begin
    lane_ready <= lane_out_of_reset & pointer_live;
    overflow_seen <= overflow_sync;
    overflow <= (overflow_sync ^ overflow_seen) & lane_out_of_reset & pointer_live & lane_ready & ~flushing;
  end

  // READ REGISTER
  // The data loads every cycle from the entry at the read pointer, which is the popped entry in the
  // cycle of a pop. Without an enable the late pop input drives only the pointer and the valid.
  always_ff @(posedge clk) begin
    read_valid <= pop_accepted;
    read_data <= read_entry_data;
    read_dmi <= read_entry_dmi;
    read_mode <= pop_mode;
  end

endmodule
