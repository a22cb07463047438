module rdoq_bridge_regs (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rb_valid,
  input  logic        rb_write,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_ack,
  output logic [31:0] rb_rdata,

  input  logic [11:0] in_high_water [2],
  input  logic [11:0] out_high_water [2],
  output logic [1:0]  high_water_clear
);

  import rdoq_pkg::*;

  logic bridge;

  assign bridge = rb_addr[4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_ack <= 1'b0;
      rb_rdata <= '0;
      high_water_clear <= '0;
    end else begin
      rb_ack <= 1'b0;
      high_water_clear <= '0;
      if (rb_valid && !rb_ack) begin
        rb_ack <= 1'b1;
        case ({rb_addr[7:5], rb_addr[3:0]})
          7'h00: rb_rdata <= {20'b0, in_high_water[bridge]};
          7'h01: rb_rdata <= {20'b0, out_high_water[bridge]};
          7'h02: rb_rdata <= '0;
          default: rb_rdata <= UNMAPPED_DATA;
        endcase
        if (rb_write && {rb_addr[7:5], rb_addr[3:0]} == 7'h02 && rb_wdata[0])
          high_water_clear[bridge] <= 1'b1;
      end
    end
  end

endmodule
