module usb_pads_probe #(
  parameter logic [1:0] FABRIC_BITS = '0
) (
  input  logic       clk,
  input  logic       feed_reset_n,
  input  logic       feed_load,
  input  logic [1:0] feed_data,
  input  logic       command_drive,
  input  logic [3:0] command_index,
  inout  wire  [1:0] pad,
  output logic [1:0] received
);

  rdoq_usb_pads #(.WIDTH(2), .SLOTS(16), .FABRIC_BITS(FABRIC_BITS)) pads (
    .clk, .arst_n(feed_reset_n),
    .usb_data(pad), .usb_be(),
    .command_drive, .command_index,
    .feed_reset_n, .feed_load, .feed_data,
    .received
  );

endmodule
