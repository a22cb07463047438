module rdoq_lane
  import rdoq_engine_pkg::*;
(
  input  logic                  clk,

  input  logic [15:0]           coeff,
  input  logic [16:0]           scale,
  input  logic [15:0]           weight,
  input  logic [1:0]            shift,
  input  rate_write_t           rate_write,
  input  logic                  comp_s5,
  input  logic                  comp_s10,
  input  rates_t                rates_s8,
  input  logic                  diagonal,
  input  logic signed [17:0]    last_cost,
  input  logic signed [17:0]    last_cost_diagonal,
  input  logic [17:0]           rate_third,

  output logic [5:0]            third_address,
  output logic [14:0]           level,
  output logic                  lower,
  output logic                  nonzero,
  output logic                  one,
  output logic                  negative,
  output logic [COST_WIDTH-1:0] cost,
  output logic [COST_WIDTH-1:0] last_value,
  output logic [COST_WIDTH-1:0] up_cost,
  output logic [COST_WIDTH-1:0] down_cost,
  output logic                  up_allowed,
  output logic                  down_allowed
);

  typedef logic signed [COST_WIDTH-1:0] cost_t;

  // s1 to s2: p1 = a * s
  logic [15:0] magnitude;
  logic signed [35:0] product_s2;
  logic negative_s [1:11];

  rdoq_magnitude #(.WIDTH(16)) absolute (
    .value(coeff), .magnitude
  );

  rdoq_lane_product p1 (
    .clk,
    .a({2'b0, magnitude}),
    .b({1'b0, scale}),
    .product(product_s2)
  );

  always_ff @(posedge clk)
    negative_s[1] <= coeff[15];

  // s3: level in q8. P1 holds a * s << (2 - shift mod 3), so u is
  // P1 >> (10 + 3 * (shift / 3)). A first-release scale keeps P1 at most
  // 32,768 * 104,856 < 2^32, so u stays below 2^22 and lmax at most 13,107.
  // Neither saturates, only P1 bits 31:10 are read and lmax bit 14 is zero.
  logic [22:0] u_s3;

  always_ff @(posedge clk)
    case (shift)
      2'd0: u_s3 <= 23'(product_s2[31:10]);
      2'd1: u_s3 <= 23'(product_s2[31:13]);
      2'd2: u_s3 <= 23'(product_s2[31:16]);
      default: u_s3 <= 23'(product_s2[31:19]);
    endcase

  // s4: lmax, f, dlt
  logic [14:0] lmax_s4;
  logic signed [8:0] f_s4;
  logic [9:0] dlt_s4;

  always_ff @(posedge clk) begin
    lmax_s4 <= {1'b0, u_s3[21:8] + 14'(u_s3[7])};
    f_s4 <= {u_s3[7], u_s3[7:0]};
    dlt_s4 <= 10'($signed({u_s3[7:0], 1'b0}) + 10'sd256);
  end

  // s5: multiplicand of g and the table addresses of lmax and lmax - 1
  logic [14:0] lmax_s [5:9];
  logic [9:0] dlt_s [5:6];
  logic [12:0] m13_s5;
  logic big_s5, big_s6;
  logic [4:0] address_high_s5, address_low_s5;
  octave_t octave_s4;
  octave_t octave_s [5:9];

  assign octave_s4 = rate_octave(lmax_s4);

  always_ff @(posedge clk) begin
    lmax_s[5] <= lmax_s4;
    dlt_s[5] <= dlt_s4;
    m13_s5 <= {lmax_s4[4:0], 8'b0} + {{3{f_s4[8]}}, f_s4, 1'b0};
    big_s5 <= |lmax_s4[14:5];
    address_high_s5 <= octave_address(octave_s4, lmax_s4[4:0], 0);
    address_low_s5 <= octave_address(octave_s4, lmax_s4[4:0], -1);
    octave_s[5] <= octave_s4;
  end

  // s6: partial sums of the 5 x 13 product, s6 to s8: R(lmax) and R(lmax - 1)
  // from the lane's table ram, whose port a also takes the table writes.
  // Port a reads a cycle later than port b, so that R(lmax) meets wg in s8
  // straight from the ram.
  logic [17:0] partial_a_s6, partial_b_s6;
  logic [5:0] address_high_s6, address_low_s6, address_high_s7;
  logic [17:0] rate_high, rate_low;
  logic [17:0] rate_high_s [9:9];
  logic [17:0] rate_low_s [8:9];

  logic [17:0] first_term, third_term, partial_a, partial_b, partial_ab;

  assign first_term = lmax_s[5][0] ? 18'(m13_s5) : 18'd0;
  assign third_term = lmax_s[5][3] ? 18'(m13_s5) << 3 : 18'd0;

  rdoq_gated_add #(.WIDTH(18)) add_1 (
    .a(first_term), .b(18'(m13_s5) << 1), .enable(lmax_s[5][1]), .sum(partial_ab)
  );

  rdoq_gated_add #(.WIDTH(18)) add_2 (
    .a(partial_ab), .b(18'(m13_s5) << 2), .enable(lmax_s[5][2]), .sum(partial_a)
  );

  rdoq_gated_add #(.WIDTH(18)) add_4 (
    .a(third_term), .b(18'(m13_s5) << 4), .enable(lmax_s[5][4]), .sum(partial_b)
  );

  always_ff @(posedge clk) begin
    partial_a_s6 <= partial_a;
    partial_b_s6 <= partial_b;
    big_s6 <= big_s5;
    address_high_s6 <= {comp_s5, address_high_s5};
    address_low_s6 <= {comp_s5, address_low_s5};
    address_high_s7 <= address_high_s6;
  end

  sram_1rw1r #(
    .DEPTH(64),
    .WIDTH(18)
  ) rates (
    .clk,
    .we_a(rate_write.rate_we),
    .addr_a(rate_write.rate_we ? rate_write.rate_addr : address_high_s7),
    .wdata_a(rate_write.rate_data),
    .rdata_a(rate_high),
    .addr_b(address_low_s6),
    .rdata_b(rate_low)
  );

  // s6 to s8: p2 = w * gs, p3 = w * dlt
  logic [17:0] g;
  logic [16:0] gs;
  logic signed [35:0] product_g, product_dlt;

  assign g = partial_a_s6 + partial_b_s6;
  assign gs = big_s6 || g[17] ? 17'h1FFFF : g[16:0];

  rdoq_lane_product p2 (
    .clk,
    .a({2'b0, weight}),
    .b({1'b0, gs}),
    .product(product_g)
  );

  rdoq_lane_product p3 (
    .clk,
    .a({2'b0, weight}),
    .b({8'b0, dlt_s[6]}),
    .product(product_dlt)
  );

  // R(lmax - 1) is never used for an lmax below 2, so its address needs no
  // case for it
  logic [WG_WIDTH-1:0] wg;
  logic [WD_WIDTH-1:0] wd;

  assign wg = product_g[8 +: WG_WIDTH];
  assign wd = product_dlt[8 +: WD_WIDTH];

  // R(lmax - 1) + wd in a chain of its own, because synthesis turns the
  // three-input sum into a row of lut adders ahead of one chain
  logic [18:0] rate_low_wd;

  rdoq_gated_add #(.WIDTH(19)) low_add (
    .a(19'(rate_low_s[8])), .b(19'(wd)), .enable(1'b1), .sum(rate_low_wd)
  );

  always_ff @(posedge clk) begin
    rate_low_s[8] <= rate_low;
    rate_high_s[9] <= rate_high;
    rate_low_s[9] <= rate_low_s[8];
  end

  // s9: candidate costs, and the distortion of one step up from lmax and of
  // one step down from lmax - 1
  cost_t cost_high_s9, cost_low_s9, cost_zero_s9;
  logic [15:0] sig0_s9;
  logic signed [WD_WIDTH:0] step_up_s9;
  logic [WD_WIDTH:0] step_down_s9;
  cost_t weight_twice;

  // J(0) is registered in every lane, so that the decision does not start
  // from the engine's copy across the device. keep stops synthesis from
  // merging the sixteen copies back into one.
  (* keep *)
  always_ff @(posedge clk)
    sig0_s9 <= rates_s8.sig0;

  assign cost_zero_s9 = cost_t'(sig0_s9);
  assign weight_twice = cost_t'({weight, 1'b0});

  always_ff @(posedge clk) begin
    cost_high_s9 <= cost_t'(rate_high) - cost_t'(wg);
    cost_low_s9 <= cost_t'(rate_low_wd) - cost_t'(wg);
    step_up_s9 <= (WD_WIDTH+1)'(weight_twice) - (WD_WIDTH+1)'(wd);
    step_down_s9 <= (WD_WIDTH+1)'(weight_twice) + (WD_WIDTH+1)'(wd);
  end

  // s10: lane decision, the smaller level wins a tie. The three compares run
  // side by side, so that the decision is one carry chain deep. The level
  // leaves as lmax or zero with a flag for lmax - 1, and the engine takes the
  // one off in the adds that follow.
  logic [14:0] level_s [10:11];
  cost_t cost_s [10:11];
  logic at_high_s [10:12];
  logic at_low_s [10:12];
  logic one_s [10:12];
  logic two_s [10:12];
  logic zero_s [10:12];
  logic [4:0] address_up_s10, address_down_s10;
  logic up_third_s [10:11];
  logic third_down_s [10:11];
  cost_t cost_high_s10, cost_low_s10;
  logic [17:0] rate_high_s10, rate_low_s10;
  logic signed [WD_WIDTH:0] step_up_s10;
  logic [WD_WIDTH:0] step_down_s10;

  logic pick_low, pick_high, at_high, at_low;
  logic low_below_zero, high_below_low, high_below_zero;

  // the small values of lmax are decoded a stage ahead, off the decision's
  // path
  logic one_s9, two_s9, zero_s9, above_one_s9;

  always_ff @(posedge clk) begin
    logic high_zero;
    high_zero = ~|lmax_s[8][14:2];
    one_s9 <= high_zero && lmax_s[8][1:0] == 2'd1;
    two_s9 <= high_zero && lmax_s[8][1:0] == 2'd2;
    zero_s9 <= high_zero && lmax_s[8][1:0] == 2'd0;
    above_one_s9 <= !high_zero || lmax_s[8][1];
  end

  always_comb begin
    low_below_zero = cost_low_s9 < cost_zero_s9;
    high_below_low = cost_high_s9 < cost_low_s9;
    high_below_zero = cost_high_s9 < cost_zero_s9;
    pick_low = above_one_s9 && low_below_zero;
    pick_high = !zero_s9 && (pick_low ? high_below_low : high_below_zero);
    at_high = pick_high;
    at_low = pick_low && !pick_high;
  end

  always_ff @(posedge clk) begin
    level_s[10] <= pick_high || pick_low ? lmax_s[9] : 15'd0;
    cost_s[10] <= pick_high ? cost_high_s9 : pick_low ? cost_low_s9 : cost_zero_s9;
    at_high_s[10] <= at_high;
    at_low_s[10] <= at_low;
    one_s[10] <= one_s9;
    two_s[10] <= two_s9;
    zero_s[10] <= zero_s9;
    address_up_s10 <= octave_address(octave_s[9], lmax_s[9][4:0], 1);
    address_down_s10 <= octave_address(octave_s[9], lmax_s[9][4:0], -2);
    up_third_s[10] <= at_high || zero_s9;
    third_down_s[10] <= at_low && !two_s9;
    cost_high_s10 <= cost_high_s9;
    cost_low_s10 <= cost_low_s9;
    rate_high_s10 <= rate_high_s[9];
    rate_low_s10 <= rate_low_s[9];
    step_up_s10 <= step_up_s9;
    step_down_s10 <= step_down_s9;
  end

  // s11: the moves, as the change between two candidate costs, or as a
  // distortion step less R of the present level where the new level is not a
  // candidate, to which the third lookup is added in s12. A move from zero is
  // allowed only up to 1 and for lmax up to 2, and a move that is not allowed
  // leaves its value unused. Where the new level is a candidate, the cost of
  // the present level is the decision's own J*. The move up from an lmax of
  // 0 reads R(0) from the lane's table ram and R(1) from the third lookup,
  // like the move up from lmax.
  logic up_select, down_select;
  cost_t cost_zero_s10, up_first, up_base, down_first, down_base;
  logic [COST_WIDTH-1:0] up_known, down_known;
  cost_t up_known_s11, down_known_s11;

  // sig0_s9 belongs to the slot behind, which is the same tu or one of the
  // idle slots that carry its context
  assign cost_zero_s10 = cost_t'(sig0_s9);

  always_comb begin
    up_select = at_low_s[10] || (one_s[10] && !at_high_s[10]);
    up_first = at_high_s[10] || zero_s[10] ? cost_t'(step_up_s10) : cost_low_s10;
    up_base = up_third_s[10] ? cost_t'(rate_high_s10) : cost_s[10];
    down_select = at_high_s[10] ? one_s[10] : two_s[10];
    down_first = at_high_s[10] ? cost_low_s10 : cost_t'(step_down_s10);
    down_base = third_down_s[10] ? cost_t'(rate_low_s10) : cost_s[10];
  end

  // the first operand's last select sits in the subtractor's carry cells
  rdoq_select_sub #(.WIDTH(COST_WIDTH)) up_sub (
    .a0(up_first), .a1(cost_high_s10), .select(up_select), .b(up_base), .difference(up_known)
  );

  rdoq_select_sub #(.WIDTH(COST_WIDTH)) down_sub (
    .a0(down_first), .a1(cost_zero_s10), .select(down_select), .b(down_base),
    .difference(down_known)
  );

  always_ff @(posedge clk) begin
    up_known_s11 <= up_known;
    down_known_s11 <= down_known;
  end

  // s11: third lookup, R(lmax + 1) or R(lmax - 2), in a table ram that the
  // engine shares between two lanes and whose data arrives in s12, and the
  // last position value
  cost_t last_value_s11;
  logic [COST_WIDTH-1:0] last_sum;

  assign third_address = {comp_s10, up_third_s[10] ? address_up_s10 : address_down_s10};

  rdoq_select_add #(.WIDTH(COST_WIDTH)) last_add (
    .a(cost_s[10]), .b0(cost_t'(last_cost)), .b1(cost_t'(last_cost_diagonal)), .select(diagonal),
    .sum(last_sum)
  );

  always_ff @(posedge clk)
    last_value_s11 <= last_sum;

  // s12: move costs, s13: carried to the output
  cost_t up_cost_s12, down_cost_s12;
  logic [COST_WIDTH-1:0] up_sum, down_sum;

  rdoq_gated_add #(.WIDTH(COST_WIDTH)) up_add (
    .a(up_known_s11), .b(COST_WIDTH'(rate_third)), .enable(up_third_s[11]), .sum(up_sum)
  );

  rdoq_gated_add #(.WIDTH(COST_WIDTH)) down_add (
    .a(down_known_s11), .b(COST_WIDTH'(rate_third)), .enable(third_down_s[11]),
    .sum(down_sum)
  );

  always_ff @(posedge clk) begin
    up_cost_s12 <= up_sum;
    down_cost_s12 <= down_sum;
  end

  always_ff @(posedge clk) begin
    up_cost <= up_cost_s12;
    down_cost <= down_cost_s12;
    up_allowed <= at_high_s[12] ||
                  at_low_s[12] || zero_s[12] || one_s[12] || two_s[12];
    down_allowed <= at_high_s[12] || at_low_s[12];
  end

  // pipeline carries
  always_ff @(posedge clk) begin
    for (int s = 2; s <= 11; s++)
      negative_s[s] <= negative_s[s-1];
    for (int s = 6; s <= 9; s++) begin
      lmax_s[s] <= lmax_s[s-1];
      octave_s[s] <= octave_s[s-1];
    end
    dlt_s[6] <= dlt_s[5];
    level_s[11] <= level_s[10];
    cost_s[11] <= cost_s[10];
    up_third_s[11] <= up_third_s[10];
    third_down_s[11] <= third_down_s[10];
    for (int s = 11; s <= 12; s++) begin
      at_high_s[s] <= at_high_s[s-1];
      at_low_s[s] <= at_low_s[s-1];
      one_s[s] <= one_s[s-1];
      two_s[s] <= two_s[s-1];
      zero_s[s] <= zero_s[s-1];
    end
  end

  assign level = level_s[11];
  assign lower = at_low_s[11];
  assign nonzero = at_high_s[11] || at_low_s[11];
  assign one = at_high_s[11] ? one_s[11] : at_low_s[11] && two_s[11];
  assign negative = negative_s[11];
  assign cost = cost_s[11];
  assign last_value = last_value_s11;

endmodule
