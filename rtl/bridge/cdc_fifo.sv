module cdc_fifo #(
  parameter int WIDTH = 72,
  parameter int DEPTH = 2048,
  parameter int WRITE_LANES = 1,
  parameter int READ_LANES = 1,
  // five settle cycles keep the reader closed until the cleared write
  // pointer has passed its synchronizer and the register behind it
  parameter int SETTLE = 5,
  // a side whose fill level nobody reads can leave it out
  parameter bit WRITE_LEVEL = 1'b1,
  parameter bit READ_LEVEL = 1'b1,
  // 1: r_blank reads every lane's data as zero
  parameter bit BLANK = 1'b0,
  // 0: w_ready is the full flag; n > 0: w_ready is a register with room for
  // the words that arrive up to n cycles after it falls (one write lane only)
  parameter int READY_LAG = 0,
  localparam int LW = $clog2(DEPTH) + 1
) (
  input  logic                         wclk,
  input  logic                         wrst_n,
  output logic                         w_open,
  input  logic [WRITE_LANES-1:0]       w_valid,
  output logic                         w_ready,
  input  logic [WRITE_LANES*WIDTH-1:0] w_data,
  output logic [LW-1:0]                w_level,

  input  logic                         rclk,
  input  logic                         rrst_n,
  output logic                         r_open,
  output logic                         r_clear,
  output logic [READ_LANES-1:0]        r_valid,
  input  logic [READ_LANES-1:0]        r_take,
  output logic [READ_LANES*WIDTH-1:0]  r_data,
  output logic [LW:0]                  r_level,
  input  logic                         r_blank = 1'b0
);

  // two lanes on either side need a bank per lane
  localparam int BANKS = (WRITE_LANES == 2 || READ_LANES == 2) ? 2 : 1;
  localparam int BANK_DEPTH = DEPTH / BANKS;
  localparam int AW = $clog2(BANK_DEPTH);
  // One read lane over two banks reads them in turn, so each bank needs only
  // every other cycle and its pop can be taken a cycle late, off the path
  // from the reader's ready into the block RAM.
  localparam bit FAST_POP = READ_LANES == 2 || BANKS == 1;

  logic w_clear;

  cdc_reset_handshake #(.SETTLE(SETTLE)) u_handshake (
    .a_clk(wclk), .a_rst_n(wrst_n), .a_open(w_open), .a_clear(w_clear),
    .b_clk(rclk), .b_rst_n(rrst_n), .b_open(r_open), .b_clear(r_clear)
  );

  logic [BANKS-1:0] bank_wen;
  logic [WIDTH-1:0] bank_wdata [BANKS];
  logic [BANKS-1:0] bank_full;
  logic [AW:0]      bank_wlevel [BANKS];
  logic [BANKS-1:0] bank_rvalid;
  logic [WIDTH-1:0] bank_rdata [BANKS];
  logic [BANKS-1:0] bank_pop;
  logic [AW+1:0]    bank_rlevel [BANKS];
  logic [READ_LANES*WIDTH-1:0] lane_data;

  if (BLANK) begin : g_blank
    assign r_data = r_blank ? '0 : lane_data;
  end else begin : g_no_blank
    assign r_data = lane_data;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cdc_fifo_bank #(
      .WIDTH(WIDTH), .DEPTH(BANK_DEPTH), .FAST_POP(FAST_POP),
      .WRITE_LEVEL(WRITE_LEVEL || READY_LAG != 0), .LEVEL_PIPE(READY_LAG != 0),
      .READ_LEVEL(READ_LEVEL)
    ) u_bank (
      .wclk(wclk), .wclear(w_clear), .wen(bank_wen[b]), .wdata(bank_wdata[b]),
      .wfull(bank_full[b]), .wlevel(bank_wlevel[b]),
      .rclk(rclk), .rrst_n(rrst_n), .rclear(r_clear), .ropen(r_open),
      .rvalid(bank_rvalid[b]), .rdata(bank_rdata[b]), .rpop(bank_pop[b]),
      .rlevel(bank_rlevel[b])
    );
  end

  logic w_take;

  if (READY_LAG == 0) begin : g_full_ready
    assign w_ready = w_open && !(|bank_full);
    assign w_take = w_ready;

  end else begin : g_lagged_ready
    // A word offered under w_ready is written READY_LAG cycles later, and the
    // bank fill that forms w_ready counts writes three cycles old, so each
    // bank keeps room for its share of 3 + READY_LAG words. The write itself
    // is taken whenever the side is open.
    localparam int SLACK = (3 + READY_LAG + BANKS - 1) / BANKS;
    localparam logic [AW:0] READY_LIMIT = (AW+1)'(BANK_DEPTH - SLACK);
    logic room;

    if (WRITE_LANES != 1) begin : g_bad_lanes
      $error("cdc_fifo: READY_LAG needs one write lane");
    end

    // the compare with a constant is bit logic, which is smaller than a
    // carry chain
    function automatic logic within_limit(input logic [AW:0] level);
      logic result;
      result = 1'b1;
      for (int i = 0; i <= AW; i++)
        result = level[i] == READY_LIMIT[i] ? result : READY_LIMIT[i];
      return result;
    endfunction

    always_comb begin
      room = 1'b1;
      for (int b = 0; b < BANKS; b++)
        if (!within_limit(bank_wlevel[b]))
          room = 1'b0;
    end

    always_ff @(posedge wclk or negedge wrst_n) begin
      if (!wrst_n)
        w_ready <= 1'b0;
      else
        w_ready <= w_open && room;
    end

    assign w_take = w_open;
  end

  if (BANKS == 1) begin : g_one_bank
    assign bank_wen[0] = w_take && w_valid[0];
    assign bank_wdata[0] = w_data;
    assign r_valid = bank_rvalid[0];
    assign lane_data = bank_rdata[0];
    assign bank_pop[0] = r_take[0];
    assign w_level = LW'(bank_wlevel[0]);
    assign r_level = (LW+1)'(bank_rlevel[0]);

  end else begin : g_two_banks
    // write lanes
    // The first valid word goes to the bank after the last one written and
    // a second word to the other bank. Lane 1 alone counts as a first word.
    logic write_bank;
    logic [1:0] lane_valid;

    if (WRITE_LANES == 1) begin : g_write_one
      assign lane_valid = {1'b0, w_valid[0]};
      assign bank_wdata[0] = w_data;
      assign bank_wdata[1] = w_data;
    end else begin : g_write_two
      assign lane_valid = w_valid;
      assign bank_wdata[0] = (!write_bank && w_valid[0]) ? w_data[0 +: WIDTH] : w_data[WIDTH +: WIDTH];
      assign bank_wdata[1] = (write_bank && w_valid[0]) ? w_data[0 +: WIDTH] : w_data[WIDTH +: WIDTH];
    end

    assign bank_wen[0] = w_take && (write_bank ? &lane_valid : |lane_valid);
    assign bank_wen[1] = w_take && (write_bank ? |lane_valid : &lane_valid);

    always_ff @(posedge wclk) begin
      if (w_clear)
        write_bank <= 1'b0;
      else if (w_take && ^lane_valid)
        write_bank <= ~write_bank;
    end

    assign w_level = LW'(bank_wlevel[0]) + LW'(bank_wlevel[1]);

    // read lanes, the same rotation on the read side
    logic read_bank;
    logic [1:0] lane_take;
    logic [1:0] ordered_valid;

    assign ordered_valid[0] = read_bank ? bank_rvalid[1] : bank_rvalid[0];
    assign ordered_valid[1] = ordered_valid[0] && (read_bank ? bank_rvalid[0] : bank_rvalid[1]);

    if (READ_LANES == 1) begin : g_read_one
      assign r_valid = ordered_valid[0];
      assign lane_data = read_bank ? bank_rdata[1] : bank_rdata[0];
      assign lane_take = {1'b0, r_take[0] & ordered_valid[0]};
    end else begin : g_read_two
      assign r_valid = ordered_valid;
      assign lane_data = read_bank ? {bank_rdata[0], bank_rdata[1]} : {bank_rdata[1], bank_rdata[0]};
      assign lane_take = {r_take[1] & r_take[0] & ordered_valid[1], r_take[0] & ordered_valid[0]};
    end

    assign bank_pop[0] = read_bank ? lane_take[1] : lane_take[0];
    assign bank_pop[1] = read_bank ? lane_take[0] : lane_take[1];

    always_ff @(posedge rclk or negedge rrst_n) begin
      if (!rrst_n)
        read_bank <= 1'b0;
      else if (r_clear)
        read_bank <= 1'b0;
      else if (lane_take[0] && !lane_take[1])
        read_bank <= ~read_bank;
    end

    assign r_level = (LW+1)'(bank_rlevel[0]) + (LW+1)'(bank_rlevel[1]);
  end

endmodule
