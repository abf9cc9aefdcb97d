// One x16 channel of the top: issue queue, deskew control, read data buffer and return port.
module rdp_channel
  import rdp_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // READ ISSUE
  input  logic         ri_valid,
  input  logic [7:0]   ri_tag,
  input  logic [1:0]   ri_fsp,
  output logic         ri_ready,

  // READ RETURN
  output logic         rr_valid,
  output logic [127:0] rr_data,
  output logic [7:0]   rr_tag,
  output logic [1:0]   rr_beat,
  output logic         rr_err,
  input  logic         rr_ready,

  // LANES
  input  logic [1:0]   lane_burst_avail,
  input  logic [1:0]   lane_burst_arrived,
  input  logic [1:0]   lane_overflow,
  input  logic [1:0]   lane_out_valid,
  input  logic [255:0] lane_out_data,
  input  logic [1:0]   lane_out_uncorrectable,
  output logic         lane_pop,
  output logic [1:0]   lane_pop_mode,
  output logic         lane_flush,
  input  logic         any_lane_in_reset,

  // SETTINGS
  input  logic         channel_enable,
  input  logic         check_enable,
  input  logic [27:0]  set_point_latency,
  input  logic [3:0]   set_point_odd,
  input  logic [7:0]   set_point_mode,
  input  logic [7:0]   lane_offset,

  // STATUS AND EVENTS
  output logic         active,
  output logic         draining,
  output logic [1:0]   arrival_error,
  output logic         order_error,
  output logic [1:0]   measured_valid,
  output logic [11:0]  measured_offset
);

  logic [SET_POINTS-1:0][6:0]           latency;
  logic [SET_POINTS-1:0]                odd_four;
  logic [SET_POINTS-1:0][1:0]           dmi_mode;
  logic [DUE_BITS-1:0]                  now;
  logic                                 draining_next;
  logic                                 pending;
  logic                                 enqueue;
  logic [7:0]                           enqueue_tag;
  logic                                 even_first;
  logic                                 order_violation;
  logic [READ_COUNT_BITS-1:0]           read_count;
  logic [READ_COUNT_BITS-1:0]           read_count_next;
  logic [ISSUE_QUEUE_DEPTH-1:0][DUE_BITS-1:0] even_due;
  logic [ISSUE_QUEUE_DEPTH-1:0]               odd_four_queued;
  logic [ISSUE_QUEUE_DEPTH-1:0][1:0]          mode_queued;
  logic [ISSUE_QUEUE_DEPTH-1:0]               even_first_queued;
  logic [ISSUE_QUEUE_DEPTH-1:0]               overdue_queued;
  logic [READ_COUNT_BITS-1:0]           odd_popped;
  logic [READ_COUNT_BITS-1:0]           odd_popped_next;
  logic [READ_COUNT_BITS-1:0]           reads_done;
  logic                                 pop_valid;
  logic                                 pop_virtual;
  logic                                 pop_odd;
  logic [SLOT_BITS-1:0]                 pop_slot;
  logic                                 half_valid;
  logic                                 half_odd;
  logic                                 half_odd_next;
  logic [7:0]                           half_tag;
  logic                                 half_error;
  logic [255:0]                         even_data;
  logic [255:0]                         odd_data;
  logic                                 half_done;
  logic                                 read_returned;

  // ISSUE QUEUE
  rdp_issue_queue u_issue_queue (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .ri_valid(ri_valid),
    .ri_tag(ri_tag),
    .ri_fsp(ri_fsp),
    .ri_ready(ri_ready),
    .channel_enable(channel_enable),
    .active(active),
    .draining(draining),
    .draining_next(draining_next),
    .any_lane_in_reset(any_lane_in_reset),
    .latency(latency),
    .odd_four(odd_four),
    .dmi_mode(dmi_mode),
    .now(now),
    .odd_popped(odd_popped),
    .odd_popped_next(odd_popped_next),
    .reads_done(reads_done),
    .pending(pending),
    .enqueue(enqueue),
    .enqueue_tag(enqueue_tag),
    .even_first(even_first),
    .order_violation(order_violation),
    .read_count(read_count),
    .read_count_next(read_count_next),
    .even_due(even_due),
    .odd_four_queued(odd_four_queued),
    .mode_queued(mode_queued),
    .even_first_queued(even_first_queued),
    .overdue_queued(overdue_queued)
  );

  // DESKEW CONTROL
  rdp_deskew u_deskew (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .lane_burst_avail(lane_burst_avail),
    .lane_burst_arrived(lane_burst_arrived),
    .lane_overflow(lane_overflow),
    .any_lane_in_reset(any_lane_in_reset),
    .lane_pop(lane_pop),
    .lane_pop_mode(lane_pop_mode),
    .lane_flush(lane_flush),
    .channel_enable(channel_enable),
    .check_enable(check_enable),
    .set_point_latency(set_point_latency),
    .set_point_odd(set_point_odd),
    .set_point_mode(set_point_mode),
    .lane_offset(lane_offset),
    .latency(latency),
    .odd_four(odd_four),
    .dmi_mode(dmi_mode),
    .pending(pending),
    .order_violation(order_violation),
    .read_count(read_count),
    .read_count_next(read_count_next),
    .even_due(even_due),
    .odd_four_queued(odd_four_queued),
    .mode_queued(mode_queued),
    .even_first_queued(even_first_queued),
    .overdue_queued(overdue_queued),
    .reads_done(reads_done),
    .now(now),
    .odd_popped(odd_popped),
    .odd_popped_next(odd_popped_next),
    .pop_valid(pop_valid),
    .pop_virtual(pop_virtual),
    .pop_odd(pop_odd),
    .pop_slot(pop_slot),
    .active(active),
    .draining(draining),
    .draining_next(draining_next),
    .arrival_error(arrival_error),
    .order_error(order_error),
    .measured_valid(measured_valid),
    .measured_offset(measured_offset)
  );

  // READ DATA BUFFER
  rdp_read_buffer u_read_buffer (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .pop_valid(pop_valid),
    .pop_virtual(pop_virtual),
    .pop_odd(pop_odd),
    .pop_slot(pop_slot),
    .lane_out_valid(lane_out_valid),
    .lane_out_data(lane_out_data),
    .lane_out_uncorrectable(lane_out_uncorrectable),
    .enqueue(enqueue),
    .enqueue_tag(enqueue_tag),
    .even_first(even_first),
    .read_count(read_count),
    .half_done(half_done),
    .read_returned(read_returned),
    .half_valid(half_valid),
    .half_odd(half_odd),
    .half_odd_next(half_odd_next),
    .half_tag(half_tag),
    .half_error(half_error),
    .even_data(even_data),
    .odd_data(odd_data),
    .reads_done(reads_done)
  );

  // RETURN PORT
  rdp_return_port u_return_port (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(scan_en),
    .half_valid(half_valid),
    .half_odd(half_odd),
    .half_odd_next(half_odd_next),
    .half_tag(half_tag),
    .half_error(half_error),
    .even_data(even_data),
    .odd_data(odd_data),
    .half_done(half_done),
    .read_returned(read_returned),
    .rr_valid(rr_valid),
    .rr_data(rr_data),
    .rr_tag(rr_tag),
    .rr_beat(rr_beat),
    .rr_err(rr_err),
    .rr_ready(rr_ready)
  );

endmodule
