// Two-way select whose late select input meets one library gate per bit, so synthesis keeps it last.
module rdp_late_select #(
  parameter int WIDTH = 1
) (
  input  logic             select,
  input  logic             select_low,   // the inverse of select
  input  logic [WIDTH-1:0] when_high,
  input  logic [WIDTH-1:0] when_low,
  output logic [WIDTH-1:0] out
);

  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_bit
    AO22x1_ASAP7_75t_R u_cell (
      .A1(select),
      .A2(when_high[bit_index]),
      .B1(select_low),
      .B2(when_low[bit_index]),
      .Y(out[bit_index])
    );
  end

endmodule
