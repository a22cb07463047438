module sram_1r1w #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 72,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,

  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,

  input  logic                  re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [WIDTH-1:0]      rdata
);

  sram_1r1w_2clk #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) ram (
    .wclk(clk), .we, .waddr, .wdata,
    .rclk(clk), .re, .raddr, .rdata
  );

endmodule
