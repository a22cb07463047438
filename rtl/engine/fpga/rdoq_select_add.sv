module rdoq_select_add #(
  parameter int WIDTH = 20
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b0,
  input  logic [WIDTH-1:0] b1,
  input  logic             select,
  output logic [WIDTH-1:0] sum
);

  // the select sits in the carry cell's own lut. The lut takes a on A, the
  // select on B and the two addends on C and D, and gives a ^ addend as the
  // propagate, and its two-input part gives a as the generate.
  rdoq_carry_chain #(
    .WIDTH(WIDTH),
    .INIT(16'h569A)
  ) chain (
    .carry_in(1'b0), .in_a(a), .in_b({WIDTH{select}}), .in_c(b0), .in_d(b1), .sum
  );

endmodule
