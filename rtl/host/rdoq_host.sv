module rdoq_host (
  input  logic         clk_usb,
  input  logic         usb_rst_n,
  input  logic         usb_arst_n,
  input  logic         clk_core,
  input  logic         core_rst_n,

  inout  wire  [31:0]  usb_data,
  inout  wire  [3:0]   usb_be,
  input  logic         usb_txe_n,
  input  logic         usb_rxf_n,
  output logic         usb_wr_n,
  output logic         usb_rd_n,
  output logic         usb_oe_n,

  output logic         bus_valid,
  output logic         bus_write,
  output logic [15:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  input  logic         bus_ack,
  input  logic [31:0]  bus_rdata,

  input  logic [1:0]   inject_select,
  output logic [1:0]   inject0_valid,
  input  logic         inject0_ready,
  output logic [143:0] inject0_data,
  output logic [1:0]   inject1_valid,
  input  logic         inject1_ready,
  output logic [143:0] inject1_data,

  input  logic         trace_present,
  output logic         readback_start,
  output logic [15:0]  readback_words,
  input  logic         readback_valid,
  output logic         readback_ready,
  input  logic [31:0]  readback_data,
  input  logic         readback_last,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  // usb side, held while either FIFO is closed
  logic rx_valid, rx_almost_full, tx_valid, tx_ready, order_error;
  logic [31:0] rx_data, tx_data;
  logic usb_open;

  rdoq_usb_fifo usb (
    .clk(clk_usb),
    .rst_n(usb_open),
    .arst_n(usb_arst_n),
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .rx_valid, .rx_data, .rx_almost_full,
    .tx_valid, .tx_ready, .tx_data,
    .order_error
  );

  // crossings
  // A reset of either domain empties both FIFOs, and each side opens only
  // once both domains are out of reset.
  localparam int DEPTH = 512;
  localparam int SLACK = 16;

  logic cmd_usb_open, cmd_core_open, resp_core_open, resp_usb_open;
  logic cmd_valid, cmd_ready, resp_valid, resp_ready;
  logic [31:0] cmd_word, resp_data;
  logic [$clog2(DEPTH):0] cmd_level;
  logic core_open;

  cdc_fifo #(.WIDTH(32), .DEPTH(DEPTH), .READ_LEVEL(1'b0)) commands (
    .wclk(clk_usb), .wrst_n(usb_rst_n), .w_open(cmd_usb_open),
    .w_valid(rx_valid), .w_ready(), .w_data(rx_data), .w_level(cmd_level),
    .rclk(clk_core), .rrst_n(core_rst_n), .r_open(cmd_core_open), .r_clear(),
    .r_valid(cmd_valid), .r_take(cmd_ready && core_open), .r_data(cmd_word), .r_level()
  );

  // Up to 11 words taken from the FT601 are still on their way when the
  // level reaches the mark, and the slack covers them with 5 to spare.
  assign rx_almost_full = cmd_level >= ($clog2(DEPTH) + 1)'(DEPTH - SLACK);

  cdc_fifo #(.WIDTH(32), .DEPTH(DEPTH), .WRITE_LEVEL(1'b0), .READ_LEVEL(1'b0)) responses (
    .wclk(clk_core), .wrst_n(core_rst_n), .w_open(resp_core_open),
    .w_valid(resp_valid), .w_ready(resp_ready), .w_data(resp_data), .w_level(),
    .rclk(clk_usb), .rrst_n(usb_rst_n), .r_open(resp_usb_open), .r_clear(),
    .r_valid(tx_valid), .r_take(tx_ready), .r_data(tx_data), .r_level()
  );

  always_ff @(posedge clk_usb or negedge usb_rst_n) begin
    if (!usb_rst_n)
      usb_open <= 1'b0;
    else
      usb_open <= cmd_usb_open && resp_usb_open;
  end

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n)
      core_open <= 1'b0;
    else
      core_open <= cmd_core_open && resp_core_open;
  end

  // order error, seen in clk_core
  logic order_error_core;

  cdc_sync_reset #(.WIDTH(1)) order_sync (
    .clk(clk_core), .rst_n(core_rst_n), .d(order_error), .q(order_error_core)
  );

  // core side
  rdoq_host_core core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .link_rst_n(core_open),
    .cmd_valid, .cmd_ready, .cmd_data(cmd_word),
    .resp_valid, .resp_ready, .resp_data,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .inject_select,
    .inject0_valid, .inject0_ready, .inject0_data,
    .inject1_valid, .inject1_ready, .inject1_data,
    .trace_present, .readback_start, .readback_words,
    .readback_valid, .readback_ready, .readback_data, .readback_last,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata,
    .order_error(order_error_core)
  );

endmodule
