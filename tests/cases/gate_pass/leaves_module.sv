module leaves_module (
  input  logic clk,
  input  logic enable,
  output logic clk_out
);

  clock_gate gate (.clk_in(clk), .enable, .test_enable(1'b0), .clk_out);

endmodule
