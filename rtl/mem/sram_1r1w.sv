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

  // a read of the address being written returns x, because the fpga tile
  // gives no defined value there and callers must not depend on one
  always_ff @(posedge clk) begin
    if (re) begin
      if (we && waddr == raddr)
        rdata <= 'x;
      else
        rdata <= mem[raddr];
    end
  end

endmodule
