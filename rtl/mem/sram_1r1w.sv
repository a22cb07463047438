module sram_1r1w #(
  parameter int DEPTH = 1024,
  parameter int WIDTH = 72,
  // 1: rdata comes from an output register loaded while oce is high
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

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge clk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  // a read of the address being written returns x, because the fpga tile
  // gives no defined value there and callers must not depend on one
  always_ff @(posedge clk) begin
    if (re) begin
      if (we && waddr == raddr)
        read_data <= 'x;
      else
        read_data <= mem[raddr];
    end
  end

  // output register
  // It copies the read data, which holds while re is low, so with oce high
  // a read appears two edges after it is issued and then stays.
  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge clk) begin
      if (oce)
        rdata <= read_data;
    end
  end else begin : g_no_output_register
    assign rdata = read_data;
  end

endmodule
