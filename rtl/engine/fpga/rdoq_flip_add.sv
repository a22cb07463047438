module rdoq_flip_add #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             invert,
  output logic [WIDTH-1:0] sum
);

  // the inversion sits in the carry cell's own lut, as in a subtraction but
  // with a select from logic. With D high the lut gives a ^ b ^ invert as the
  // propagate, and its two-input part gives a as the generate.
  localparam int CELLS = (WIDTH + 1) / 2;
  localparam logic [15:0] INIT = 16'h96AA;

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
      .A0(a_bits[2*i]), .B0(b_bits[2*i]), .C0(invert), .D0(1'b1),
      .A1(a_bits[2*i+1]), .B1(b_bits[2*i+1]), .C1(invert), .D1(1'b1),
      .S0(sum_bits[2*i]), .S1(sum_bits[2*i+1]),
      .COUT(carry[i+1])
    );
  end

endmodule
