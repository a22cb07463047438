module rdoq_usb_reset_hop #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q
);

  // The domain reset clears every stage, so a copy left from before a clock
  // stop cannot release the far part early when clk_usb returns. Each hop
  // keeps its own flops, as the data hops do.
  logic [STAGES-1:0] stage;

  rdoq_flop_bank #(.COPIES(STAGES)) flops (.clk, .reset(!arst_n), .d({stage[STAGES-2:0], d}), .q(stage));

  assign q = stage[STAGES-1];

endmodule
