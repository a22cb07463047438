module rdoq_tristate_pads #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,

  input  logic [WIDTH-1:0] release_next,
  input  logic [WIDTH-1:0] data_out,
  output logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] released,

  inout  wire  [WIDTH-1:0] pad
);

  // A tristate buffer inferred from the RTL reaches nextpnr as an enable,
  // which it turns into the pin's T input through an inverting LUT of its
  // own. The I/O cells are placed here instead, with each release flop on T.
  rdoq_flop_bank #(.COPIES(WIDTH), .RESET_VALUE(1'b1)) release_flops (
    .clk, .reset, .d(release_next), .q(released)
  );

  for (genvar i = 0; i < WIDTH; i++) begin : g_pin
    TRELLIS_IO #(.DIR("BIDIR")) io (.B(pad[i]), .I(data_out[i]), .T(released[i]), .O(data_in[i]));
  end

endmodule
