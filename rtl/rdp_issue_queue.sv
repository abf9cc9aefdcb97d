// Read-issue register, order check and queue of scheduled reads of one channel.
module rdp_issue_queue
  import rdp_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      scan_en,

  input  logic                                      ri_valid,
  input  logic [7:0]                                ri_tag,
  input  logic [1:0]                                ri_fsp,
  output logic                                      ri_ready,

  input  logic                                      channel_enable,
  input  logic                                      active,
  input  logic                                      draining,
  input  logic                                      draining_next,
  input  logic                                      any_lane_in_reset,
  input  logic [SET_POINTS-1:0][6:0]                latency,           // copied settings
  input  logic [SET_POINTS-1:0]                     odd_four,
  input  logic [SET_POINTS-1:0][1:0]                dmi_mode,
  input  logic [DUE_BITS-1:0]                       now,
  input  logic [READ_COUNT_BITS-1:0]                odd_popped,
  input  logic [READ_COUNT_BITS-1:0]                odd_popped_next,
  input  logic [READ_COUNT_BITS-1:0]                reads_done,

  output logic                                      pending,           // a read is on its way into the queue
  output logic                                      enqueue,
  output logic [7:0]                                enqueue_tag,
  output logic                                      even_first,
  output logic                                      order_violation,
  output logic [READ_COUNT_BITS-1:0]                read_count,
  output logic [READ_COUNT_BITS-1:0]                read_count_next,
  output logic [ISSUE_QUEUE_DEPTH-1:0][DUE_BITS-1:0] even_due,
  output logic [ISSUE_QUEUE_DEPTH-1:0]              odd_four_queued,
  output logic [ISSUE_QUEUE_DEPTH-1:0][1:0]         mode_queued,
  output logic [ISSUE_QUEUE_DEPTH-1:0]              even_first_queued,
  output logic [ISSUE_QUEUE_DEPTH-1:0]              overdue_queued
);

  // ISSUE REGISTER
  logic       accept;
  logic       issue_valid;
  logic [7:0] issue_tag;
  logic [1:0] set_point;

  assign accept = ri_valid & ri_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      issue_valid <= 1'b0;
    else
      issue_valid <= accept;
  end

  always_ff @(posedge core_clk) begin
    issue_tag <= ri_tag;
    set_point <= ri_fsp;
  end

  // DUE CYCLES
  // A read accepted at cycle n is due at n plus the latency of its set point. The sum and its distances
  // to the previous reads are registered before the order check. Those are taken as the queue will be
  // in the next cycle, with the read that is being checked now already in it.
  logic                        last_valid;
  logic                        earlier_valid;
  logic [DUE_BITS-1:0]         last_even_due;
  logic [DUE_BITS-1:0]         last_odd_due;
  logic [DUE_BITS-1:0]         earlier_odd_due;
  logic signed [DUE_BITS-1:0]  last_odd_ahead;
  logic signed [DUE_BITS-1:0]  earlier_odd_ahead;
  logic                        last_passed;
  logic                        earlier_passed;
  logic [DUE_BITS-1:0]         issue_even_due;
  logic [DUE_BITS-1:0]         new_even_due;
  logic [DUE_BITS-1:0]         new_odd_due;
  logic                        new_odd_four;
  logic [1:0]                  new_mode;
  logic                        last_valid_next;
  logic                        earlier_valid_next;
  logic [DUE_BITS-1:0]         last_even_due_next;
  logic [DUE_BITS-1:0]         last_odd_due_next;
  logic [DUE_BITS-1:0]         earlier_odd_due_next;
  logic                        check_last;
  logic                        check_earlier;
  logic signed [DUE_BITS-1:0]  from_last_even;
  logic signed [DUE_BITS-1:0]  from_last_odd;
  logic signed [DUE_BITS-1:0]  from_earlier_odd;

  // Due cycles that have passed can no longer clash, and dropping them keeps the modulo compare in range.
  assign last_odd_ahead = last_odd_due - now;
  assign earlier_odd_ahead = earlier_odd_due - now;
  assign last_passed = last_odd_ahead < 0;
  assign earlier_passed = earlier_odd_ahead < 0;

  assign issue_even_due = now + DUE_BITS'(latency[set_point]);
  assign new_odd_due = new_even_due + (new_odd_four ? DUE_BITS'(4) : DUE_BITS'(2));

  always_comb begin
    if (enqueue) begin
      last_valid_next = 1'b1;
      earlier_valid_next = last_valid & ~last_passed;
      last_even_due_next = new_even_due;
      last_odd_due_next = new_odd_due;
      earlier_odd_due_next = last_odd_due;
    end else begin
      last_valid_next = last_valid & ~last_passed;
      earlier_valid_next = earlier_valid & ~earlier_passed;
      last_even_due_next = last_even_due;
      last_odd_due_next = last_odd_due;
      earlier_odd_due_next = earlier_odd_due;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      enqueue <= 1'b0;
      last_valid <= 1'b0;
      earlier_valid <= 1'b0;
    end else begin
      enqueue <= issue_valid;
      last_valid <= last_valid_next;
      earlier_valid <= earlier_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    last_even_due <= last_even_due_next;
    last_odd_due <= last_odd_due_next;
    earlier_odd_due <= earlier_odd_due_next;
    new_even_due <= issue_even_due;
    new_odd_four <= odd_four[set_point];
    new_mode <= dmi_mode[set_point];
    enqueue_tag <= issue_tag;
    check_last <= last_valid_next;
    check_earlier <= earlier_valid_next;
    from_last_even <= issue_even_due - last_even_due_next;
    from_last_odd <= issue_even_due - last_odd_due_next;
    from_earlier_odd <= issue_even_due - earlier_odd_due_next;
  end

  // ORDER CHECK
  // Only the previous read and the odd half of the one before it can clash with a new read that keeps
  // the rules, because odd halves trail their even halves by at most four cycles.
  logic                       bad;
  logic [READ_COUNT_BITS-1:0] odd_scheduled;
  logic                       even_too_close;
  logic                       odd_too_close;
  logic                       last_odd_near;
  logic                       earlier_odd_near;
  logic                       last_odd_clash;
  logic                       earlier_odd_clash;
  logic                       breaks_order;
  logic                       good;
  logic                       last_odd_at_head;
  logic                       last_odd_unpopped;

  assign odd_scheduled = read_count - odd_popped;

  assign even_too_close = check_last & (from_last_even < 2);
  assign odd_too_close = check_last & (new_odd_four ? (from_last_odd < -2) : (from_last_odd < 0));
  assign last_odd_near = (from_last_odd == 0) | (from_last_odd == 1) | (from_last_odd == -1);
  assign earlier_odd_near = (from_earlier_odd == 0) | (from_earlier_odd == 1) | (from_earlier_odd == -1);
  assign last_odd_clash = check_last & (odd_scheduled != '0) & last_odd_near;
  assign earlier_odd_clash = check_earlier & (odd_scheduled > READ_COUNT_BITS'(1)) & earlier_odd_near;
  assign breaks_order = even_too_close | odd_too_close | last_odd_clash | earlier_odd_clash;

  assign order_violation = enqueue & ~bad & breaks_order;
  assign good = enqueue & ~bad & ~breaks_order;

  // The order bit of a read tells that its even half is due before the odd half of the previous read.
  // It is set only while that odd half is still to be popped, so pops and releases that already went
  // odd first never see it change.
  assign last_odd_unpopped = (odd_popped != read_count) & ~((odd_popped_next != odd_popped) & last_odd_at_head);
  assign last_odd_at_head = odd_popped == read_count - READ_COUNT_BITS'(1);
  assign even_first = good & check_last & (from_last_odd < 0) & last_odd_unpopped;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      bad <= 1'b0;
    else
      bad <= order_violation | (bad & draining);
  end

  // QUEUE
  logic [QUEUE_INDEX_BITS-1:0] new_index;

  assign new_index = read_count[QUEUE_INDEX_BITS-1:0];
  assign read_count_next = read_count + READ_COUNT_BITS'(enqueue);
  assign pending = issue_valid | enqueue;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      read_count <= '0;
    else
      read_count <= read_count_next;
  end

  // OVERDUE READS
  // In training a half can wait for its burst without limit, and a due cycle compared modulo 2**DUE_BITS
  // would then seem to lie ahead again. A read is marked overdue from the cycle in which its even half is
  // OVERDUE_AGE + 4 cycles past due, so both its halves are then at least OVERDUE_AGE cycles past due. The
  // mark is found by an equal compare, which every read meets, because it enters the queue before its due
  // cycle. The even half of a read that is not marked is due at most OVERDUE_AGE + 3 cycles ago, well
  // within the range of the modulo compare.
  logic [DUE_BITS-1:0] overdue_mark;               // now minus OVERDUE_AGE + 3

  always_ff @(posedge core_clk) begin
    overdue_mark <= now - DUE_BITS'(OVERDUE_AGE + 2);
  end

  for (genvar index = 0; index < ISSUE_QUEUE_DEPTH; index++) begin : g_entry
    logic                entry_clk;
    logic [DUE_BITS-1:0] stored_due;
    logic                stored_odd_four;
    logic [1:0]          stored_mode;
    logic                stored_even_first;

    rdp_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(enqueue & (new_index == QUEUE_INDEX_BITS'(index))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_due <= new_even_due;
      stored_odd_four <= new_odd_four;
      stored_mode <= new_mode;
      stored_even_first <= even_first;
    end

    always_ff @(posedge core_clk) begin
      if (!core_rst_n | (enqueue & (new_index == QUEUE_INDEX_BITS'(index))))
        overdue_queued[index] <= 1'b0;
      else if (stored_due == overdue_mark)
        overdue_queued[index] <= 1'b1;
    end

    assign even_due[index] = stored_due;
    assign odd_four_queued[index] = stored_odd_four;
    assign mode_queued[index] = stored_mode;
    assign even_first_queued[index] = stored_even_first;
  end

  // READY
  // Room is kept for the reads in the two registers ahead of the queue and for one accepted now.
  logic [READ_COUNT_BITS-1:0] queue_used;
  logic [READ_COUNT_BITS-1:0] slots_used;
  logic                       room_for_one;
  logic                       room_for_two;

  assign queue_used = read_count_next - odd_popped + READ_COUNT_BITS'(issue_valid);
  assign slots_used = read_count_next - reads_done + READ_COUNT_BITS'(issue_valid);
  assign room_for_one = (queue_used < READ_COUNT_BITS'(ISSUE_QUEUE_DEPTH)) & (slots_used < READ_COUNT_BITS'(SLOTS));
  assign room_for_two = (queue_used < READ_COUNT_BITS'(ISSUE_QUEUE_DEPTH - 1)) & (slots_used < READ_COUNT_BITS'(SLOTS - 1));

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      ri_ready <= 1'b0;
    else
      ri_ready <= channel_enable & active & ~draining_next & ~any_lane_in_reset & (accept ? room_for_two : room_for_one);
  end

endmodule
