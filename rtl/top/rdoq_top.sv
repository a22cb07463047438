module rdoq_top (
  input  logic        osc_25m,
  input  logic        reset_n,
  output logic [3:0]  led,
  output logic [7:0]  test,

  input  logic        rx_clk,
  input  logic [15:0] rx_data,
  output logic        tx_clk,
  output logic [15:0] tx_data,

  output logic        sdram_clk,
  output logic [12:0] sdram_a,
  output logic [1:0]  sdram_ba,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic        sdram_dqm,
  inout  wire  [31:0] sdram_dq,

  input  logic        usb_clk,
  inout  wire  [31:0] usb_data,
  inout  wire  [3:0]  usb_be,
  input  logic        usb_txe_n,
  input  logic        usb_rxf_n,
  output logic        usb_wr_n,
  output logic        usb_rd_n,
  output logic        usb_oe_n
);
endmodule
