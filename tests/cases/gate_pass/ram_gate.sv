module ram_gate (
  input  logic        clk,
  input  logic        enable,
  input  logic        test_enable,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [35:0] wdata,
  input  logic        re,
  input  logic [7:0]  raddr,
  output logic [35:0] rdata,
  output logic [7:0]  reads
);

  logic gated;

  clock_gate gate (.clk_in(clk), .enable, .test_enable, .clk_out(gated));

  sram_1r1w #(.DEPTH(256), .WIDTH(36)) ram (
    .clk(gated), .we, .waddr, .wdata, .re, .raddr, .rdata);

  always_ff @(posedge gated)
    if (re)
      reads <= reads + 1'b1;

endmodule
