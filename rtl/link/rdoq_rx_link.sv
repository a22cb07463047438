module rdoq_rx_link (
  input  logic         rx_clk_pad,
  input  logic [15:0]  rx_data_pad,

  // the gearing start sequence and the clock monitor run on core_clk
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         rx_clock_lost,

  output logic         rx_sclk,
  input  logic         rx_rst_n,

  output logic         cand0_valid,
  input  logic         cand0_ready,
  output logic [71:0]  cand0_word,
  output logic         cand1_valid,
  input  logic         cand1_ready,
  output logic [71:0]  cand1_word,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);
endmodule
