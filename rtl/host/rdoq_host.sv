module rdoq_host (
  input  logic         clk_usb,
  input  logic         usb_rst_n,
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

  // usb side
  logic rx_valid, rx_almost_full, tx_valid, tx_ready, order_error;
  logic [31:0] rx_data, tx_data;
  logic usb_side_rst_n;

  rdoq_usb_fifo usb (
    .clk(clk_usb),
    .rst_n(usb_side_rst_n),
    .usb_data, .usb_be, .usb_txe_n, .usb_rxf_n, .usb_wr_n, .usb_rd_n, .usb_oe_n,
    .rx_valid, .rx_data, .rx_almost_full,
    .tx_valid, .tx_ready, .tx_data,
    .order_error
  );

  // crossings
  logic cmd_valid, cmd_ready, resp_valid, resp_ready;
  logic [31:0] cmd_word, resp_data;
  logic cmd_core_rst_n, resp_core_rst_n, resp_usb_rst_n;

  rdoq_cdc_fifo #(.WIDTH(32), .DEPTH(512), .SLACK(8)) commands (
    .wr_clk(clk_usb),
    .wr_domain_rst_n(usb_rst_n),
    .wr_valid(rx_valid),
    .wr_ready(),
    .wr_almost_full(rx_almost_full),
    .wr_data(rx_data),
    .rd_clk(clk_core),
    .rd_domain_rst_n(core_rst_n),
    .rd_valid(cmd_valid),
    .rd_ready(cmd_ready),
    .rd_data(cmd_word),
    .wr_rst_n(usb_side_rst_n),
    .rd_rst_n(cmd_core_rst_n)
  );

  rdoq_cdc_fifo #(.WIDTH(32), .DEPTH(512)) responses (
    .wr_clk(clk_core),
    .wr_domain_rst_n(core_rst_n),
    .wr_valid(resp_valid),
    .wr_ready(resp_ready),
    .wr_almost_full(),
    .wr_data(resp_data),
    .rd_clk(clk_usb),
    .rd_domain_rst_n(usb_rst_n),
    .rd_valid(tx_valid),
    .rd_ready(tx_ready),
    .rd_data(tx_data),
    .wr_rst_n(resp_core_rst_n),
    .rd_rst_n(resp_usb_rst_n)
  );

  // order error, seen in clk_core
  logic order_error_core;

  cdc_sync_reset #(.WIDTH(1)) order_sync (
    .clk(clk_core), .rst_n(core_rst_n), .d(order_error), .q(order_error_core)
  );

  // core side
  rdoq_host_core core (
    .clk(clk_core),
    .rst_n(core_rst_n),
    .link_rst_n(cmd_core_rst_n & resp_core_rst_n),
    .cmd_valid, .cmd_ready, .cmd_data(cmd_word),
    .resp_valid, .resp_ready, .resp_data,
    .bus_valid, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata,
    .inject0_valid, .inject0_ready, .inject0_data,
    .inject1_valid, .inject1_ready, .inject1_data,
    .trace_present, .readback_start, .readback_words,
    .readback_valid, .readback_ready, .readback_data, .readback_last,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata,
    .order_error(order_error_core)
  );

endmodule
