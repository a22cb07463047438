module rdoq_tx_link (
  // 240 MHz from the tx PLL
  input  logic         tx_pll_clk,
  input  logic         tx_pll_lock,
  output logic         tx_sclk,
  input  logic         tx_rst_n,

  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         cand0_valid,
  output logic         cand0_ready,
  input  logic [71:0]  cand0_word,
  input  logic         cand1_valid,
  output logic         cand1_ready,
  input  logic [71:0]  cand1_word,

  output logic         tx_clk_pad,
  output logic [15:0]  tx_data_pad,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);
endmodule
