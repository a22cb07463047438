module rdoq_engine
  import rdoq_engine_pkg::*;
#(
  parameter int ENGINE_ID = 0,
  parameter int DRAIN_CYCLES = 10,
  parameter int QUEUE_SLOTS = 28
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         grp_valid,
  output logic         grp_ready,
  input  logic [255:0] grp_coeff,
  input  logic [5:0]   grp_index,
  input  logic         grp_first,
  input  logic         grp_last,
  input  logic [63:0]  grp_desc,
  input  logic         grp_dmg,
  input  logic         grp_lost,

  // level writes, then the commit with its record, in order
  output logic         lvl_valid,
  input  logic         lvl_ready,
  output logic         lvl_commit,
  output logic [5:0]   lvl_index,
  output logic [255:0] lvl_levels,
  output logic [63:0]  lvl_record,

  output logic         trc_valid,
  output logic [63:0]  trc_data,

  input  logic         rb_valid,
  input  logic         rb_write,
  input  logic [10:0]  rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_ack,
  output logic [31:0]  rb_rdata
);

  localparam int LAST_STAGE = 24;

  typedef logic signed [COST_WIDTH-1:0] cost_t;
  typedef logic signed [GROUP_WIDTH-1:0] group_cost_t;
  typedef logic signed [TU_WIDTH-1:0] tu_cost_t;

  function automatic logic [3:0][63:0][5:0] diag_table();
    logic [3:0][63:0][5:0] result;
    for (int size = 0; size < 4; size++)
      for (int index = 0; index < 64; index++)
        result[size][index] = diag_group(size, index);
    return result;
  endfunction

  localparam logic [3:0][63:0][5:0] DIAG_GROUP = diag_table();

  logic room;
  slot_t slot [0:LAST_STAGE+1];
  tu_t tu [1:LAST_STAGE];

  logic accept;
  logic [1:0] gap;
  logic [255:0] coeff_s0;
  logic [63:0] desc_s0;
  logic dmg_s0, lost_s0;

  // table banks and the rate files of the lanes
  typedef enum logic {RUN, DRAIN} table_state_t;

  logic [1:0][TABLE_ENTRIES-1:0][15:0] active;
  logic [1:0] epoch;
  logic pending;
  logic copy_start;
  logic tables_busy;
  table_state_t table_state;
  logic [4:0] table_count;
  logic commit_wait;
  logic applied;
  rate_write_t rate_write;

  rdoq_engine_tables tables (
    .clk, .rst_n,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata,
    .copy_start,
    .busy(tables_busy),
    .active,
    .rate_write,
    .epoch,
    .pending
  );

  // a commit holds the tu that starts after it until the lookups have drained
  // and the active bank and rate files are copied from the shadow ram. That tu
  // then goes in even if another commit arrived meanwhile, which waits for the
  // next tu, so every tu start steps the epoch at most once.
  assign commit_wait = pending && grp_first && !grp_lost && !applied;
  assign copy_start = table_state == DRAIN && table_count == '0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      table_state <= RUN;
      table_count <= '0;
      applied <= 1'b0;
    end else begin
      if (copy_start)
        applied <= 1'b1;
      else if (grp_valid && grp_ready)
        applied <= 1'b0;

      case (table_state)
        RUN:
          if (grp_valid && commit_wait && gap == 2'd0 && !tables_busy) begin
            table_state <= DRAIN;
            table_count <= 5'(DRAIN_CYCLES);
          end
        default:
          if (table_count == '0)
            table_state <= RUN;
          else
            table_count <= table_count - 5'd1;
      endcase
    end

`ifndef SYNTHESIS
  // the last beat before a commit is in s3 when the drain starts, and must be
  // past its working table load in s4 and its last lookup in s10 before the
  // active bank or the rate files change
  always_ff @(posedge clk)
    if (rst_n && (copy_start || tables_busy))
      for (int s = 0; s <= 10; s++)
        assert (!slot[s].group)
        else $error("rate tables changed under a beat in stage %0d", s);
`endif

  // input slot, with two idle slots after every tu
  assign grp_ready = room && gap == 2'd0 && table_state == RUN && !tables_busy && !commit_wait;
  assign accept = grp_valid && grp_ready;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      slot[0] <= '0;
      gap <= '0;
    end else begin
      slot[0].group <= accept && !grp_lost;
      slot[0].lost <= accept && grp_lost;
      slot[0].first <= accept && grp_first;
      slot[0].last <= accept && grp_last;
      slot[0].fix <= gap == 2'd2;
      slot[0].commit <= gap == 2'd1;
      slot[0].index <= grp_index;
      slot[0].number <= slot[0].number + 4'(accept && grp_first);
      if (accept && grp_last)
        gap <= 2'd2;
      else if (gap != 2'd0)
        gap <= gap - 2'd1;
    end

  // QP / 6 and QP mod 6 from a table, with QP above 51 read as 51
  function automatic logic [63:0][6:0] qp_table();
    logic [63:0][6:0] table_value;
    for (int code = 0; code < 64; code++) begin
      int qp;
      qp = code > 51 ? 51 : code;
      table_value[code] = {4'(qp / 6), 3'(qp % 6)};
    end
    return table_value;
  endfunction

  localparam logic [63:0][6:0] QP_TABLE = qp_table();

  // the decode and the scale are registered with the descriptor, because the
  // scale fans out to the 16 multipliers. The lanes shift P1 right by
  // Q - 8 = 8 + shift, with shift = 3 + QP / 6 - log2(N / 4) from 0 to 11.
  // The scale takes shift mod 3 of it, as a left shift by 2 - shift mod 3,
  // which a first-release scale below 2^15 leaves within the multiplier's
  // 17 bits, and the lanes take the rest in steps of 3 bits.
  logic [3:0] qp_div;
  logic [2:0] qp_mod;
  logic [16:0] scale_s0;
  logic [1:0] coarse_s0;
  logic [3:0] shift;

  assign shift = 4'd3 + QP_TABLE[grp_desc[42:37]][6:3] - 4'(grp_desc[47:46]);

  always_ff @(posedge clk) begin
    coeff_s0 <= grp_coeff;
    if (accept && grp_first) begin
      desc_s0 <= grp_desc;
      dmg_s0 <= grp_dmg;
      lost_s0 <= grp_lost;
      {qp_div, qp_mod} <= QP_TABLE[grp_desc[42:37]];
      scale_s0 <= SCALE[QP_TABLE[grp_desc[42:37]][2:0]] << (2 - shift % 3);
      coarse_s0 <= 2'(shift / 3);
    end else if (accept) begin
      dmg_s0 <= dmg_s0 | grp_dmg;
    end
  end

  // tu context

  always_ff @(posedge clk) begin
    tu[1].tag <= desc_s0[63:48];
    tu[1].count <= desc_s0[15:0];
    tu[1].size <= desc_s0[47:46];
    tu[1].comp <= desc_s0[45];
    tu[1].scan <= desc_s0[44:43] == 2'd3 ? 2'd0 : desc_s0[44:43];
    tu[1].sbh <= desc_s0[36];
    tu[1].qp_div <= qp_div;
    tu[1].qp_mod <= qp_mod;
    tu[1].shift <= coarse_s0;
    tu[1].epoch <= epoch;
    tu[1].dmg <= dmg_s0;
    tu[1].lost <= lost_s0;
  end

  // pipeline carries of slot and context
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      for (int s = 1; s <= LAST_STAGE + 1; s++)
        slot[s] <= '0;
    end else begin
      for (int s = 1; s <= LAST_STAGE + 1; s++)
        slot[s] <= slot[s-1];
    end

  always_ff @(posedge clk) begin
    for (int s = 2; s <= LAST_STAGE; s++)
      tu[s] <= tu[s-1];
  end

  // what the tu end and the trace need of a tu is kept in small rams by tu
  // number rather than carried down the pipeline. A tu takes at least three
  // slots, so at most nine numbers are in flight.
  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  epoch;
  } trace_context_t;

  typedef struct packed {
    logic [15:0] count;
    logic [1:0]  size;
    logic        dmg;
    logic [3:0]  qp_div;
  } record_context_t;

  typedef struct packed {
    logic [1:0]  size;
    logic [1:0]  scan;
    logic        lost;
    logic [2:0]  qp_mod;
  } output_context_t;

  trace_context_t trace_context [16], record_trace_context [16];
  record_context_t record_context [16];
  output_context_t output_context [16];

  always_ff @(posedge clk)
    if (slot[1].group || slot[1].lost) begin
      trace_context[slot[1].number] <= '{tu[1].tag, tu[1].epoch};
      record_trace_context[slot[1].number] <= '{tu[1].tag, tu[1].epoch};
      record_context[slot[1].number] <= '{tu[1].count, tu[1].size, tu[1].dmg, tu[1].qp_div};
      output_context[slot[1].number] <= '{tu[1].size, tu[1].scan, tu[1].lost, tu[1].qp_mod};
    end

  // s5: working registers of the tu
  rates_t rates [5:7];
  flags_t flags_s5;
  logic [2:0] group_x_s5, group_y_s5;
  logic [TABLE_ENTRIES-1:0][15:0] selected;
  logic [5:0] diag;

  assign selected = active[tu[4].comp];
  assign diag = DIAG_GROUP[tu[4].size][slot[4].index];

  always_ff @(posedge clk) begin
    rates[5].sig0 <= selected[ENTRY_SIG];
    rates[5].sig1 <= selected[ENTRY_SIG + 1];
    flags_s5.csbf0 <= selected[ENTRY_CSBF];
    flags_s5.csbf1 <= selected[ENTRY_CSBF + 1];
    flags_s5.csbf_gap <= 17'(selected[ENTRY_CSBF]) - 17'(selected[ENTRY_CSBF + 1]);
    flags_s5.cbf0 <= selected[ENTRY_CBF];
    flags_s5.cbf1 <= selected[ENTRY_CBF + 1];

    case (tu[4].scan)
      2'd1: begin
        group_x_s5 <= 3'(slot[4].index & ((6'd1 << tu[4].size) - 6'd1));
        group_y_s5 <= 3'(slot[4].index >> tu[4].size);
      end
      2'd2: begin
        group_y_s5 <= 3'(slot[4].index & ((6'd1 << tu[4].size) - 6'd1));
        group_x_s5 <= 3'(slot[4].index >> tu[4].size);
      end
      default: begin
        group_x_s5 <= diag[2:0];
        group_y_s5 <= diag[5:3];
      end
    endcase
  end

  // a per-tu value may be read up to two slots behind the group that uses
  // it, because the two idle slots after every tu carry that tu's context.
  // The lanes take sig[0] one slot behind and use it a slot later again.
  always_ff @(posedge clk) begin
    rates[6] <= rates[5];
    rates[7] <= rates[6];
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && slot[8].group)
      assert (slot[7].number == slot[8].number && slot[6].number == slot[8].number)
      else $error("tu values read from another tu's slot");
