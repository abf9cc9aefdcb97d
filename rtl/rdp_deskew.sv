// Pop sequencing in due order, arrival check, drain, quiet period and settings copy of one channel.
module rdp_deskew
  import rdp_pkg::*;
(
  input  logic                                      core_clk,
  input  logic                                      core_rst_n,
  input  logic                                      scan_en,

  input  logic [1:0]                                lane_burst_avail,
  input  logic [1:0]                                lane_burst_arrived,
  input  logic [1:0]                                lane_overflow,
  input  logic                                      any_lane_in_reset,
  output logic                                      lane_pop,
  output logic [1:0]                                lane_pop_mode,
  output logic                                      lane_flush,

  input  logic                                      channel_enable,
  input  logic                                      check_enable,
  input  logic [SET_POINTS-1:0][6:0]                set_point_latency,
  input  logic [SET_POINTS-1:0]                     set_point_odd,
  input  logic [SET_POINTS-1:0][1:0]                set_point_mode,
  input  logic [1:0][3:0]                           lane_offset,
  output logic [SET_POINTS-1:0][6:0]                latency,
  output logic [SET_POINTS-1:0]                     odd_four,
  output logic [SET_POINTS-1:0][1:0]                dmi_mode,

  input  logic                                      pending,
  input  logic                                      order_violation,
  input  logic [READ_COUNT_BITS-1:0]                read_count,
  input  logic [READ_COUNT_BITS-1:0]                read_count_next,
  input  logic [ISSUE_QUEUE_DEPTH-1:0][DUE_BITS-1:0] even_due,
  input  logic [ISSUE_QUEUE_DEPTH-1:0]              odd_four_queued,
  input  logic [ISSUE_QUEUE_DEPTH-1:0][1:0]         mode_queued,
  input  logic [ISSUE_QUEUE_DEPTH-1:0]              even_first_queued,
  input  logic [ISSUE_QUEUE_DEPTH-1:0]              overdue_queued,
  input  logic [READ_COUNT_BITS-1:0]                reads_done,
  output logic [DUE_BITS-1:0]                       now,
  output logic [READ_COUNT_BITS-1:0]                odd_popped,
  output logic [READ_COUNT_BITS-1:0]                odd_popped_next,

  output logic                                      pop_valid,
  output logic                                      pop_virtual,
  output logic                                      pop_odd,
  output logic [SLOT_BITS-1:0]                      pop_slot,

  output logic                                      active,
  output logic                                      draining,
  output logic                                      draining_next,
  output logic [1:0]                                arrival_error,
  output logic                                      order_error,
  output logic [1:0]                                measured_valid,
  output logic [1:0][5:0]                           measured_offset
);

  // CYCLE COUNTER
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      now <= '0;
    else
      now <= now + DUE_BITS'(1);
  end

  // SETTINGS COPY
  // The copy is not reset. It is used only while the channel is active or finishing reads, and it is
  // always taken before that.
  logic            check;
  logic [1:0][3:0] offset;
  logic [3:0]      largest_offset;
  logic            nothing_held;
  logic            copy;
  logic            active_next;
  logic            settings_clk;

  assign nothing_held = (read_count == reads_done) & ~pending;
  assign copy = channel_enable & ~active & nothing_held & ~(|lane_burst_avail) & ~draining & ~any_lane_in_reset;
  assign active_next = channel_enable & (active | copy);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      active <= 1'b0;
    else
      active <= active_next;
  end

  rdp_clock_gate u_settings_gate (
    .clk(core_clk),
    .enable(copy),
    .test_enable(scan_en),
    .gated_clk(settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    check <= check_enable;
    offset <= lane_offset;
    largest_offset <= (lane_offset[0] > lane_offset[1]) ? lane_offset[0] : lane_offset[1];
    latency <= set_point_latency;
    odd_four <= set_point_odd;
    dmi_mode <= set_point_mode;
  end

  // WINDOW FILL
  // The window holds the halves due soon in due order, starting with the next one to pop. The fill
  // pointer walks the queue and adds a half once it is due within WINDOW_LEAD cycles. A read that is
  // not in the queue yet was accepted in the last cycle or later and is due at least seven cycles
  // ahead, so it can never belong in front of a half already in the window. The half at the pointer is
  // looked up into a register and added from there, so two halves are never added in consecutive
  // cycles, which keeps up with halves that are due two cycles apart.
  logic [READ_COUNT_BITS-1:0]   fill_even;
  logic [READ_COUNT_BITS-1:0]   fill_odd;
  logic                         fill_is_odd;
  logic [QUEUE_INDEX_BITS-1:0]  fill_index;
  logic [DUE_BITS-1:0]          fill_even_due;
  logic                         fill_odd_four;
  logic [1:0]                   fill_entry_mode;
  logic                         fill_order;
  logic                         fill_overdue;
  logic                         stepped_order;
  logic                         candidate_valid;
  logic                         candidate_overdue; // OVERDUE_AGE or more cycles past due
  logic                         candidate_odd;
  logic [DUE_BITS-1:0]          candidate_due;
  logic [1:0]                   candidate_mode;
  logic [DUE_BITS-1:0]          fill_limit;        // now plus WINDOW_LEAD
  logic signed [DUE_BITS-1:0]   fill_slack;
  logic                         append;
  logic [READ_COUNT_BITS-1:0]   stepped_even;
  logic [READ_COUNT_BITS-1:0]   stepped_odd;
  logic                         stepped_is_odd;
  logic                         staying_is_odd;
  logic [WINDOW_INDEX_BITS:0]   window_count;
  logic [WINDOW_INDEX_BITS-1:0] window_head;
  logic [WINDOW_INDEX_BITS-1:0] window_tail;

  assign fill_index = fill_is_odd ? fill_odd[QUEUE_INDEX_BITS-1:0] : fill_even[QUEUE_INDEX_BITS-1:0];
  assign stepped_even = fill_even + READ_COUNT_BITS'(!fill_is_odd);
  assign stepped_odd = fill_odd + READ_COUNT_BITS'(fill_is_odd);

  always_comb begin
    fill_even_due = '0;
    fill_odd_four = 1'b0;
    fill_entry_mode = '0;
    fill_order = 1'b0;
    fill_overdue = 1'b0;
    stepped_order = 1'b0;
    for (int entry = 0; entry < ISSUE_QUEUE_DEPTH; entry++) begin
      fill_even_due = fill_even_due | (even_due[entry] & {DUE_BITS{fill_index == QUEUE_INDEX_BITS'(entry)}});
      fill_odd_four = fill_odd_four | (odd_four_queued[entry] & (fill_index == QUEUE_INDEX_BITS'(entry)));
      fill_entry_mode = fill_entry_mode | (mode_queued[entry] & {2{fill_index == QUEUE_INDEX_BITS'(entry)}});
      fill_overdue = fill_overdue | (overdue_queued[entry] & (fill_index == QUEUE_INDEX_BITS'(entry)));
      fill_order = fill_order | (even_first_queued[entry] & (fill_even[QUEUE_INDEX_BITS-1:0] == QUEUE_INDEX_BITS'(entry)));
      stepped_order = stepped_order | (even_first_queued[entry] & (stepped_even[QUEUE_INDEX_BITS-1:0] == QUEUE_INDEX_BITS'(entry)));
    end
  end

  rdp_half_order u_stepped_order (
    .even_count(stepped_even),
    .odd_count(stepped_odd),
    .read_count(read_count),
    .even_first(fill_is_odd ? fill_order : stepped_order),
    .odd(stepped_is_odd)
  );

  rdp_half_order u_staying_order (
    .even_count(fill_even),
    .odd_count(fill_odd),
    .read_count(read_count),
    .even_first(fill_order),
    .odd(staying_is_odd)
  );

  // The candidate is the half at the pointer as it was in the last cycle. It is stale after an add or
  // after a new read changed the parity at the pointer. A half that waited behind a full window may be
  // long past due. Once its read is marked overdue its due cycle is not compared, and before that the
  // compare is in range.
  assign fill_slack = fill_limit - candidate_due;
  assign append = candidate_valid & (candidate_odd == fill_is_odd) & (candidate_overdue | ~fill_slack[DUE_BITS-1]) &
                  (window_count != (WINDOW_INDEX_BITS + 1)'(WINDOW_DEPTH));

  always_ff @(posedge core_clk) begin
    fill_limit <= now + DUE_BITS'(WINDOW_LEAD + 1);
    candidate_odd <= fill_is_odd;
    candidate_due <= fill_even_due + (fill_is_odd ? (fill_odd_four ? DUE_BITS'(4) : DUE_BITS'(2)) : '0);
    candidate_mode <= fill_entry_mode;
    candidate_overdue <= fill_overdue;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fill_even <= '0;
      fill_odd <= '0;
      fill_is_odd <= 1'b0;
      candidate_valid <= 1'b0;
    end else if (append) begin
      fill_even <= stepped_even;
      fill_odd <= stepped_odd;
      fill_is_odd <= stepped_is_odd;
      candidate_valid <= 1'b0;
    end else begin
      fill_is_odd <= staying_is_odd;
      candidate_valid <= fill_odd != read_count;
    end
  end

  // WINDOW
  logic [WINDOW_DEPTH-1:0][DUE_BITS-1:0] window_due;
  logic [WINDOW_DEPTH-1:0]               window_odd;
  logic [WINDOW_DEPTH-1:0][1:0]          window_mode;

  assign window_tail = window_head + window_count[WINDOW_INDEX_BITS-1:0];

  for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_window
    logic                entry_clk;
    logic [DUE_BITS-1:0] stored_due;
    logic                stored_odd;
    logic [1:0]          stored_mode;

    rdp_clock_gate u_clock_gate (
      .clk(core_clk),
      .enable(append & (window_tail == WINDOW_INDEX_BITS'(entry))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_due <= candidate_due;
      stored_odd <= candidate_odd;
      stored_mode <= candidate_mode;
    end

    assign window_due[entry] = stored_due;
    assign window_odd[entry] = stored_odd;
    assign window_mode[entry] = stored_mode;
  end

  // HEAD HALF
  logic                          head_odd;
  logic [DUE_BITS-1:0]           head_due;
  logic [1:0]                    head_mode;
  logic [1:0]                    second_mode;
  logic [DUE_BITS-1:0]           pop_start;        // now plus one minus the larger lane offset
  logic signed [DUE_BITS-1:0]    head_slack;
  logic                          head_reached;
  logic [WINDOW_INDEX_BITS:0]    overdue_count;    // halves from the head OVERDUE_AGE or more past due

  always_comb begin
    head_odd = 1'b0;
    head_due = '0;
    head_mode = '0;
    second_mode = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      head_odd = head_odd | (window_odd[entry] & (window_head == WINDOW_INDEX_BITS'(entry)));
      head_due = head_due | (window_due[entry] & {DUE_BITS{window_head == WINDOW_INDEX_BITS'(entry)}});
      head_mode = head_mode | (window_mode[entry] & {2{window_head == WINDOW_INDEX_BITS'(entry)}});
      second_mode = second_mode | (window_mode[entry] & {2{window_head + WINDOW_INDEX_BITS'(1) == WINDOW_INDEX_BITS'(entry)}});
    end
  end

  assign head_slack = pop_start - head_due;
  assign head_reached = (window_count != '0) & (~head_slack[DUE_BITS-1] | (overdue_count != '0));

  always_ff @(posedge core_clk) begin
    pop_start <= now + DUE_BITS'(2) - DUE_BITS'(largest_offset);
  end

  // POP
  // With the check on, a half is popped from the first cycle of the later lane's window. A burst that
  // arrives earlier is an error, and a missing one leaves its lane's burst_avail low. Pops are at least
  // two cycles apart like the halves, so the cycle after a pop needs no look-ahead to the next head.
  logic                          pop_ready;
  logic                          virtual_pop;
  logic                          any_pop;
  logic [READ_COUNT_BITS-1:0]    pop_even;
  logic                          even_pop;
  logic                          odd_pop;
  logic [WINDOW_INDEX_BITS:0]    window_count_next;
  logic [WINDOW_INDEX_BITS-1:0]  window_head_next;
  logic [1:0]                    head_mode_next;
  logic                          pop_ready_next;

  assign lane_pop = lane_burst_avail[0] & lane_burst_avail[1] & pop_ready;
  assign virtual_pop = draining & (window_count != '0);
  assign any_pop = lane_pop | virtual_pop;

  assign pop_valid = any_pop;
  assign pop_virtual = virtual_pop;
  assign pop_odd = head_odd;
  assign pop_slot = head_odd ? odd_popped[SLOT_BITS-1:0] : pop_even[SLOT_BITS-1:0];

  assign even_pop = any_pop & ~head_odd;
  assign odd_pop = any_pop & head_odd;
  assign odd_popped_next = odd_popped + READ_COUNT_BITS'(odd_pop);
  assign window_head_next = window_head + WINDOW_INDEX_BITS'(any_pop);

  always_comb begin
    window_count_next = window_count;
    if (append & ~any_pop)
      window_count_next = window_count + (WINDOW_INDEX_BITS + 1)'(1);
    else if (~append & any_pop)
      window_count_next = window_count - (WINDOW_INDEX_BITS + 1)'(1);
  end

  always_comb begin
    if (any_pop)
      head_mode_next = (window_count > (WINDOW_INDEX_BITS + 1)'(1)) ? second_mode : candidate_mode;
    else
      head_mode_next = (window_count != '0) ? head_mode : candidate_mode;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      window_head <= '0;
      window_count <= '0;
      pop_even <= '0;
      odd_popped <= '0;
    end else begin
      window_head <= window_head_next;
      window_count <= window_count_next;
      if (even_pop)
        pop_even <= pop_even + READ_COUNT_BITS'(1);
      odd_popped <= odd_popped_next;
    end
  end

  // OVERDUE HALVES
  // The window is in due order, so the halves that are OVERDUE_AGE or more cycles past due are the first
  // overdue_count from the head. The half after them is checked in every cycle and joins them once it is
  // that old. It is never older than that by more than a few cycles, so its modulo compare is in range. A
  // half added already overdue is the youngest, so every half in the window is then overdue.
  logic [WINDOW_INDEX_BITS:0]    overdue_after;
  logic [WINDOW_INDEX_BITS:0]    overdue_count_next;
  logic [WINDOW_INDEX_BITS-1:0]  boundary;
  logic [DUE_BITS-1:0]           boundary_due;
  logic [DUE_BITS-1:0]           boundary_mark;    // now minus OVERDUE_AGE
  logic [DUE_BITS-1:0]           boundary_late;    // cycles the boundary half is past OVERDUE_AGE
  logic                          boundary_overdue;

  assign boundary = window_head + overdue_count[WINDOW_INDEX_BITS-1:0];

  always_comb begin
    boundary_due = '0;
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      boundary_due = boundary_due | (window_due[entry] & {DUE_BITS{boundary == WINDOW_INDEX_BITS'(entry)}});
    end
  end

  always_ff @(posedge core_clk) begin
    boundary_mark <= now + DUE_BITS'(1) - DUE_BITS'(OVERDUE_AGE);
  end

  assign boundary_late = boundary_mark - boundary_due;
  assign boundary_overdue = (overdue_count < window_count) & ~boundary_late[DUE_BITS-1];
  assign overdue_after = overdue_count + (WINDOW_INDEX_BITS + 1)'(boundary_overdue);

  always_comb begin
    if (append & candidate_overdue)
      overdue_count_next = window_count_next;
    else if (any_pop & (overdue_after != '0))
      overdue_count_next = overdue_after - (WINDOW_INDEX_BITS + 1)'(1);
    else
      overdue_count_next = overdue_after;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      overdue_count <= '0;
    else
      overdue_count <= overdue_count_next;
  end

  // DRAIN AND QUIET PERIOD
  // During a drain every half still scheduled is popped without the lanes, one a cycle as it joins the
  // window, so it reaches the read data buffer in due order behind the halves popped from the lanes.
  logic [1:0]            lane_error;
  logic                  trigger;
  logic [QUIET_BITS-1:0] quiet;
  logic                  flush_previous;
  logic                  ignore;

  assign trigger = (|lane_error) | (|lane_overflow) | order_violation | any_lane_in_reset;
  assign draining_next = trigger | (quiet > QUIET_BITS'(1)) | (draining & (odd_popped_next != read_count_next));
  assign pop_ready_next = ~any_pop & ~draining_next & (window_count_next != '0) & (~check | head_reached);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      quiet <= QUIET_BITS'(QUIET_CYCLES);
    else if (trigger)
      quiet <= QUIET_BITS'(QUIET_CYCLES);
    else if (quiet != '0)
      quiet <= quiet - QUIET_BITS'(1);
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      pop_ready <= 1'b0;
      lane_pop_mode <= 2'd0;
      draining <= 1'b1;
      lane_flush <= 1'b1;
      flush_previous <= 1'b1;
    end else begin
      pop_ready <= pop_ready_next;
      lane_pop_mode <= (window_count_next != '0) ? head_mode_next : 2'd0;
      draining <= draining_next;
      lane_flush <= draining_next | (~active_next & (odd_popped_next == read_count_next));
      flush_previous <= lane_flush;
    end
  end

  // ARRIVAL CHECK
  // A flush moves the lane's read pointer to the write pointer of the same cycle, which also drops the
  // burst that the lane reports in the cycle after, so arrivals are ignored one cycle longer. A lane
  // reset moves the lane's pointers in the cycle it is first seen, which must not count as an error.
  assign ignore = lane_flush | flush_previous | any_lane_in_reset;

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    rdp_arrival_check u_check (
      .core_clk(core_clk),
      .core_rst_n(core_rst_n),
      .burst_arrived(lane_burst_arrived[lane]),
      .lane_pop(lane_pop),
      .ignore(ignore),
      .check_enable(check),
      .offset(offset[lane]),
      .now(now),
      .window_due(window_due),
      .window_head_next(window_head_next),
      .window_count(window_count),
      .overdue_count(overdue_count),
      .error(lane_error[lane]),
      .measured_valid(measured_valid[lane]),
      .measured_offset(measured_offset[lane])
    );
  end

  // ERROR EVENTS
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      arrival_error <= '0;
      order_error <= 1'b0;
    end else begin
      arrival_error <= lane_error;
      order_error <= order_violation;
    end
  end

endmodule
