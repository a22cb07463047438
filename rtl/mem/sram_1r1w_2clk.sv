module sram_1r1w_2clk #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 72,
  // 1: rdata comes from an output register loaded while oce is high
  parameter bit OUTPUT_REGISTER = 1'b0,
  localparam int ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  wclk,
  input  logic                  we,
  input  logic [ADDR_WIDTH-1:0] waddr,
  input  logic [WIDTH-1:0]      wdata,

  input  logic                  rclk,
  input  logic                  re,
  input  logic [ADDR_WIDTH-1:0] raddr,
  input  logic                  oce = 1'b1,
  output logic [WIDTH-1:0]      rdata
);

  logic [WIDTH-1:0] mem [DEPTH];
  logic [WIDTH-1:0] read_data;

  always_ff @(posedge wclk) begin
    if (we)
      mem[waddr] <= wdata;
  end

  // the caller keeps reads off addresses that may be in the middle of a write
  always_ff @(posedge rclk) begin
    if (re)
      read_data <= mem[raddr];
  end

  // output register, in the read clock, independent of re
  if (OUTPUT_REGISTER) begin : g_output_register
    always_ff @(posedge rclk) begin
      if (oce)
        rdata <= read_data;
    end
  end else begin : g_no_output_register
    assign rdata = read_data;
  end

endmodule
