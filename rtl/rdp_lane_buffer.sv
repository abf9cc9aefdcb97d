// Elastic buffer entries with the write pointer and full check on the lane clock.
module rdp_lane_buffer
  import rdp_pkg::*;
(
  input  logic                    write_clk,
  input  logic                    write_rst_n,
  input  logic                    scan_en,
  input  logic                    burst_valid,
  input  logic [BURST_BITS-1:0]   burst_data,
  input  logic [DMI_BITS-1:0]     burst_dmi,
  input  logic [POINTER_BITS-1:0] read_gray,        // core_clk
  input  logic [EB_DEPTH-1:0]     read_select,      // core_clk
  output logic [POINTER_BITS-1:0] write_gray,
  output logic                    overflow_toggle,
  output logic                    write_running,      // 0 from the edge at which a reset moves the pointer
  output logic [BURST_BITS-1:0]   read_entry_data,
  output logic [DMI_BITS-1:0]     read_entry_dmi
);

  localparam int ENTRY_BITS = BURST_BITS + DMI_BITS;
  localparam logic [POINTER_BITS-1:0] FIRST = POINTER_BITS'(POINTER_FIRST);
  localparam logic [POINTER_BITS-1:0] LAST = POINTER_BITS'(POINTER_FIRST + 2 * EB_DEPTH - 1);
  localparam logic [POINTER_BITS-1:0] HALF = POINTER_BITS'(EB_DEPTH);

  function automatic logic [POINTER_BITS-1:0] gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  logic [POINTER_BITS-1:0] read_sync;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_binary_next;
  logic [POINTER_BITS-1:0] full_binary_next;
  logic [POINTER_BITS-1:0] full_gray;               // read pointer at which the buffer is full
  logic [EB_DEPTH-1:0]     write_select;
  logic                    full;
  logic                    write_burst;
  logic [EB_DEPTH-1:0]     entry_clk;
  logic [ENTRY_BITS-1:0]   entry [EB_DEPTH];
  logic [ENTRY_BITS-1:0]   read_entry;

  // READ POINTER SYNCHRONIZER
  rdp_sync #(
    .WIDTH(POINTER_BITS)
  ) u_read_sync (
    .clk(write_clk),
    .d(read_gray),
    .q(read_sync)
  );

  // FULL CHECK
  assign full = (read_sync == full_gray);
  assign write_burst = burst_valid & ~full;

  // WRITE POINTER
  always_comb begin
    write_binary_next = (write_binary == LAST) ? FIRST : write_binary + 1'b1;
    full_binary_next = (write_binary_next >= FIRST + HALF) ? write_binary_next - HALF : write_binary_next + HALF;
  end

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_binary <= FIRST;
      write_gray <= gray(FIRST);
      full_gray <= gray(FIRST + HALF);
      write_select <= EB_DEPTH'(1);
    end else if (write_burst) begin
      write_binary <= write_binary_next;
      write_gray <= gray(write_binary_next);
      full_gray <= gray(full_binary_next);
      write_select <= {write_select[EB_DEPTH-2:0], write_select[EB_DEPTH-1]};
    end
  end

  // RESET STATE FOR THE READ SIDE
  // Falls at the edge at which the write pointer takes its reset code and rises one edge after the reset
  // ends. The read side takes it as an asynchronous reset, so that it never reads the pointer's jump.
  always_ff @(posedge write_clk) begin
    write_running <= write_rst_n;
  end

  // OVERFLOW
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      overflow_toggle <= 1'b0;
    end else if (burst_valid & full) begin
      overflow_toggle <= ~overflow_toggle;
    end
  end

  // ENTRIES
  for (genvar index = 0; index < EB_DEPTH; index++) begin : g_entry
    logic [ENTRY_BITS-1:0] stored;

    rdp_clock_gate u_clock_gate (
      .clk(write_clk),
      .enable(write_burst & write_select[index]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      stored <= {burst_dmi, burst_data};
    end

    assign entry[index] = stored;
  end

  // READ MUX
  // This feeds the core-side read register directly. The selected entry is stable there,
  // because it was written before the synchronized write pointer showed it.
  always_comb begin
    read_entry = '0;
    for (int index = 0; index < EB_DEPTH; index++) begin
      read_entry = read_entry | (entry[index] & {ENTRY_BITS{read_select[index]}});
    end
  end

  assign read_entry_data = read_entry[BURST_BITS-1:0];
  assign read_entry_dmi = read_entry[ENTRY_BITS-1:BURST_BITS];

endmodule
