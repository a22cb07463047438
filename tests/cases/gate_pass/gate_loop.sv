module gate_loop (
  input  logic clk,
  input  logic enable,
  input  logic data,
  output logic q
);

  logic first, second;

  clock_gate gate_a (.clk_in(second), .enable, .test_enable(1'b0), .clk_out(first));
  clock_gate gate_b (.clk_in(first), .enable, .test_enable(1'b0), .clk_out(second));

  always_ff @(posedge second)
    q <= data;

endmodule
