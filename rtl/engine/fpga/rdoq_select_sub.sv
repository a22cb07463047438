module rdoq_select_sub #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a0,
  input  logic [WIDTH-1:0] a1,
  input  logic             select,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] difference
);

  // the select sits in the carry cell's own lut. The lut takes b on A, the
  // select on B and the two minuends on C and D, and gives ~b ^ minuend as
  // the propagate. Where C and D are low it reduces to ~b, which is also the
  // generate whenever the two addends agree, so the same table serves both.
  localparam int CELLS = (WIDTH + 1) / 2;
  localparam logic [15:0] INIT = 16'hA965;

  logic [2*CELLS-1:0] a0_bits, a1_bits, b_bits, difference_bits;
  logic [CELLS:0] carry;

  assign a0_bits = (2*CELLS)'(a0);
  assign a1_bits = (2*CELLS)'(a1);
  assign b_bits = (2*CELLS)'(b);
  assign carry[0] = 1'b1;
  assign difference = difference_bits[WIDTH-1:0];

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(
      .INIT0(INIT),
      .INIT1(INIT),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(b_bits[2*i]), .B0(select), .C0(a0_bits[2*i]), .D0(a1_bits[2*i]),
      .A1(b_bits[2*i+1]), .B1(select), .C1(a0_bits[2*i+1]), .D1(a1_bits[2*i+1]),
      .S0(difference_bits[2*i]), .S1(difference_bits[2*i+1]),
      .COUT(carry[i+1])
    );
  end

endmodule
