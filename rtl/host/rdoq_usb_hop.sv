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
  // flushes them.
  logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign q = stage[STAGES-1];

endmodule
