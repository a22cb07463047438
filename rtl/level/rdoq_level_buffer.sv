module rdoq_level_buffer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         lvl_valid,
  output logic         lvl_ready,
  input  logic         lvl_commit,
  input  logic [5:0]   lvl_index,
  input  logic [255:0] lvl_levels,
  input  logic [63:0]  lvl_record,

  output logic [1:0]   out_valid,
  input  logic         out_ready,
  output logic [143:0] out_data,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [9:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);
endmodule