`endif

  typedef struct packed {
    logic [15:0] csbf0;
    logic [15:0] csbf1;
    logic signed [16:0] csbf_gap;
  } group_flags_t;

  typedef struct packed {
    logic [15:0] cbf0;
    logic [15:0] cbf1;
  } tu_flags_t;

  group_flags_t group_flags [16];
  tu_flags_t tu_flags [16];
  group_flags_t group_flags_s14;
  tu_flags_t tu_flags_s20;

  always_ff @(posedge clk)
    if (slot[5].group || slot[5].lost) begin
      group_flags[slot[5].number] <= '{flags_s5.csbf0, flags_s5.csbf1, flags_s5.csbf_gap};
      tu_flags[slot[5].number] <= '{flags_s5.cbf0, flags_s5.cbf1};
    end

  assign group_flags_s14 = group_flags[slot[14].number];
  assign tu_flags_s20 = tu_flags[slot[20].number];

  // s9: last position rates of the group's columns and rows, less sig[1] on
  // the rows, s10: of every lane. A vertical scan swaps the two addresses so
  // that every scan but the diagonal maps lanes alike.
  logic [2:0] group_x_s [6:8], group_y_s [6:8];
  logic [3:0][15:0] last_a, last_b;
  logic [3:0][15:0] last_a_s9;
  logic signed [3:0][17:0] last_b_s9;
  logic signed [17:0] last_cost_s10 [16];
  logic signed [17:0] lane_last_diagonal [16];

  rdoq_engine_last_file last_columns (
    .clk,
    .rate_write,
    .comp(tu[8].comp),
    .size(tu[8].size),
    .column(tu[8].scan == 2'd2 ? group_y_s[8] : group_x_s[8]),
    .rates(last_a)
  );

  rdoq_engine_last_file last_rows (
    .clk,
    .rate_write,
    .comp(tu[8].comp),
    .size(tu[8].size),
    .column(tu[8].scan == 2'd2 ? group_x_s[8] : group_y_s[8]),
    .rates(last_b)
  );

  always_ff @(posedge clk) begin
    group_x_s[6] <= group_x_s5;
    group_y_s[6] <= group_y_s5;
    for (int s = 7; s <= 8; s++) begin
      group_x_s[s] <= group_x_s[s-1];
      group_y_s[s] <= group_y_s[s-1];
    end
    last_a_s9 <= last_a;
    for (int i = 0; i < 4; i++)
      last_b_s9[i] <= 18'(last_b[i]) - 18'(rates[6].sig1);
    for (int p = 0; p < 16; p++)
      last_cost_s10[p] <= 18'(last_a_s9[p % 4]) + last_b_s9[p / 4];
  end

  // the sums are formed by position in the group, and a diagonal scan takes
  // them in its own order, which each lane selects in its adder
  logic diagonal_s10;

  always_comb
    for (int j = 0; j < 16; j++)
      lane_last_diagonal[j] = last_cost_s10[DIAG4[j]];

  assign diagonal_s10 = tu[10].scan == 2'd0;

  // lanes
  logic [14:0] lane_level [16];
  logic [15:0] lane_lower, lane_nonzero, lane_one;
  logic lane_negative [16];
  cost_t lane_cost [16];
  cost_t lane_last [16];
  logic [5:0] lane_third_address [16];
  logic [17:0] lane_third [16];
  cost_t lane_up [16];
  cost_t lane_down [16];
  logic lane_up_allowed [16];
  logic lane_down_allowed [16];

  for (genvar j = 0; j < 16; j++) begin : lanes
    rdoq_lane lane (
      .clk,
      .coeff(coeff_s0[16*j +: 16]),
      .scale(scale_s0),
      .weight(FLAT_WEIGHT),
      .shift(tu[2].shift),
      .rate_write,
      .comp_s5(tu[5].comp),
      .comp_s10(tu[10].comp),
      .rates_s8(rates[7]),
      .diagonal(diagonal_s10),
      .last_cost(last_cost_s10[j]),
      .last_cost_diagonal(lane_last_diagonal[j]),
      .rate_third(lane_third[j]),
      .third_address(lane_third_address[j]),
      .level(lane_level[j]),
      .lower(lane_lower[j]),
      .nonzero(lane_nonzero[j]),
      .one(lane_one[j]),
      .negative(lane_negative[j]),
      .cost(lane_cost[j]),
      .last_value(lane_last[j]),
      .up_cost(lane_up[j]),
      .down_cost(lane_down[j]),
      .up_allowed(lane_up_allowed[j]),
      .down_allowed(lane_down_allowed[j])
    );
  end

  // third lookups of two lanes in one table ram, written through port a with
  // the lanes' own
  for (genvar k = 0; k < 8; k++) begin : third_rates
    sram_1rw1r #(
      .DEPTH(64),
      .WIDTH(18)
    ) rates (
      .clk,
      .we_a(rate_write.rate_we),
      .addr_a(rate_write.rate_we ? rate_write.rate_addr : lane_third_address[2*k]),
      .wdata_a(rate_write.rate_data),
      .rdata_a(lane_third[2*k]),
      .addr_b(lane_third_address[2*k+1]),
      .rdata_b(lane_third[2*k+1])
    );
  end

  // input crc for the trace
  logic [15:0] crc_s1, crc_s19;

  always_ff @(posedge clk)
    crc_s1 <= crc16_group(coeff_s0);

  rdoq_engine_delay #(
    .WIDTH(16),
    .DELAY(18)
  ) crc_ring (
    .clk,
    .rst_n,
    .d(crc_s1),
    .q(crc_s19)
  );

  // levels carried in flops to s23 for the write and for K's group, and only
  // the flags of each level up to s13. A ring in distributed ram would take
  // 64 ram cells, and the image is short of luts rather than of flops.
  logic [15:0] nonzero_s [12:13];
  logic [15:0] one_s [12:13];
  logic negative_s12 [16];
  logic [255:0] levels_s11, levels_s23;
  logic [255:0] level_s [12:23];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      nonzero_s[12][j] <= lane_nonzero[j];
      one_s[12][j] <= lane_one[j];
      negative_s12[j] <= lane_negative[j];
    end
    nonzero_s[13] <= nonzero_s[12];
    one_s[13] <= one_s[12];
  end

  always_comb
    for (int j = 0; j < 16; j++)
      levels_s11[16*j +: 16] = {lane_negative[j], lane_lower[j], lane_level[j][13:0]};

  always_ff @(posedge clk) begin
    level_s[12] <= levels_s11;
    for (int s = 13; s <= 23; s++)
      level_s[s] <= level_s[s-1];
  end

  assign levels_s23 = level_s[23];

  // s12: first and last nonzero, counts, parities, sums within quads
  logic [15:0] nonzero;
  logic [3:0] first_s [12:19];
  logic [3:0] last_s [12:14];
  logic any_s [12:19];
  logic [4:0] count_s [12:19];
  logic [15:0] parity_s [12:18];
  logic [3:0][13:0] quad_level_s12;
  logic [3:0] quad_high_s12;
  logic [4:0] lower_count_s12, lower_count_s13;
  logic high_s13;
  logic [15:0] total_s13;
  logic [11:0] sum_s [14:19];
  logic [15:0] level_total, level_sum;

  assign nonzero = lane_nonzero;

  // the trace reports the level sum saturated at 4095, so only the low 12
  // bits of each lmax are added, one of 4096 or more saturates it, and the
  // count of lanes at lmax - 1 comes off a stage later. Each add is a chain
  // of its own, because synthesis turns sums of four into lut adders.
  logic [3:0][13:0] quad_level;
  logic [15:0] half_level [2];

  for (genvar q = 0; q < 4; q++) begin : level_sums
    logic [12:0] low_pair, high_pair;

    rdoq_gated_add #(.WIDTH(13)) low_add (
      .a(13'(lane_level[4*q][11:0])), .b(13'(lane_level[4*q+1][11:0])), .enable(1'b1),
      .sum(low_pair)
    );

    rdoq_gated_add #(.WIDTH(13)) high_add (
      .a(13'(lane_level[4*q+2][11:0])), .b(13'(lane_level[4*q+3][11:0])), .enable(1'b1),
      .sum(high_pair)
    );

    rdoq_gated_add #(.WIDTH(14)) quad_add (
      .a(14'(low_pair)), .b(14'(high_pair)), .enable(1'b1), .sum(quad_level[q])
    );
  end

  for (genvar h = 0; h < 2; h++) begin : level_halves
    rdoq_gated_add #(.WIDTH(16)) half_add (
      .a(16'(quad_level_s12[2*h])), .b(16'(quad_level_s12[2*h+1])), .enable(1'b1),
      .sum(half_level[h])
    );
  end

  rdoq_gated_add #(.WIDTH(16)) total_add (
    .a(half_level[0]), .b(half_level[1]), .enable(1'b1), .sum(level_total)
  );

  assign level_sum = total_s13 - 16'(lower_count_s13);

  // count in a tree, because a chain of 16 small adders does not meet timing
  function automatic logic [4:0] count_ones(input logic [15:0] bits);
    logic [7:0][1:0] pairs;
    logic [3:0][2:0] quads;
    for (int k = 0; k < 8; k++)
      pairs[k] = 2'(bits[2*k]) + 2'(bits[2*k+1]);
    for (int k = 0; k < 4; k++)
      quads[k] = 3'(pairs[2*k]) + 3'(pairs[2*k+1]);
    return (5'(quads[0]) + 5'(quads[1])) + (5'(quads[2]) + 5'(quads[3]));
  endfunction

  always_ff @(posedge clk) begin
    logic parity;
    first_s[12] <= lowest_one(nonzero);
    last_s[12] <= highest_one(nonzero);
    any_s[12] <= |nonzero;
    parity = 1'b0;
    for (int j = 0; j < 16; j++) begin
      parity = parity ^ lane_level[j][0] ^ lane_lower[j];
      parity_s[12][j] <= parity;
    end
    count_s[12] <= count_ones(nonzero);
    quad_level_s12 <= quad_level;
    for (int q = 0; q < 4; q++)
      quad_high_s12[q] <= |{lane_level[4*q][13:12], lane_level[4*q+1][13:12],
                             lane_level[4*q+2][13:12], lane_level[4*q+3][13:12]};
    lower_count_s12 <= count_ones(lane_lower);
  end

  always_ff @(posedge clk) begin
    high_s13 <= |quad_high_s12;
    total_s13 <= level_total;
    lower_count_s13 <= lower_count_s12;
    sum_s[14] <= high_s13 || |level_sum[15:12] ? 12'd4095 : level_sum[11:0];
    for (int s = 13; s <= 19; s++) begin
      first_s[s] <= first_s[s-1];
      any_s[s] <= any_s[s-1];
      count_s[s] <= count_s[s-1];
    end
    for (int s = 15; s <= 19; s++)
      sum_s[s] <= sum_s[s-1];
    for (int s = 13; s <= 18; s++)
      parity_s[s] <= parity_s[s-1];
    for (int s = 13; s <= 14; s++)
      last_s[s] <= last_s[s-1];
  end

  // s12 to s14: in-group prefix sums of J* plus each lane's last value, a bit
  // wider at each level. Four lane values stay within 21 bits, eight within
  // 22 and the group within 23.
  typedef logic signed [COST_WIDTH:0] quad_cost_t;
  typedef logic signed [COST_WIDTH+1:0] half_cost_t;

  quad_cost_t quad_cost_s12 [4];
  quad_cost_t within_s12 [16];
  half_cost_t offset_s13 [16];
  half_cost_t half_s13, upper_s13;
  quad_cost_t quad_cost_s13_0;
  group_cost_t last_value_s [14:14][16];
  group_cost_t group_sum_s14;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      quad_cost_t x0, x1, x2, x3, pair;
      x0 = quad_cost_t'(lane_cost[4*q]);
      x1 = quad_cost_t'(lane_cost[4*q+1]);
      x2 = quad_cost_t'(lane_cost[4*q+2]);
      x3 = quad_cost_t'(lane_cost[4*q+3]);
      pair = x0 + x1;
      quad_cost_s12[q] <= pair + (x2 + x3);
      within_s12[4*q] <= quad_cost_t'(lane_last[4*q]);
      within_s12[4*q+1] <= quad_cost_t'(lane_last[4*q+1]) + x0;
      within_s12[4*q+2] <= quad_cost_t'(lane_last[4*q+2]) + pair;
      within_s12[4*q+3] <= (quad_cost_t'(lane_last[4*q+3]) + x2) + pair;
    end

    for (int j = 0; j < 16; j++)
      case (j / 4)
        0: offset_s13[j] <= half_cost_t'(within_s12[j]);
        1: offset_s13[j] <= half_cost_t'(within_s12[j]) + half_cost_t'(quad_cost_s12[0]);
        2: offset_s13[j] <= half_cost_t'(within_s12[j]) + half_cost_t'(quad_cost_s12[1]);
        default: offset_s13[j] <= half_cost_t'(within_s12[j]) + half_cost_t'(quad_cost_s12[2]);
      endcase
    half_s13 <= half_cost_t'(quad_cost_s12[0]) + half_cost_t'(quad_cost_s12[1]);
    upper_s13 <= half_cost_t'(quad_cost_s12[2]) + half_cost_t'(quad_cost_s12[3]);
    quad_cost_s13_0 <= quad_cost_s12[0];

    for (int j = 0; j < 16; j++)
      case (j / 4)
        0, 1: last_value_s[14][j] <= group_cost_t'(offset_s13[j]);
        2: last_value_s[14][j] <= group_cost_t'(offset_s13[j]) + group_cost_t'(quad_cost_s13_0);
        default: last_value_s[14][j] <= group_cost_t'(offset_s13[j]) + group_cost_t'(half_s13);
      endcase
    group_sum_s14 <= group_cost_t'(half_s13) + group_cost_t'(upper_s13);
  end

  // s15: group zeroing, then one compare level a stage for the candidate
  // minimum, because the lanes are gathered over long routes
  logic zero_s [15:19];
  group_cost_t kept_cost, group_cost_s [15:19];
  last_t last_eighth_s15 [8];
  last_t last_quarter_s16 [4];
  last_t last_half_s17 [2];
  last_t last_best_s18;
  logic [15:0] candidate_s14;

  always_ff @(posedge clk)
    for (int j = 0; j < 16; j++)
      candidate_s14[j] <= nonzero_s[13][j];

  assign kept_cost = group_sum_s14 + group_cost_t'(group_flags_s14.csbf1);

  always_ff @(posedge clk) begin
    logic zero;
    zero = slot[14].index != 6'd0 &&
           (!any_s[14] || group_sum_s14 >= group_cost_t'(group_flags_s14.csbf_gap));
    zero_s[15] <= zero;
    group_cost_s[15] <= zero ? group_cost_t'(group_flags_s14.csbf0) :
                        slot[14].index == 6'd0 ? group_sum_s14 : kept_cost;
    for (int k = 0; k < 8; k++) begin
      last_t a, b;
      a = '{valid: candidate_s14[2*k], value: last_value_s[14][2*k], lane: 4'(2*k)};
      b = '{valid: candidate_s14[2*k+1], value: last_value_s[14][2*k+1], lane: 4'(2*k+1)};
      last_eighth_s15[k] <= last_min(a, b);
    end
    for (int k = 0; k < 4; k++)
      last_quarter_s16[k] <= last_min(last_eighth_s15[2*k], last_eighth_s15[2*k+1]);
    for (int k = 0; k < 2; k++)
      last_half_s17[k] <= last_min(last_quarter_s16[2*k], last_quarter_s16[2*k+1]);
    last_best_s18 <= last_min(last_half_s17[0], last_half_s17[1]);
    for (int s = 16; s <= 19; s++) begin
      zero_s[s] <= zero_s[s-1];
      group_cost_s[s] <= group_cost_s[s-1];
    end
  end

  // s19: the candidate's value E
  group_cost_t best_value_s19;
  group_cost_t group_best_s19;
  logic candidate_s19;
  logic [3:0] position_s [18:23];

  always_ff @(posedge clk) begin
    best_value_s19 <= last_best_s18.value - group_cost_s[18];
    group_best_s19 <= last_best_s18.value;
    candidate_s19 <= last_best_s18.valid && !zero_s[18];
    position_s[19] <= last_best_s18.valid && !zero_s[18] ? last_best_s18.lane : 4'd0;
    for (int s = 20; s <= 23; s++)
      position_s[s] <= position_s[s-1];
  end

  always_comb position_s[18] = last_best_s18.lane;

  // sign hiding moves of each lane, with the rules for a lane inside the
  // range. The lane at the end of a range holds a nonzero level wherever the
  // decision is used, and there the rules differ only in that a level of 1
  // may not move down.
  typedef struct packed {
    logic [COST_WIDTH-1:0] up;
    logic [COST_WIDTH-1:0] down;
    logic                  down_first;
    logic                  up_inside;
    logic                  down_inside;
    logic                  one;
  } offer_t;

  offer_t offer_s13 [16];
  offer_t offer_s [14:18][16];

  always_comb
    for (int j = 0; j < 16; j++) begin
      logic one, zero_level;
      one = one_s[13][j];
      zero_level = !nonzero_s[13][j];
      offer_s13[j].up = lane_up[j];
      offer_s13[j].down = lane_down[j];
      offer_s13[j].down_first = lane_down[j] <= lane_up[j];
      offer_s13[j].up_inside = lane_up_allowed[j] && (!zero_level || 4'(j) > first_s[13]);
      offer_s13[j].down_inside = lane_down_allowed[j] && !(one && 4'(j) == first_s[13]);
      offer_s13[j].one = one;
    end
  logic hide_whole_s [13:18];
  logic negative_first_s [13:18];

  always_ff @(posedge clk) begin
    hide_whole_s[13] <= tu[12].sbh && any_s[12] && last_s[12] - first_s[12] >= 4'd4 &&
                        parity_s[12][15] != negative_s12[first_s[12]];
    negative_first_s[13] <= negative_s12[first_s[12]];

    for (int j = 0; j < 16; j++)
      offer_s[14][j] <= offer_s13[j];

    for (int s = 15; s <= 18; s++)
      offer_s[s] <= offer_s[s-1];
    for (int s = 14; s <= 18; s++) begin
      hide_whole_s[s] <= hide_whole_s[s-1];
      negative_first_s[s] <= negative_first_s[s-1];
    end
  end

  // a group hides as if kept whole up to its own last nonzero level, and once
  // more up to its own candidate, which is what K's group needs after truncation
  move_t whole_leaf_s14 [16], whole_eighth_s15 [8], whole_quarter_s16 [4], whole_half_s17 [2], whole_s18;
  move_t cut_leaf_s19 [16], cut_eighth_s20 [8], cut_quarter_s21 [4], cut_half_s22 [2], cut_s23;
  logic hide_cut_s [19:23];

  function automatic move_t masked(input offer_t offer, input int lane, input logic [3:0] limit);
    move_t move;
    logic up_ok, down_ok;
    up_ok = 4'(lane) <= limit && offer.up_inside;
    down_ok = 4'(lane) <= limit && offer.down_inside && !(4'(lane) == limit && offer.one);
    move.lane = 4'(lane);
    move.valid = up_ok || down_ok;
    move.down = down_ok && (!up_ok || offer.down_first);
    move.cost = move.down ? offer.down : offer.up;
    return move;
  endfunction

  always_ff @(posedge clk) begin
    // the whole-group masks come from registers spread over the lanes, so
    // the masked offers are registered before the first compare
    for (int j = 0; j < 16; j++)
      whole_leaf_s14[j] <= masked(offer_s13[j], j, last_s[13]);
    for (int k = 0; k < 8; k++)
      whole_eighth_s15[k] <= move_min(whole_leaf_s14[2*k], whole_leaf_s14[2*k+1]);
    for (int k = 0; k < 4; k++)
      whole_quarter_s16[k] <= move_min(whole_eighth_s15[2*k], whole_eighth_s15[2*k+1]);
    for (int k = 0; k < 2; k++)
      whole_half_s17[k] <= move_min(whole_quarter_s16[2*k], whole_quarter_s16[2*k+1]);
    whole_s18 <= move_min(whole_half_s17[0], whole_half_s17[1]);

    // the candidate position comes from the end of the candidate tree, so
    // the masked offers take a stage of their own before the compares
    for (int j = 0; j < 16; j++)
      cut_leaf_s19[j] <= masked(offer_s[18][j], j, position_s[18]);
    for (int k = 0; k < 8; k++)
      cut_eighth_s20[k] <= move_min(cut_leaf_s19[2*k], cut_leaf_s19[2*k+1]);
    for (int k = 0; k < 4; k++)
      cut_quarter_s21[k] <= move_min(cut_eighth_s20[2*k], cut_eighth_s20[2*k+1]);
    for (int k = 0; k < 2; k++)
      cut_half_s22[k] <= move_min(cut_quarter_s21[2*k], cut_quarter_s21[2*k+1]);
    cut_s23 <= move_min(cut_half_s22[0], cut_half_s22[1]);

    hide_cut_s[19] <= tu[18].sbh && last_best_s18.valid &&
                      position_s[18] - first_s[18] >= 4'd4 &&
                      parity_s[18][position_s[18]] != negative_first_s[18];
    for (int s = 20; s <= 23; s++)
      hide_cut_s[s] <= hide_cut_s[s-1];
  end

  // s19: whole-group sign hiding as applied to the group's level write
  logic whole_hide_s [19:23];
  logic whole_zero_s [19:23];
  logic [3:0] whole_lane_s [19:23];
  logic whole_down_s [19:23];
  cost_t whole_change_s [19:20];

  always_ff @(posedge clk) begin
    logic hide;
    hide = hide_whole_s[18] && whole_s18.valid && !zero_s[18];
    whole_hide_s[19] <= hide;
    whole_zero_s[19] <= zero_s[18];
    whole_lane_s[19] <= whole_s18.lane;
    whole_down_s[19] <= whole_s18.down;
    for (int s = 20; s <= 23; s++) begin
      whole_hide_s[s] <= whole_hide_s[s-1];
      whole_zero_s[s] <= whole_zero_s[s-1];
      whole_lane_s[s] <= whole_lane_s[s-1];
      whole_down_s[s] <= whole_down_s[s-1];
    end
    whole_change_s[19] <= hide ? whole_s18.cost : '0;
    whole_change_s[20] <= whole_change_s[19];
  end

  // s19 to s20: the loop, one add and one compare per group
  tu_cost_t running;
  logic have_best;
  logic [5:0] best_group;
  logic [3:0] best_position;
  logic replace_s [20:23];
  logic replace;

  assign replace = slot[19].group && candidate_s19 &&
                   (slot[19].first || !have_best || tu_cost_t'(best_value_s19) <= running);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      have_best <= 1'b0;
      for (int s = 20; s <= 23; s++)
        replace_s[s] <= 1'b0;
    end else begin
      replace_s[20] <= replace;
      for (int s = 21; s <= 23; s++)
        replace_s[s] <= replace_s[s-1];
      if (slot[19].group)
        have_best <= slot[19].first ? candidate_s19 : have_best || candidate_s19;
    end

  always_ff @(posedge clk)
    if (slot[19].group) begin
      running <= replace ? tu_cost_t'(group_best_s19) : running + tu_cost_t'(group_cost_s[19]);
      if (replace) begin
        best_group <= slot[19].index;
        best_position <= position_s[19];
      end
    end

  // trace record at the loop stage
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      trc_valid <= 1'b0;
    else
      trc_valid <= slot[19].group;

  trace_context_t trace_s19;

  assign trace_s19 = trace_context[slot[19].number];

  always_ff @(posedge clk)
    trc_data <= {trace_s19.tag, slot[19].index, 1'(ENGINE_ID), trace_s19.epoch, zero_s[19],
                 candidate_s19, position_s[19], count_s[19], sum_s[19], crc_s19};

  // s21: sign hiding sum since the best moved, s24: K's group, its move and
  // its truncated sign hiding kept for the fix-up
  tu_cost_t hidden_change;
  logic cut_hide_s23;
  logic [14:0] kept_level [16];
  logic kept_negative [16];
  move_t kept_move;
  logic kept_hide;

  assign cut_hide_s23 = hide_cut_s[23] && cut_s23.valid;

  always_ff @(posedge clk) begin
    if (slot[20].group)
      hidden_change <= replace_s[20] ? '0 : hidden_change + tu_cost_t'(whole_change_s[20]);
    // truncated at the candidate as they are kept
    if (slot[23].group && replace_s[23])
      for (int j = 0; j < 16; j++) begin
        kept_level[j] <= 4'(j) <= position_s[23] ? levels_s23[16*j +: 15] : 15'd0;
        kept_negative[j] <= levels_s23[16*j + 15];
      end
    if (slot[23].group && replace_s[23]) begin
      kept_move <= cut_s23;
      kept_hide <= cut_hide_s23;
    end
  end

  // the tu cost is formed while the last group is in s23, so a last group
  // that became the best gives its truncated sign hiding straight from the
  // tree
  move_t last_move;
  logic last_hide;

  assign last_move = slot[23].group && replace_s[23] ? cut_s23 : kept_move;
  assign last_hide = slot[23].group && replace_s[23] ? cut_hide_s23 : kept_hide;

  // tu end: decision, cost and record
  typedef struct packed {
    logic        coded;
    logic [9:0]  last;
  } ending_t;

  ending_t ending_s21;
  ending_t ending_s [24:25];
  tu_cost_t coded_cost_s21;
  tu_cost_t uncoded_s21;
  tu_cost_t cost_s24;

  // the largest factor M is 324, nine bits
  localparam int PRODUCT_WIDTH = TU_WIDTH + 9;

  logic [PRODUCT_WIDTH-1:0] part_a_s25, part_b_s25;
  logic [63:0] record;
  output_context_t output_s24;
  trace_context_t trace_s25;
  record_context_t record_s25;

  assign output_s24 = output_context[slot[24].number];
  assign trace_s25 = record_trace_context[slot[25].number];
  assign record_s25 = record_context[slot[25].number];

  function automatic logic end_of(input slot_t value);
    return value.lost || (value.group && value.last);
  endfunction

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (rst_n && end_of(slot[20]))
      assert (!end_of(slot[21]) && !end_of(slot[22]))
      else $error("tu end overwritten before s23");
`endif

  always_ff @(posedge clk) begin
    if (end_of(slot[20])) begin
      tu_cost_t coded_cost;
      coded_cost = running + tu_cost_t'(tu_flags_s20.cbf1);
      ending_s21.coded <= have_best && coded_cost < tu_cost_t'(tu_flags_s20.cbf0);
      ending_s21.last <= {best_group, best_position};
      coded_cost_s21 <= coded_cost;
      uncoded_s21 <= tu_cost_t'(tu_flags_s20.cbf0);
    end

    // tu ends are at least three slots apart, so the s21 registers still
    // hold a tu's end when it reaches s23
    if (end_of(slot[23])) begin
      ending_s[24] <= ending_s21;
      if (!ending_s21.coded)
        cost_s24 <= uncoded_s21;
      else if (last_hide)
        cost_s24 <= coded_cost_s21 + hidden_change + tu_cost_t'(cost_t'(last_move.cost));
      else
        cost_s24 <= coded_cost_s21 + hidden_change;
    end

    // cost times M[QP mod 6] from shifts and adds
    if (end_of(slot[24])) begin
      logic signed [PRODUCT_WIDTH-1:0] j;
      j = PRODUCT_WIDTH'(cost_s24);
      ending_s[25] <= ending_s[24];
      case (output_s24.qp_mod)
        3'd0: begin part_a_s25 <= (j <<< 6) + (j <<< 5); part_b_s25 <= j <<< 2; end
        3'd1: begin part_a_s25 <= j <<< 7; part_b_s25 <= -j; end
        3'd2: begin part_a_s25 <= (j <<< 7) + (j <<< 5); part_b_s25 <= (j <<< 1) + j; end
        3'd3: begin part_a_s25 <= (j <<< 7) + (j <<< 6); part_b_s25 <= (j <<< 3) + (j <<< 1) + j; end
        3'd4: begin part_a_s25 <= j <<< 8; part_b_s25 <= '0; end
        default: begin part_a_s25 <= (j <<< 8) + (j <<< 6); part_b_s25 <= j <<< 2; end
      endcase
    end

    if (end_of(slot[25])) begin
      logic signed [PRODUCT_WIDTH-1:0] product;
      logic signed [PRODUCT_WIDTH-13:0] scaled;
      logic [25:0] mantissa;
      product = part_a_s25 + part_b_s25;
      scaled = product[PRODUCT_WIDTH-1:12];
      if (scaled > (PRODUCT_WIDTH-12)'(33554431))
        mantissa = 26'h1FF_FFFF;
      else if (scaled < -(PRODUCT_WIDTH-12)'(33554432))
        mantissa = 26'h200_0000;
      else
        mantissa = scaled[25:0];
      if (slot[25].lost)
        record <= {trace_s25.tag, 10'd0, 2'd0, 1'b0, 1'b0, 1'b0, 1'b1, trace_s25.epoch,
                   4'd0, 10'd0, record_s25.count};
      else
        record <= {trace_s25.tag, ending_s[25].coded ? ending_s[25].last : 10'd0,
                   record_s25.size, 1'b0, ending_s[25].coded, record_s25.dmg, 1'b0,
                   trace_s25.epoch, record_s25.qp_div, mantissa};
    end
  end

  // s24: level write of a group, or the fix-up write of K's group (group 0
  // when the tu is not coded), through one adder per lane. A zeroed group and
  // the fix-up of a tu that is not coded clear the write register instead.
  logic [255:0] write_levels_s24;
  logic [5:0] write_index_s24;
  logic [15:0] write_level [16];
  logic [15:0] write_step [16];
  logic write_negative [16];
  logic [15:0] write_sum [16];
  logic write_zero;

  assign write_zero = slot[23].fix ? !ending_s[24].coded : whole_zero_s[23];

  always_comb
    for (int j = 0; j < 16; j++) begin
      logic moved, down, lower;
      if (slot[23].fix) begin
        write_level[j] = {2'b0, kept_level[j][13:0]};
        lower = kept_level[j][14];
        write_negative[j] = kept_negative[j];
        moved = kept_hide && kept_move.lane == 4'(j);
        down = kept_move.down;
      end else begin
        write_level[j] = {2'b0, levels_s23[16*j +: 14]};
        lower = levels_s23[16*j + 14];
        write_negative[j] = levels_s23[16*j + 15];
        moved = whole_hide_s[23] && whole_lane_s[23] == 4'(j);
        down = whole_down_s[23];
      end
      // the level is lmax less the flag, and -(l + d) is ~l + 1 - d, so the
      // sign, the flag and the move share one add
      case ({write_negative[j], moved, down, lower})
        4'b0001, 4'b0011: write_step[j] = 16'hFFFF;
        4'b0100: write_step[j] = 16'd1;
        4'b0101: write_step[j] = 16'd0;
        4'b0110: write_step[j] = 16'hFFFF;
        4'b0111: write_step[j] = 16'hFFFE;
        4'b1000: write_step[j] = 16'd1;
        4'b1001: write_step[j] = 16'd2;
        4'b1010: write_step[j] = 16'd1;
        4'b1011: write_step[j] = 16'd2;
        4'b1100: write_step[j] = 16'd0;
        4'b1101: write_step[j] = 16'd1;
        4'b1110: write_step[j] = 16'd2;
        4'b1111: write_step[j] = 16'd3;
        default: write_step[j] = 16'd0;
      endcase
    end

  for (genvar j = 0; j < 16; j++) begin : write_adders
    rdoq_flip_add #(.WIDTH(16)) add (
      .a(write_step[j]), .b(write_level[j]), .invert(write_negative[j]), .sum(write_sum[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++)
      write_levels_s24[16*j +: 16] <= write_zero ? 16'd0 : write_sum[j];
    write_index_s24 <= !slot[23].fix ? slot[23].index :
                       ending_s[24].coded ? ending_s[24].last[9:4] : 6'd0;
  end

  // output queue, with room for every slot in flight when the input takes a
  // beat, so the pipeline itself never stalls. The 25 slots in s0 to s24, the
  // beat taken and the two slots that follow a tu's last beat without asking
  // for room can all still write while the head is held, 28 in all. The
  // count covers the ram and the output stage behind it.
  localparam int QUEUE_DEPTH = 32;
  localparam int QUEUE_LIMIT = QUEUE_DEPTH - QUEUE_SLOTS;

  logic beat_valid;
  logic [266:0] beat;
  logic [5:0] queue_count;
  logic pop;

  assign beat_valid = slot[LAST_STAGE].group ||
                      (slot[LAST_STAGE].fix && !output_s24.lost) ||
                      slot[LAST_STAGE].commit;
  // the level buffer reads only the record of a commit, so the levels above
  // it go through unchanged. The top four bits are record bits 47:46 and
  // 44:43, the tu's size and scan on a level write.
  assign beat = {slot[LAST_STAGE].commit ? record[47:46] : output_s24.size,
                 slot[LAST_STAGE].commit ? record[44:43] : output_s24.scan,
                 slot[LAST_STAGE].commit, write_index_s24, write_levels_s24[255:64],
                 slot[LAST_STAGE].commit ? record : write_levels_s24[63:0]};

  // the ram's read data is the last of three slots behind the port, the head
  // and the one behind it in flops. A beat is fetched only while those three
  // cannot all be full in the next cycle, which registers alone decide, so
  // lvl_ready reaches only flop enables and no ram control.
  logic [4:0] ram_write, ram_read;
  logic [5:0] stored;
  logic fetch;
  logic ram_valid, head_valid, next_valid;
  logic [266:0] ram_beat, head, next;
  logic ram_move;

  assign fetch = stored != '0 && !(ram_valid && head_valid && next_valid);
  assign pop = head_valid && lvl_ready;
  assign ram_move = ram_valid && !(head_valid && next_valid && !pop);

  sram_1r1w #(
    .DEPTH(QUEUE_DEPTH),
    .WIDTH(267)
  ) queue (
    .clk,
    .we(beat_valid),
    .waddr(ram_write),
    .wdata(beat),
    .re(fetch),
    .raddr(ram_read),
    .rdata(ram_beat)
  );

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ram_write <= '0;
      ram_read <= '0;
      stored <= '0;
      ram_valid <= 1'b0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
      queue_count <= '0;
      room <= 1'b0;
    end else begin
      if (beat_valid)
        ram_write <= ram_write + 5'd1;
      if (fetch)
        ram_read <= ram_read + 5'd1;
      stored <= stored + 6'(beat_valid) - 6'(fetch);
      ram_valid <= fetch || (ram_valid && !ram_move);
      if (!head_valid || pop)
        head_valid <= next_valid || ram_valid;
      if (!head_valid || pop)
        next_valid <= next_valid && ram_valid;
      else if (!next_valid)
        next_valid <= ram_valid;
      queue_count <= queue_count + 6'(beat_valid) - 6'(pop);
      room <= queue_count + 6'(beat_valid) - 6'(pop) <= 6'(QUEUE_LIMIT);
    end

  always_ff @(posedge clk) begin
    if (!head_valid || pop)
      head <= next_valid ? next : ram_beat;
    if ((!head_valid || pop) ? next_valid : !next_valid)
      next <= ram_beat;
  end

`ifndef SYNTHESIS
  // the credit keeps every beat within the queue's depth, and with it every
  // ram write off a full ram and off the address being read
  always_ff @(posedge clk)
    if (rst_n)
      assert (!(beat_valid && queue_count == 6'(QUEUE_DEPTH) && !pop))
      else $error("output queue overflow");
`endif

  assign lvl_valid = head_valid;
  assign lvl_commit = head[262];
  assign lvl_index = head[261:256];
  assign lvl_levels = head[255:0];
  // level writes carry the TU's size and scan where the descriptor has them,
  // and the level buffer reads no other bit of lvl_record on a level write
  assign lvl_record = {head[63:48], head[266:265], head[45], head[264:263], head[42:0]};

endmodule
