(* blackbox *)
module vendor_macro (
  input  logic clk,
  input  logic data,
  output logic q
);
endmodule

module black_box (
  input  logic clk,
  input  logic enable,
  input  logic data,
  output logic q
);

  logic gated;

  clock_gate gate (.clk_in(clk), .enable, .test_enable(1'b0), .clk_out(gated));
  vendor_macro macro (.clk(gated), .data, .q);

endmodule
