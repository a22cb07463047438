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
  always_ff @(posedge wclk) begin
    if (we)
      for (int i = 0; i < WRITE_WORDS; i++)
        mem[waddr * WRITE_WORDS + i] <= wdata[i*WIDTH +: WIDTH];
  end

  always_ff @(posedge rclk) begin
    if (re)
      for (int i = 0; i < READ_WORDS; i++)
        rdata[i*WIDTH +: WIDTH] <= mem[raddr * READ_WORDS + i];
  end

  if (!((WRITE_WORDS == 1 && READ_WORDS == 2) || (WRITE_WORDS == 2 && READ_WORDS == 1))) begin : g_bad_ratio
    $error("sram_1r1w_2clk_mixed supports a width ratio of two only");
  end

endmodule
