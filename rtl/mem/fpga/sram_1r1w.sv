module sram_1r1w #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 72,
  // 1: rdata comes from the tiles' output registers, loaded while oce is high
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,

  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,

  input  logic                  re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  input  logic                  oce = 1'b1,
  output logic [WIDTH-1:0]      rdata
);

  sram_1r1w_2clk #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH),
    .OUTPUT_REGISTER(OUTPUT_REGISTER)
  ) ram (
    .wclk(clk), .we, .waddr, .wdata,
    .rclk(clk), .re, .raddr, .oce, .rdata
  );

endmodule
