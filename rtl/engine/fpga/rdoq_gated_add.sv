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
  rdoq_carry_chain #(
    .WIDTH(WIDTH),
    .INIT(16'h6AAA)
  ) chain (
    .carry_in(1'b0), .in_a(a), .in_b(b), .in_c({WIDTH{enable}}), .in_d({WIDTH{1'b1}}), .sum
  );

endmodule
