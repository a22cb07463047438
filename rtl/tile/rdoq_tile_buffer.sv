module rdoq_tile_buffer (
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
  output logic [31:0]  rb_rdata
);
endmodule
