module cdc_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // no reset, so a reset on this side never makes a gray bus jump
  (* keep *) logic [WIDTH-1:0] stage [STAGES];

  always_ff @(posedge clk) begin
    stage[0] <= d;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign q = stage[STAGES-1];

endmodule
