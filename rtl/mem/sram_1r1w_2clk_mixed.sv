module sram_1r1w_2clk_mixed #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 72,
  parameter int WRITE_WORDS = 1,
  parameter int READ_WORDS = 2,
  localparam int WADDR_WIDTH = $clog2(DEPTH / WRITE_WORDS),
  localparam int RADDR_WIDTH = $clog2(DEPTH / READ_WORDS)
) (
  input  logic                           wclk,
  input  logic                           we,
  input  logic [WADDR_WIDTH-1:0]         waddr,
  input  logic [WRITE_WORDS*WIDTH-1:0]   wdata,

  input  logic                           rclk,
  input  logic                           re,
  input  logic [RADDR_WIDTH-1:0]         raddr,
  output logic [READ_WORDS*WIDTH-1:0]    rdata
);

  logic [WIDTH-1:0] mem [DEPTH];

  // wide words hold the lower address in the low bits
  if (WRITE_WORDS == 2) begin : g_wide_write
    always_ff @(posedge wclk) begin
      if (we) begin
        mem[{waddr, 1'b0}] <= wdata[WIDTH-1:0];
        mem[{waddr, 1'b1}] <= wdata[2*WIDTH-1:WIDTH];
      end
    end
  end else begin : g_narrow_write
    always_ff @(posedge wclk) begin
      if (we)
        mem[waddr] <= wdata;
    end
  end

  if (READ_WORDS == 2) begin : g_wide_read
    always_ff @(posedge rclk) begin
      if (re) begin
        rdata[WIDTH-1:0] <= mem[{raddr, 1'b0}];
        rdata[2*WIDTH-1:WIDTH] <= mem[{raddr, 1'b1}];
      end
    end
  end else begin : g_narrow_read
    always_ff @(posedge rclk) begin
      if (re)
        rdata <= mem[raddr];
    end
  end

  if (!((WRITE_WORDS == 1 && READ_WORDS == 2) || (WRITE_WORDS == 2 && READ_WORDS == 1))) begin : g_bad_ratio
    $error("sram_1r1w_2clk_mixed supports a width ratio of two only");
  end

endmodule
