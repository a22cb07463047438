module rdoq_usb_reset_hop #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic d,
  output logic q
);

  // The domain reset clears every stage, so a copy left from before a clock
  // stop cannot release the far part early when clk_usb returns.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n)
      stage <= '0;
    else
      stage <= {stage[STAGES-2:0], d};
  end

  assign q = stage[STAGES-1];

endmodule
