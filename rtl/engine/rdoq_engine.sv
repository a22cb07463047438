module rdoq_engine #(
  parameter int ENGINE_ID = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [255:0] grp_coeff,
  input  logic [5:0]   grp_index,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [63:0]  grp_desc,
  input  logic         grp_dmg,
  input  logic         grp_lost,

  // level writes, then the commit with its record, in order
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_commit,
  output logic [5:0]   lvl_index,
  output logic [255:0] lvl_levels,
  output logic [63:0]  lvl_record,

  output logic         trc_valid,
  output logic [63:0]  trc_data,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [10:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);
endmodule
