// Read-return port of one channel, a registered-ready output stage with one skid entry.
module rdp_return_port (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,

  input  logic         half_valid,
  input  logic         half_odd,
  input  logic         half_odd_next,
  input  logic [7:0]   half_tag,
  input  logic         half_error,
  input  logic [255:0] even_data,
  input  logic [255:0] odd_data,
  output logic         half_done,
  output logic         read_returned,

  output logic         rr_valid,
  output logic [127:0] rr_data,
  output logic [7:0]   rr_tag,
  output logic [1:0]   rr_beat,
  output logic         rr_err,
  input  logic         rr_ready
);

  // CHANNEL SIDE
  // The channel sends a transfer in every cycle in which it holds a half and the skid entry is empty, so
  // that the port register or the skid entry can always take it. Nothing here depends on rr_ready.
  logic         send;
  logic         first_sent;   // the first transfer of the held half has been sent
  logic         skid_valid;
  logic [127:0] transfer;

  assign send = half_valid & ~skid_valid;
  assign half_done = send & first_sent;

  // BANK SELECT
  // The transfer select has its own register, so the 128-bit fanout stays off first_sent.
  logic       first_sent_next;
  logic [3:0] part;   // even first, even second, odd first, odd second

  assign first_sent_next = send ? ~first_sent : first_sent;
  assign transfer = (even_data[127:0] & {128{part[0]}}) | (even_data[255:128] & {128{part[1]}}) |
                    (odd_data[127:0] & {128{part[2]}}) | (odd_data[255:128] & {128{part[3]}});

  always_ff @(posedge core_clk) begin
    part <= {half_odd_next & first_sent_next, half_odd_next & ~first_sent_next,
             ~half_odd_next & first_sent_next, ~half_odd_next & ~first_sent_next};
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      first_sent <= 1'b0;
    else
      first_sent <= first_sent_next;
  end

  // PORT SIDE
  // The port register is free when it is empty or its transfer is taken. A free port register takes the
  // skid entry if it is full, else the transfer sent in this cycle; a sent transfer that finds the port
  // register held goes into the skid entry. rr_ready reaches only the port register's load selects, the
  // skid's valid bit and the handshake register.
  // rr_ready arrives late, so every register that it reaches selects with it last, in one library gate
  // (rdp_late_select): between what the register takes when the transfer on the port is taken (offer) and
  // what it takes when rr_ready is low (held, which is the offer while the port is empty). Synthesis left
  // to itself merged rr_ready with rr_valid and the send into four gates ahead of the registers.
  logic [127:0] skid_data;
  logic [7:0]   skid_tag;
  logic [1:0]   skid_beat;
  logic         skid_err;
  logic         ready_low;
  logic         offer_valid;   // the skid entry or a sent transfer is there to load
  logic [127:0] offer_data;
  logic [10:0]  offer_info;    // error bit, beat and tag
  logic [11:0]  offer_state;
  logic [11:0]  held_state;
  logic [127:0] held_data;
  logic [11:0]  state_next;
  logic [127:0] data_next;
  logic [1:0]   handshake_next;

  assign ready_low = ~rr_ready;
  assign offer_valid = skid_valid | send;
  assign offer_data = skid_valid ? skid_data : transfer;
  assign offer_info = ~offer_valid ? {rr_err, rr_beat, rr_tag} :
                      skid_valid ? {skid_err, skid_beat, skid_tag} : {half_error, half_odd, first_sent, half_tag};
  assign offer_state = core_rst_n ? {offer_valid, offer_info} : '0;
  assign held_state = ~core_rst_n ? '0 : rr_valid ? {1'b1, rr_err, rr_beat, rr_tag} : {offer_valid, offer_info};
  assign held_data = rr_valid ? rr_data : offer_data;

  rdp_late_select #(.WIDTH(12)) u_state_select (
    .select(rr_ready),
    .select_low(ready_low),
    .when_high(offer_state),
    .when_low(held_state),
    .out(state_next)
  );

  rdp_late_select #(.WIDTH(128)) u_data_select (
    .select(rr_ready),
    .select_low(ready_low),
    .when_high(offer_data),
    .when_low(held_data),
    .out(data_next)
  );

  // The handshake of a last transfer, and a transfer that meets a full port register, with the core reset.
  rdp_late_select #(.WIDTH(2)) u_handshake_select (
    .select(rr_ready),
    .select_low(ready_low),
    .when_high({core_rst_n & rr_valid & (rr_beat == 2'd3), 1'b0}),
    .when_low({1'b0, core_rst_n & rr_valid & offer_valid}),
    .out(handshake_next)
  );

  always_ff @(posedge core_clk) begin
    {rr_valid, rr_err, rr_beat, rr_tag} <= state_next;
    skid_valid <= handshake_next[0];
  end

  always_ff @(posedge core_clk) begin
    if (send) begin
      skid_tag <= half_tag;
      skid_beat <= {half_odd, first_sent};
      skid_err <= half_error;
    end
  end

  // HANDSHAKE COUNT
  // The port handshake of a read's last transfer is registered before the read buffer counts it, so a
  // slot is freed one cycle after that handshake.
  always_ff @(posedge core_clk) begin
    read_returned <= handshake_next[1];
  end

  // DATA REGISTERS
  // rr_ready reaches no clock gate, whose enable check at the gate's early clock would leave the 600 ps
  // port budget no room. The port data gate opens whenever a transfer could load, and the register holds
  // through its select while its transfer is not taken. The skid data register takes every sent transfer,
  // since its contents matter only while skid_valid is set, and then nothing is sent.
  logic port_clk;
  logic skid_clk;

  rdp_clock_gate u_data_gate (
    .clk(core_clk),
    .enable(offer_valid),
    .test_enable(scan_en),
    .gated_clk(port_clk)
  );

  rdp_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(send),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge port_clk) begin
    rr_data <= data_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= transfer;
  end

endmodule
