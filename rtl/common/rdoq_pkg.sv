package rdoq_pkg;

  // link-side word flags
  localparam int WORD_WIDTH = 72;
  localparam int FLAG_SOT = 64;
  localparam int FLAG_EOT = 65;
  localparam int FLAG_DMG = 66;
  localparam int FLAG_LOST = 67;

  // link words
  localparam logic [63:0] WORD_TRAIN = 64'h5555_5555_5555_5555;
  localparam logic [63:0] WORD_MARK0 = 64'h0000_0000_0000_0000;
  localparam logic [63:0] WORD_MARK1 = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [15:0] HEADER_SYNC = 16'hB4C3;
  localparam int PREAMBLE_WORDS = 8192;
  localparam int BURST_INTERVAL = 12000;
  localparam int BURST_WORDS = 64;
  localparam int ALIGN_TIMEOUT = 30000;

  // register bus
  localparam logic [31:0] UNMAPPED_DATA = 32'hBAD0_ADD5;

endpackage
