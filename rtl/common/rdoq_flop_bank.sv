module rdoq_flop_bank #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  // copies of one flop, each for its own group of loads
  always_ff @(posedge clk or posedge reset) begin
    if (reset)
      q <= '0;
    else
      q <= {COPIES{d}};
  end

endmodule
