module sram_1r1w_2clk #(
  parameter int DEPTH = 2048,
  parameter int WIDTH = 72,
  // 1: rdata comes from the tiles' output registers, loaded while oce is high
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

  // widest tile shape that covers the depth
  localparam int TILE_WIDTH = DEPTH <= 512  ? 36 :
                              DEPTH <= 1024 ? 18 :
                              DEPTH <= 2048 ? 9 :
                              DEPTH <= 4096 ? 4 :
                              DEPTH <= 8192 ? 2 : 1;
  localparam int SHIFT = TILE_WIDTH == 36 ? 5 : TILE_WIDTH == 18 ? 4 :
                         TILE_WIDTH == 9 ? 3 : TILE_WIDTH == 4 ? 2 :
                         TILE_WIDTH == 2 ? 1 : 0;
  localparam int TILES = (WIDTH + TILE_WIDTH - 1) / TILE_WIDTH;

  if (DEPTH > 16384) begin : g_too_deep
    $error("sram_1r1w_2clk has no cascaded tiles for a depth above 16384");
  end

  logic [13:0] write_address, read_address;
  logic [TILES*TILE_WIDTH-1:0] write_data, read_data;

  assign write_address = 14'(waddr) << SHIFT;
  assign read_address = 14'(raddr) << SHIFT;
  assign write_data = (TILES*TILE_WIDTH)'(wdata);
  assign rdata = read_data[WIDTH-1:0];

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [35:0] tile_rdata;

    ebr_tile #(
      .WRITE_WIDTH(TILE_WIDTH),
      .READ_WIDTH(TILE_WIDTH),
      .OUTPUT_REGISTER(OUTPUT_REGISTER)
    ) tile (
      .wclk, .we,
      .waddr(write_address),
      .wdata(36'(write_data[t*TILE_WIDTH +: TILE_WIDTH])),
      .rclk, .re,
      .raddr(read_address),
      .oce,
      .rdata(tile_rdata)
    );

    assign read_data[t*TILE_WIDTH +: TILE_WIDTH] = tile_rdata[TILE_WIDTH-1:0];
  end

endmodule
