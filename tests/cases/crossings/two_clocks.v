module two_clocks (
  input  wire clk_core,
  input  wire clk_usb,
  input  wire d,
  output reg  synced,
  output reg  raw
);
  reg source;
  reg stage;

  always @(posedge clk_usb) source <= d;

  always @(posedge clk_core) begin
    stage <= source;
    synced <= stage;
  end

`ifdef BAD
  always @(posedge clk_core) raw <= source ^ d;
`else
  always @(posedge clk_core) raw <= synced;
`endif
endmodule
