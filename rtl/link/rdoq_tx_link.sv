module rdoq_tx_link
  import rdoq_pkg::*;
#(
  parameter int PREAMBLE = PREAMBLE_WORDS,
  parameter int INTERVAL = BURST_INTERVAL,
  parameter logic [15:0] CLOSE_IDLE_RESET = 16'd128
) (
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

  logic [63:0] link_word;
  logic        started;

  rdoq_tx_gearing u_gearing (
    .tx_pll_clk(tx_pll_clk), .tx_pll_lock(tx_pll_lock), .core_clk(core_clk),
    .tx_sclk(tx_sclk), .started(started), .link_word(link_word),
    .tx_clk_pad(tx_clk_pad), .tx_data_pad(tx_data_pad)
  );

  rdoq_tx_control #(
    .PREAMBLE(PREAMBLE), .INTERVAL(INTERVAL), .CLOSE_IDLE_RESET(CLOSE_IDLE_RESET)
  ) u_control (
    .tx_sclk(tx_sclk), .tx_rst_n(tx_rst_n), .tx_pll_lock(tx_pll_lock), .started(started),
    .core_clk(core_clk), .core_rst_n(core_rst_n),
    .cand0_valid(cand0_valid), .cand0_ready(cand0_ready), .cand0_word(cand0_word),
    .cand1_valid(cand1_valid), .cand1_ready(cand1_ready), .cand1_word(cand1_word),
    .link_word(link_word),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ack(rb_ack), .rb_rdata(rb_rdata)
  );

endmodule
