module rdoq_usb_hop #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // Plain flops with nothing between them, so that each stage is a route
  // only. They carry no reset, and the reset that travels beside the data
  // flushes them. Hops to different groups carry equal bits, and banks keep
  // each hop's flops its own.
  logic [WIDTH-1:0] stage [STAGES+1];

  assign stage[0] = d;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    rdoq_flop_bank #(.COPIES(WIDTH), .RESET(1'b0)) flops (.clk, .reset(1'b0), .d(stage[i]), .q(stage[i+1]));
  end

  assign q = stage[STAGES];

endmodule
