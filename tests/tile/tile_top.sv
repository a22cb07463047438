module tile_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   in_valid,
  output logic         in_ready,
  input  logic [143:0] in_data,
  output logic         grp_valid,
  input  logic         grp_ready,
  output logic [255:0] grp_coeff,
  output logic [5:0]   grp_index,
  output logic         grp_first,
  output logic         grp_last,
  output logic [63:0]  grp_desc,
  output logic         grp_dmg,
  output logic         grp_lost,
  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata,

  output logic [3:0]   bank_we,
  output logic [39:0]  bank_waddr,
  output logic [255:0] bank_wdata,
  output logic [127:0] pair_words,
  output logic [1:0]   even_bank,
  output logic         inject_fire,
  output logic [1:0]   inject_bank
);

  rdoq_tile_buffer dut (.*);

  for (genvar b = 0; b < 4; b++) begin : g_monitor
    assign bank_we[b] = dut.bank_we[b];
    assign bank_waddr[10*b +: 10] = dut.bank_waddr[b];
    assign bank_wdata[64*b +: 64] = dut.bank_wdata[b][63:0];
  end
  assign pair_words = {dut.pair_odd_q, dut.pair_even_q};
  assign even_bank = dut.even_bank;
  assign inject_fire = dut.inject_now;
  assign inject_bank = dut.inject[17:16];

endmodule
