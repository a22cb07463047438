module rdoq_bridge (
  // inbound, rx to core
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [71:0]  rx_word,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic [1:0]   core_in_valid,
  input  logic         core_in_ready,
  output logic [143:0] core_in_data,

  // outbound, core to tx
  input  logic [1:0]   core_out_valid,
  output logic         core_out_ready,
  input  logic [143:0] core_out_data,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [71:0]  tx_word,

  // core-domain status
  output logic [11:0]  in_high_water,
  output logic [11:0]  out_high_water,
  input  logic         high_water_clear
);
endmodule
