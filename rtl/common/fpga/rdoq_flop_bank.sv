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

  // Synthesis merges flops of equal inputs into one, so each flop is a cell
  // of its own here. The unused inputs stay open, because nextpnr 0.11.1
  // fails its packing check on a slice flop whose M input is tied low.
  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    if (RESET) begin : g_reset
      TRELLIS_FF #(
        .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("ASYNC"), .REGSET(RESET_VALUE ? "SET" : "RESET")
      ) flop (
        .CLK(clk), .LSR(reset), .DI(d[i]), .Q(q[i])
      );
    end else begin : g_plain
      TRELLIS_FF #(
        .GSR("DISABLED"), .CEMUX("1"), .CLKMUX("CLK"), .LSRMUX("LSR"), .SRMODE("LSR_OVER_CE"), .REGSET("RESET")
      ) flop (
        .CLK(clk), .DI(d[i]), .Q(q[i])
      );
    end
  end

endmodule
