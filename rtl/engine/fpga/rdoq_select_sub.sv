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
  rdoq_carry_chain #(
    .WIDTH(WIDTH),
    .INIT(16'hA965)
  ) chain (
    .carry_in(1'b1), .in_a(b), .in_b({WIDTH{select}}), .in_c(a0), .in_d(a1), .sum(difference)
  );

endmodule
