module rdoq_gated_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             enable,
  output logic [WIDTH-1:0] sum
);

  // the gate sits in the carry cell's own lut, which yosys leaves as a
  // separate lut before the adder. With D high the lut gives
  // a ^ (b & enable) as the propagate, and its two-input part gives a as the
  // generate, which is the carry whenever the two addends agree.
  localparam int CELLS = (WIDTH + 1) / 2;
  localparam logic [15:0] INIT = 16'h6AAA;

  logic [2*CELLS-1:0] a_bits, b_bits, sum_bits;
  logic [CELLS:0] carry;

  assign a_bits = (2*CELLS)'(a);
  assign b_bits = (2*CELLS)'(b);
  assign carry[0] = 1'b0;
  assign sum = sum_bits[WIDTH-1:0];

  for (genvar i = 0; i < CELLS; i++) begin : g_cell
    CCU2C #(
      .INIT0(INIT),
      .INIT1(INIT),
      .INJECT1_0("NO"),
      .INJECT1_1("NO")
    ) carry_cell (
      .CIN(carry[i]),
      .A0(a_bits[2*i]), .B0(b_bits[2*i]), .C0(enable), .D0(1'b1),
      .A1(a_bits[2*i+1]), .B1(b_bits[2*i+1]), .C1(enable), .D1(1'b1),
      .S0(sum_bits[2*i]), .S1(sum_bits[2*i+1]),
      .COUT(carry[i+1])
    );
  end

endmodule
