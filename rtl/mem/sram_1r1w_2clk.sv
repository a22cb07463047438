module sram_1r1w_2clk #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 72,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  wclk,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,

  input  logic                  rclk,
  input  logic                  re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  output logic [WIDTH-1:0]      rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge wclk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  // the caller keeps reads off addresses that may be in the middle of a write
  always_ff @(posedge rclk) begin
    if (re)
      rdata <= mem[raddr];
  end

endmodule
