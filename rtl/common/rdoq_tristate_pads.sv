module rdoq_tristate_pads #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  // asynchronous, releases every pin
  input  logic             reset,

  // 1 releases a pin from the next edge, 0 drives data_out onto it
  input  logic [WIDTH-1:0] release_next,
  input  logic [WIDTH-1:0] data_out,
  output logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] released,

  inout  wire  [WIDTH-1:0] pad
);

  // Bidirectional pins, each with a release flop of its own whose output is
  // the pin's tristate control. The flop holds the release rather than the
  // enable, so that the FPGA view takes it to the pin's T input with no
  // inverter between.
  rdoq_flop_bank #(.COPIES(WIDTH), .RESET_VALUE(1'b1)) release_flops (
    .clk, .reset, .d(release_next), .q(released)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    assign pad[i] = released[i] ? 1'bz : data_out[i];
  end

  assign data_in = pad;

endmodule
