module rdoq_reset_block (
  input  logic reset_n,

  input  logic clk_core,
  input  logic rx_sclk,
  input  logic tx_sclk,
  input  logic clk_sdram,
  input  logic clk_usb,

  input  logic core_locked,
  input  logic tx_locked,
  input  logic sdram_locked,
  input  logic usb_locked,

  // core-domain requests
  input  logic rx_clock_lost,
  input  logic hold_rx,
  input  logic hold_tx,
  input  logic hold_sdram,
  input  logic pulse_usb,

  output logic core_rst_n,
  output logic rx_rst_n,
  // rx side of the inbound FIFOs, which keep their words through an rx reset alone
  output logic rx_store_rst_n,
  output logic tx_rst_n,
  output logic sdram_rst_n,
  output logic usb_rst_n,
  // the usb assertion ahead of its release, for the usb pad registers
  output logic usb_arst_n,

  // which domains are in reset, seen in clk_core
  output logic [3:0] in_reset
);

  // asynchronous assertion
  logic core_arst_n, rx_arst_n, tx_arst_n, sdram_arst_n;

  assign core_arst_n = reset_n & core_locked;
  assign rx_arst_n = reset_n & ~hold_rx & ~rx_clock_lost;
  assign tx_arst_n = reset_n & tx_locked & ~hold_tx;
  assign sdram_arst_n = reset_n & sdram_locked & ~hold_sdram;
  assign usb_arst_n = reset_n & usb_locked & ~pulse_usb;

  // release in each domain
  reset_sync #(.STAGES(3)) core_sync (.clk(clk_core), .arst_n(core_arst_n), .rst_n(core_rst_n));
  reset_sync #(.STAGES(3)) rx_sync (.clk(rx_sclk), .arst_n(rx_arst_n), .rst_n(rx_rst_n));
  reset_sync #(.STAGES(3)) rx_store_sync (.clk(rx_sclk), .arst_n(core_arst_n), .rst_n(rx_store_rst_n));
  reset_sync #(.STAGES(3)) tx_sync (.clk(tx_sclk), .arst_n(tx_arst_n), .rst_n(tx_rst_n));
  reset_sync #(.STAGES(3)) sdram_sync (.clk(clk_sdram), .arst_n(sdram_arst_n), .rst_n(sdram_rst_n));
  reset_sync #(.STAGES(3)) usb_sync (.clk(clk_usb), .arst_n(usb_arst_n), .rst_n(usb_rst_n));

  // status back in clk_core
  logic [3:0] released;

  cdc_sync #(.WIDTH(4)) status_sync (
    .clk(clk_core),
    .d({usb_rst_n, sdram_rst_n, tx_rst_n, rx_rst_n}),
    .q(released)
  );

  assign in_reset = ~released;

endmodule
