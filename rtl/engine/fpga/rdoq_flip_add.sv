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
  rdoq_carry_chain #(
    .WIDTH(WIDTH),
    .INIT(16'h96AA)
  ) chain (
    .carry_in(1'b0), .in_a(a), .in_b(b), .in_c({WIDTH{invert}}), .in_d({WIDTH{1'b1}}), .sum
  );

endmodule
