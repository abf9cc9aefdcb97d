// Arrival window check and measured offset of one lane of a channel.
module rdp_arrival_check
  import rdp_pkg::*;
(
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,

  input  logic                                  burst_arrived,
  input  logic                                  lane_pop,
  input  logic                                  ignore,            // lane data is being dropped
  input  logic                                  check_enable,
  input  logic [3:0]                            offset,
  input  logic [DUE_BITS-1:0]                   now,

  input  logic [WINDOW_DEPTH-1:0][DUE_BITS-1:0] window_due,
  input  logic [WINDOW_INDEX_BITS-1:0]          window_head_next,
  input  logic [WINDOW_INDEX_BITS:0]            window_count,
  input  logic [WINDOW_INDEX_BITS:0]            overdue_count,     // halves from the head OVERDUE_AGE or more past due

  output logic                                  error,
  output logic                                  measured_valid,
  output logic [5:0]                            measured_offset
);

  // TARGET HALF
  // The lane's bursts that are counted and not yet popped belong to the first halves of the window, so
  // the oldest half without a burst of this lane is the entry that many places behind the head.
  logic [WINDOW_INDEX_BITS:0]   held;            // bursts counted and not popped
  logic [WINDOW_INDEX_BITS:0]   held_next;
  logic [WINDOW_INDEX_BITS-1:0] target;
  logic [DUE_BITS-1:0]          window_start;    // now minus offset
  logic [DUE_BITS-1:0]          target_due;
  logic                         target_known;
  logic                         target_overdue;  // lateness is OVERDUE_AGE minus offset or more, and not compared
  logic signed [DUE_BITS-1:0]   lateness;        // cycles since the target's window opened

  assign target_known = held < window_count;
  assign target_overdue = held < overdue_count;

  always_comb begin
    target_due = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      target_due = target_due | (window_due[entry] & {DUE_BITS{target == WINDOW_INDEX_BITS'(entry)}});
    end
  end

  assign lateness = window_start - target_due;

  always_ff @(posedge core_clk) begin
    window_start <= now + DUE_BITS'(1) - DUE_BITS'(offset);
  end

  // CHECK
  // A burst whose half is not in the window yet is due more than six cycles ahead, so it is early. A target
  // half in the window is never more than six cycles early, so a half that is not overdue gives a lateness
  // within the range of the modulo difference.
  logic counted;
  logic taken;
  logic in_window;
  logic early;
  logic missing;
  logic unexpected;

  assign counted = burst_arrived & ~ignore;
  assign taken = counted & target_known;
  assign early = ~target_overdue & (lateness < 0);
  assign in_window = ~target_overdue & ((lateness == 0) | (lateness == 1));
  assign unexpected = counted & ~(target_known & in_window);
  assign missing = ~counted & ~ignore & target_known & ~early & (target_overdue | (lateness != 0));
  assign error = check_enable & (unexpected | missing);

  always_comb begin
    if (ignore)
      held_next = '0;
    else if (counted & ~lane_pop)
      held_next = held + (WINDOW_INDEX_BITS + 1)'(1);
    else if (~counted & lane_pop)
      held_next = held - (WINDOW_INDEX_BITS + 1)'(1);
    else
      held_next = held;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held <= '0;
      target <= '0;
    end else begin
      held <= held_next;
      target <= window_head_next + held_next[WINDOW_INDEX_BITS-1:0];
    end
  end

  // MEASURED OFFSET
  logic signed [DUE_BITS-1:0] arrival;          // arrival minus due cycle
  logic [5:0]                 arrival_limited;

  assign arrival = lateness + DUE_BITS'(offset);

  always_comb begin
    if (target_overdue | (arrival > 31))
      arrival_limited = 6'd31;
    else if (arrival < -32)
      arrival_limited = 6'd32;
    else
      arrival_limited = arrival[5:0];
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      measured_valid <= 1'b0;
      measured_offset <= '0;
    end else begin
      measured_valid <= taken;
      if (taken)
        measured_offset <= arrival_limited;
    end
  end

endmodule
