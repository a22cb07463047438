module sram_1rw1r #(
  parameter int DEPTH = 64,
  parameter int WIDTH = 18,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,

  input  logic                  we_a,
  input  logic [ADDR_WIDTH-1:0] addr_a,
  input  logic [WIDTH-1:0]      wdata_a,
  output logic [WIDTH-1:0]      rdata_a,

  input  logic [ADDR_WIDTH-1:0] addr_b,
  output logic [WIDTH-1:0]      rdata_b
);

  logic [WIDTH-1:0] mem [DEPTH];

  // a write returns no read data on its own port, and a read on port b of the
  // address being written returns x, as on the fpga tile
  always_ff @(posedge clk) begin
    if (we_a) begin
      mem[addr_a] <= wdata_a;
      rdata_a <= 'x;
    end else begin
      rdata_a <= mem[addr_a];
    end
    if (we_a && addr_a == addr_b)
      rdata_b <= 'x;
    else
      rdata_b <= mem[addr_b];
  end

endmodule
