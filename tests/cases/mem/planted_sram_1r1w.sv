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

  logic [WIDTH-1:0] mem [DEPTH];

  always_ff @(posedge clk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  // planted fault: the read ignores address bit 0
  always_ff @(posedge clk) begin
    if (re)
      rdata <= mem[{raddr[ADDR_WIDTH-1:1], 1'b0}];
  end

endmodule
