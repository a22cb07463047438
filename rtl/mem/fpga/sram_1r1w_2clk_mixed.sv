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

  // Every tile is 2,048 x 9 on the narrow port and 1,024 x 18 on the wide one,
  // and holds nine bits of each word.
  localparam int TILES = (WIDTH + 8) / 9;
  localparam int PADDED = TILES * 9;

  if (!((WRITE_WORDS == 1 && READ_WORDS == 2) || (WRITE_WORDS == 2 && READ_WORDS == 1))) begin : g_bad_ratio
    $error("sram_1r1w_2clk_mixed supports a width ratio of two only");
  end
  if (DEPTH <= 1024 || DEPTH > 2048) begin : g_bad_depth
    $error("sram_1r1w_2clk_mixed maps a narrow depth of 1025 to 2048 only");
  end

  localparam int WRITE_TILE_WIDTH = WRITE_WORDS == 1 ? 9 : 18;
  localparam int READ_TILE_WIDTH = READ_WORDS == 1 ? 9 : 18;

  logic [13:0] write_address, read_address;
  logic [WRITE_WORDS*PADDED-1:0] write_data;
  logic [READ_WORDS*PADDED-1:0] read_data;

  assign write_address = 14'(waddr) << (WRITE_WORDS == 1 ? 3 : 4);
  assign read_address = 14'(raddr) << (READ_WORDS == 1 ? 3 : 4);

  for (genvar w = 0; w < WRITE_WORDS; w++) begin : g_write_word
    assign write_data[w*PADDED +: PADDED] = PADDED'(wdata[w*WIDTH +: WIDTH]);
  end
  for (genvar w = 0; w < READ_WORDS; w++) begin : g_read_word
    assign rdata[w*WIDTH +: WIDTH] = read_data[w*PADDED +: WIDTH];
  end

  // the lower address sits in the low nine bits of a tile's wide word
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [17:0] tile_wdata;
    logic [35:0] tile_rdata;

    if (WRITE_WORDS == 2) begin : g_wide_write
      assign tile_wdata = {write_data[PADDED + t*9 +: 9], write_data[t*9 +: 9]};
    end else begin : g_narrow_write
      assign tile_wdata = {9'd0, write_data[t*9 +: 9]};
    end

    ebr_tile #(
      .WRITE_WIDTH(WRITE_TILE_WIDTH),
      .READ_WIDTH(READ_TILE_WIDTH)
    ) tile (
      .wclk, .we,
      .waddr(write_address),
      .wdata({18'd0, tile_wdata}),
      .rclk, .re,
      .raddr(read_address),
      .oce(1'b1),
      .rdata(tile_rdata)
    );

    if (READ_WORDS == 2) begin : g_wide_read
      assign read_data[t*9 +: 9] = tile_rdata[8:0];
      assign read_data[PADDED + t*9 +: 9] = tile_rdata[17:9];
    end else begin : g_narrow_read
      assign read_data[t*9 +: 9] = tile_rdata[8:0];
    end
  end

endmodule
