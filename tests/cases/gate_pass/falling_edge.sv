module falling_edge (
  input  logic clk,
  input  logic enable,
  input  logic data,
  output logic q
);

  logic gated;

  clock_gate gate (.clk_in(clk), .enable, .test_enable(1'b0), .clk_out(gated));

  always_ff @(negedge gated)
    q <= data;

endmodule
