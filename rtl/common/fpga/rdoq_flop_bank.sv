module rdoq_flop_bank #(
  parameter int COPIES = 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              d,
  output logic [COPIES-1:0] q
);

  // Synthesis merges flops of equal inputs into one, so each copy is a cell
  // of its own here.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    TRELLIS_FF #(
      .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET("RESET")
    ) flop (
      .CLK(clk), .CE(1'b1), .LSR(reset), .DI(d), .M(1'b0), .Q(q[i])
    );
  end

endmodule
