module rdoq_flop_bank #(
  parameter int COPIES = 2,
  parameter bit RESET = 1'b1,
  parameter bit RESET_VALUE = 1'b0
) (
  input  logic              clk,
  input  logic              reset,
  input  logic [COPIES-1:0] d,
  output logic [COPIES-1:0] q
);

  // flops that stay apart, each for its own group of loads
  if (RESET) begin : g_reset
    always_ff @(posedge clk or posedge reset) begin
      if (reset)
        q <= {COPIES{RESET_VALUE}};
      else
        q <= d;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      q <= d;
    end
  end

endmodule
