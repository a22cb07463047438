package rdoq_engine_pkg;

  // widths for the flat weight of 256, where a full 16-bit weight needs 25,
  // 18, 27, 31 and 37 bits
  localparam int WG_WIDTH = 17;
  localparam int WD_WIDTH = 10;
  localparam int COST_WIDTH = 20;
  localparam int GROUP_WIDTH = 24;
  localparam int TU_WIDTH = 30;

  localparam int TABLE_ENTRIES = 90;
  localparam int ENTRY_SIG = 0;
  localparam int ENTRY_LEVEL = 2;
  localparam int ENTRY_ESCAPE = 10;
  localparam int ENTRY_SIGN = 25;
  localparam int ENTRY_CSBF = 26;
  localparam int ENTRY_CBF = 28;
  localparam int ENTRY_LAST4 = 30;
  localparam int ENTRY_LAST8 = 34;
  localparam int ENTRY_LAST16 = 42;
  localparam int ENTRY_LAST32 = 58;

  `include "rdoq_engine_defaults.svh"

  localparam logic [16:0] SCALE [6] = '{17'd26214, 17'd23302, 17'd20560, 17'd18396,
                                        17'd16384, 17'd14564};
  localparam logic [15:0] FLAT_WEIGHT = 16'd256;

  typedef logic [15:0] entry_t;
  typedef entry_t table_t [TABLE_ENTRIES];

  typedef struct packed {
    logic [15:0] tag;
    logic [15:0] count;
    logic [1:0]  size;
    logic        comp;
    logic [1:0]  scan;
    logic        sbh;
    logic [3:0]  qp_div;
    logic [2:0]  qp_mod;
    logic [1:0]  shift;
    logic [1:0]  epoch;
    logic        dmg;
    logic        lost;
  } tu_t;

  // one pipeline slot: a group beat, a lost report, or one of the two slots
  // that follow every tu (fix-up write, then commit)
  typedef struct packed {
    logic       group;
    logic       lost;
    logic       first;
    logic       last;
    logic       fix;
    logic       commit;
    logic [5:0] index;
    logic [3:0] number;
  } slot_t;

  // rates of a tu that the lanes take from registers rather than the rate files
  typedef struct packed {
    logic [15:0]        sig0;
    logic [15:0]        sig1;
  } rates_t;

  typedef struct packed {
    logic [15:0] csbf0;
    logic [15:0] csbf1;
    logic signed [16:0] csbf_gap;
    logic [15:0] cbf0;
    logic [15:0] cbf1;
  } flags_t;

  typedef struct packed {
    logic       escape;
    logic [2:0] low;
    logic [3:0] octave;
  } rate_index_t;

  typedef struct packed {
    logic        last_we;
    logic [1:0]  last_lane;
    logic [4:0]  addr;
    logic [15:0] data;
    logic        rate_we;
    logic [5:0]  rate_addr;
    logic [17:0] rate_data;
  } rate_write_t;

  // lvl(l) = level[min(l, 8) - 1] + escape[floor(log2(l - 8))] above 8, for
  // l = level + offset. The sign of l - 8 stands in for a separate compare.
  function automatic rate_index_t rate_index(input logic [14:0] level, input int offset);
    rate_index_t index;
    logic [16:0] excess;
    excess = {2'b0, level} + 17'(offset - 8);
    index.escape = !excess[16] && excess != '0;
    index.low = index.escape ? 3'd7 : 3'(level) + 3'(offset - 1);
    index.octave = highest_one({1'b0, excess[14:0]});
    return index;
  endfunction

  // word of R(l) in a lane's table ram: l itself up to 8, and the escape
  // octave floor(log2(l - 8)) above, for l = level + offset
  function automatic logic [4:0] rate_address(input logic [14:0] level, input int offset);
    rate_index_t index;
    index = rate_index(level, offset);
    return index.escape ? {1'b1, index.octave} : {1'b0, 4'(level) + 4'(offset)};
  endfunction

  // the four table addresses of a lane share one priority encoder. From
  // lmax = 32 up every l of lmax - 2 to lmax + 1 escapes, and
  // floor(log2(l - 8)) is the top bit of lmax, or one less where lmax has no
  // other bit above bit 3 and its low bits are below 8 - offset. Below 32 the
  // address is a table of the five low bits.
  typedef struct packed {
    logic       wide;
    logic       single;
    logic [3:0] top;
  } octave_t;

  function automatic logic at_most_one(input logic [10:0] bits);
    logic seen, twice;
    seen = 1'b0;
    twice = 1'b0;
    for (int i = 0; i < 11; i++) begin
      twice = twice | (seen & bits[i]);
      seen = seen | bits[i];
    end
    return !twice;
  endfunction

  function automatic octave_t rate_octave(input logic [14:0] level);
    octave_t octave;
    octave.wide = |level[14:5];
    octave.single = at_most_one(level[14:4]);
    octave.top = highest_one({1'b0, level});
    return octave;
  endfunction

  function automatic logic [3:0][31:0][4:0] small_addresses();
    logic [3:0][31:0][4:0] table_value;
    for (int offset = -2; offset <= 1; offset++)
      for (int level = 0; level < 32; level++)
        table_value[offset + 2][level] = rate_address(15'(level), offset);
    return table_value;
  endfunction

  localparam logic [3:0][31:0][4:0] SMALL_ADDRESS = small_addresses();

  // the compare and the decrement as tables, which synthesis would
  // otherwise put on carry chains
  function automatic logic [3:0][15:0] below_masks();
    logic [3:0][15:0] masks;
    for (int offset = -2; offset <= 1; offset++)
      for (int low = 0; low < 16; low++)
        masks[offset + 2][low] = low < 8 - offset;
    return masks;
  endfunction

  function automatic logic [15:0][3:0] decrements();
    logic [15:0][3:0] table_value;
    for (int top = 0; top < 16; top++)
      table_value[top] = 4'(top - 1);
    return table_value;
  endfunction

  localparam logic [3:0][15:0] BELOW_MASK = below_masks();
  localparam logic [15:0][3:0] DECREMENT = decrements();

  function automatic logic [4:0] octave_address(input octave_t octave, input logic [4:0] low,
                                                input int offset);
    if (!octave.wide)
      return SMALL_ADDRESS[offset + 2][low];
    if (octave.single && BELOW_MASK[offset + 2][low[3:0]])
      return {1'b1, DECREMENT[octave.top]};
    return {1'b1, octave.top};
  endfunction

  typedef struct packed {
    logic        valid;
    logic [COST_WIDTH-1:0] cost;
    logic [3:0]  lane;
    logic        down;
  } move_t;

  // the lower lane wins a tie, so a must come from the lower lanes
  function automatic move_t move_min(input move_t a, input move_t b);
    if (b.valid && (!a.valid || $signed(b.cost) < $signed(a.cost)))
      return b;
    return a;
  endfunction

  typedef struct packed {
    logic        valid;
    logic [GROUP_WIDTH-1:0] value;
    logic [3:0]  lane;
  } last_t;

  function automatic last_t last_min(input last_t a, input last_t b);
    if (b.valid && (!a.valid || $signed(b.value) < $signed(a.value)))
      return b;
    return a;
  endfunction

  function automatic logic [15:0] crc16_serial(input logic [255:0] coeff, input logic [15:0] init);
    logic [15:0] crc;
    logic [7:0] data;
    crc = init;
    for (int k = 0; k < 32; k++) begin
      data = k[0] ? coeff[16*(k/2) +: 8] : coeff[16*(k/2) + 8 +: 8];
      crc = crc ^ {data, 8'h00};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[15] ? {crc[14:0], 1'b0} ^ 16'h1021 : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  // the crc is linear, so each bit is the parity of a fixed set of input bits
  // plus the bit that the initial value leaves; written serially it maps to
  // a chain of more than 30 luts
  function automatic logic [15:0][255:0] crc16_masks();
    logic [15:0][255:0] masks;
    logic [15:0] column;
    for (int i = 0; i < 256; i++) begin
      column = crc16_serial(256'(1) << i, 16'h0000);
      for (int b = 0; b < 16; b++)
        masks[b][i] = column[b];
    end
    return masks;
  endfunction

  localparam logic [15:0][255:0] CRC16_MASKS = crc16_masks();
  localparam logic [15:0] CRC16_INIT = crc16_serial('0, 16'hFFFF);

  function automatic logic parity_tree(input logic [255:0] bits);
    logic [63:0] level1;
    logic [15:0] level2;
    logic [3:0] level3;
    for (int k = 0; k < 64; k++)
      level1[k] = ^bits[4*k +: 4];
    for (int k = 0; k < 16; k++)
      level2[k] = ^level1[4*k +: 4];
    for (int k = 0; k < 4; k++)
      level3[k] = ^level2[4*k +: 4];
    return ^level3;
  endfunction

  function automatic logic [15:0] crc16_group(input logic [255:0] coeff);
    logic [15:0] crc;
    for (int b = 0; b < 16; b++)
      crc[b] = parity_tree(coeff & CRC16_MASKS[b]) ^ CRC16_INIT[b];
    return crc;
  endfunction

  // lowest and highest set bit by halves, so the depth is four selects
  function automatic logic [3:0] lowest_one(input logic [15:0] bits);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    lowest_one[3] = ~|bits[7:0];
    half = lowest_one[3] ? bits[15:8] : bits[7:0];
    lowest_one[2] = ~|half[3:0];
    quarter = lowest_one[2] ? half[7:4] : half[3:0];
    lowest_one[1] = ~|quarter[1:0];
    pair = lowest_one[1] ? quarter[3:2] : quarter[1:0];
    lowest_one[0] = ~pair[0];
  endfunction

  function automatic logic [3:0] highest_one(input logic [15:0] bits);
    logic [7:0] half;
    logic [3:0] quarter;
    logic [1:0] pair;
    highest_one[3] = |bits[15:8];
    half = highest_one[3] ? bits[15:8] : bits[7:0];
    highest_one[2] = |half[7:4];
    quarter = highest_one[2] ? half[7:4] : half[3:0];
    highest_one[1] = |quarter[3:2];
    pair = highest_one[1] ? quarter[3:2] : quarter[1:0];
    highest_one[0] = pair[1];
  endfunction

  // in-group scan position to (x, y), 4x4 up-right diagonal
  localparam logic [3:0] DIAG4 [16] = '{4'h0, 4'h4, 4'h1, 4'h8, 4'h5, 4'h2, 4'hC, 4'h9,
                                        4'h6, 4'h3, 4'hD, 4'hA, 4'h7, 4'hE, 4'hB, 4'hF};

  // group scan index to (x, y) of a diagonal grid of side 2^size, as y * 8 + x
  function automatic logic [5:0] diag_group(input int size, input int index);
    int side, count;
    side = 1 << size;
    count = 0;
    for (int diagonal = 0; diagonal < 2 * side - 1; diagonal++)
      for (int y = side - 1; y >= 0; y--)
        if (y <= diagonal && diagonal - y < side) begin
          if (count == index)
            return 6'(y * 8 + diagonal - y);
          count++;
        end
    return '0;
  endfunction

endpackage
