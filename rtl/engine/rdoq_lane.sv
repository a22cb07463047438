module rdoq_lane
  import rdoq_engine_pkg::*;
(
  input  logic                  clk,

  input  logic [15:0]           coeff,
  input  logic [16:0]           scale,
  input  logic [15:0]           weight,
  input  logic [3:0]            shift,
  input  rate_write_t           rate_write,
  input  logic                  comp_s5,
  input  logic                  comp_s10,
  input  rates_t                rates_s7,
  input  rates_t                rates_s8,
  input  rates_t                rates_s11,
  input  logic signed [17:0]    last_cost,

  output logic [14:0]           level,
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

  assign magnitude = coeff[15] ? 16'(-coeff) : coeff;

  rdoq_lane_product p1 (
    .clk,
    .a({2'b0, magnitude}),
    .b({1'b0, scale}),
    .product(product_s2)
  );

  always_ff @(posedge clk)
    negative_s[1] <= coeff[15];

  // s3: level in q8, saturated
  logic [22:0] u_s3;
  logic [24:0] shifted;

  assign shifted = product_s2[32:8] >> shift;

  always_ff @(posedge clk)
    u_s3 <= |shifted[24:23] ? 23'h7F_FFFF : shifted[22:0];

  // s4: lmax, f, dlt
  logic [15:0] rounded;
  logic [14:0] lmax_s4;
  logic signed [8:0] f_s4;
  logic [9:0] dlt_s4;

  assign rounded = {1'b0, u_s3[22:8]} + 16'(u_s3[7]);

  always_ff @(posedge clk) begin
    if (rounded[15]) begin
      lmax_s4 <= 15'h7FFF;
      f_s4 <= {1'b0, u_s3[7:0]};
      dlt_s4 <= {1'b0, u_s3[7:0], 1'b0} + 10'd256;
    end else begin
      lmax_s4 <= rounded[14:0];
      f_s4 <= {u_s3[7], u_s3[7:0]};
      dlt_s4 <= 10'($signed({u_s3[7:0], 1'b0}) + 10'sd256);
    end
  end

  // s5: multiplicand of g and the rate indices
  logic [14:0] lmax_s [5:12];
  logic [9:0] dlt_s [5:6];
  logic [12:0] m13_s5;
  logic big_s5, big_s6;
  rate_index_t index_high_s5, index_low_s5;
  rate_index_t index_up_s [5:10];
  rate_index_t index_down_s [5:10];

  always_ff @(posedge clk) begin
    lmax_s[5] <= lmax_s4;
    dlt_s[5] <= dlt_s4;
    m13_s5 <= {lmax_s4[4:0], 8'b0} + {{3{f_s4[8]}}, f_s4, 1'b0};
    big_s5 <= lmax_s4 >= 15'd32;
    index_high_s5 <= rate_index({1'b0, lmax_s4});
    index_low_s5 <= rate_index({1'b0, lmax_s4} - 16'd1);
    index_up_s[5] <= rate_index({1'b0, lmax_s4} + 16'd1);
    index_down_s[5] <= rate_index({1'b0, lmax_s4} - 16'd2);
  end

  // s6: partial sums of the 5 x 13 product, rate lookups
  logic [17:0] partial_a_s6, partial_b_s6;
  logic [15:0] level_high_s6, escape_high_s6, level_low_s6, escape_low_s6;
  logic [15:0] level_high, escape_high, level_low, escape_low;

  rdoq_lane_rate_file high_rates (
    .clk,
    .level_we(rate_write.level_we),
    .escape_we(rate_write.escape_we),
    .waddr(rate_write.addr),
    .wdata(rate_write.data),
    .comp(comp_s5),
    .index(index_high_s5),
    .level(level_high),
    .escape(escape_high)
  );

  rdoq_lane_rate_file low_rates (
    .clk,
    .level_we(rate_write.level_we),
    .escape_we(rate_write.escape_we),
    .waddr(rate_write.addr),
    .wdata(rate_write.data),
    .comp(comp_s5),
    .index(index_low_s5),
    .level(level_low),
    .escape(escape_low)
  );

  function automatic logic [17:0] term(input logic bit_value, input logic [12:0] m13,
                                       input int position);
    return bit_value ? 18'(m13) << position : 18'd0;
  endfunction

  always_ff @(posedge clk) begin
    partial_a_s6 <= term(lmax_s[5][0], m13_s5, 0) + term(lmax_s[5][1], m13_s5, 1) +
                    term(lmax_s[5][2], m13_s5, 2);
    partial_b_s6 <= term(lmax_s[5][3], m13_s5, 3) + term(lmax_s[5][4], m13_s5, 4);
    big_s6 <= big_s5;
    level_high_s6 <= level_high;
    escape_high_s6 <= escape_high;
    level_low_s6 <= level_low;
    escape_low_s6 <= escape_low;
  end

  // s7: lvl of lmax and lmax - 1, s7 to s8: p2 = w * gs, p3 = w * dlt
  logic [17:0] g;
  logic [16:0] gs;
  logic [16:0] lvl_high_s [7:11];
  logic [16:0] lvl_low_s [7:11];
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

  logic [15:0] weight_s7;

  always_ff @(posedge clk) begin
    weight_s7 <= weight;
    lvl_high_s[7] <= 17'(level_high_s6) + 17'(escape_high_s6);
    lvl_low_s[7] <= 17'(level_low_s6) + 17'(escape_low_s6);
  end

  // s8: the rates R(lmax), R(lmax - 1)
  logic [24:0] wg_s [8:10];
  logic [17:0] wd_s [8:10];

  assign wg_s[8] = product_g[32:8];
  assign wd_s[8] = product_dlt[25:8];
  logic [16:0] twice_weight_s [8:10];
  logic [17:0] rate_high_s [8:12];
  logic [17:0] rate_low_s [8:12];

  always_ff @(posedge clk) begin
    twice_weight_s[8] <= {weight_s7, 1'b0};
    rate_high_s[8] <= 18'(rates_s7.base) + 18'(lvl_high_s[7]);
    rate_low_s[8] <= lmax_s[7] >= 15'd2 ? 18'(rates_s7.base) + 18'(lvl_low_s[7]) :
                                          18'(rates_s7.sig0);
  end

  // s9: candidate costs
  cost_t cost_high_s9, cost_low_s9, cost_zero_s9;

  always_ff @(posedge clk) begin
    cost_high_s9 <= cost_t'(rate_high_s[8]) - cost_t'(wg_s[8]);
    cost_low_s9 <= cost_t'(rate_low_s[8]) + cost_t'(wd_s[8]) - cost_t'(wg_s[8]);
    cost_zero_s9 <= cost_t'(rates_s8.sig0);
  end

  // s10: lane decision, the smaller level wins a tie
  logic pick_low, pick_high;
  logic [14:0] level_s [10:11];
  cost_t cost_s [10:11];
  logic at_high_s [10:12];
  logic at_low_s [10:12];

  always_comb begin
    pick_low = lmax_s[9] >= 15'd2 && cost_low_s9 < cost_zero_s9;
    pick_high = lmax_s[9] >= 15'd1 &&
                (pick_low ? cost_high_s9 < cost_low_s9 : cost_high_s9 < cost_zero_s9);
  end

  always_ff @(posedge clk) begin
    level_s[10] <= pick_high ? lmax_s[9] : pick_low ? lmax_s[9] - 15'd1 : 15'd0;
    cost_s[10] <= pick_high ? cost_high_s9 : pick_low ? cost_low_s9 : cost_zero_s9;
    at_high_s[10] <= pick_high;
    at_low_s[10] <= pick_low && !pick_high;
  end

  // s11: third rate lookup, last position value, distortion steps
  rate_index_t index_third;
  logic [15:0] level_third_s11, escape_third_s11;
  logic [15:0] level_third, escape_third;
  cost_t last_value_s [11:11];
  cost_t step_up_s [11:12];
  cost_t step_down_s [11:12];

  assign index_third = at_high_s[10] ? index_up_s[10] : index_down_s[10];

  rdoq_lane_rate_file third_rates (
    .clk,
    .level_we(rate_write.level_we),
    .escape_we(rate_write.escape_we),
    .waddr(rate_write.addr),
    .wdata(rate_write.data),
    .comp(comp_s10),
    .index(index_third),
    .level(level_third),
    .escape(escape_third)
  );

  always_ff @(posedge clk) begin
    level_third_s11 <= level_third;
    escape_third_s11 <= escape_third;
    last_value_s[11] <= cost_s[10] + cost_t'(last_cost);

    if (at_high_s[10]) begin
      step_up_s[11] <= cost_t'(twice_weight_s[10]) - cost_t'(wd_s[10]);
      step_down_s[11] <= lmax_s[10] == 15'd1 ? cost_t'(wg_s[10]) : cost_t'(wd_s[10]);
    end else if (at_low_s[10]) begin
      step_up_s[11] <= -cost_t'(wd_s[10]);
      step_down_s[11] <= lmax_s[10] == 15'd2 ? cost_t'(wg_s[10]) - cost_t'(wd_s[10]) :
                                               cost_t'(wd_s[10]) + cost_t'(twice_weight_s[10]);
    end else begin
      step_down_s[11] <= '0;
      case (lmax_s[10])
        15'd0: step_up_s[11] <= cost_t'(twice_weight_s[10]) - cost_t'(wd_s[10]);
        15'd1: step_up_s[11] <= -cost_t'(wg_s[10]);
        default: step_up_s[11] <= cost_t'(wd_s[10]) - cost_t'(wg_s[10]);
      endcase
    end
  end

  // s12: rate changes of the moves
  cost_t rate_up_s12, rate_down_s12;
  logic [16:0] lvl_third;

  assign lvl_third = 17'(level_third_s11) + 17'(escape_third_s11);

  always_ff @(posedge clk) begin
    if (at_high_s[11]) begin
      rate_up_s12 <= cost_t'(lvl_third) - cost_t'(lvl_high_s[11]);
      rate_down_s12 <= cost_t'(rate_low_s[11]) - cost_t'(rate_high_s[11]);
    end else if (at_low_s[11]) begin
      rate_up_s12 <= cost_t'(rate_high_s[11]) - cost_t'(rate_low_s[11]);
      rate_down_s12 <= lmax_s[11] == 15'd2 ? cost_t'(rates_s11.sig0) - cost_t'(rate_low_s[11]) :
                                             cost_t'(lvl_third) - cost_t'(lvl_low_s[11]);
    end else begin
      rate_up_s12 <= cost_t'(rates_s11.rate_one) - cost_t'(rates_s11.sig0);
      rate_down_s12 <= '0;
    end
  end

  // s13: move costs
  always_ff @(posedge clk) begin
    up_cost <= step_up_s[12] + rate_up_s12;
    down_cost <= step_down_s[12] + rate_down_s12;
    up_allowed <= at_high_s[12] ? lmax_s[12] != 15'h7FFF :
                  at_low_s[12] || lmax_s[12] <= 15'd2;
    down_allowed <= at_high_s[12] || at_low_s[12];
  end

  // pipeline carries
  always_ff @(posedge clk) begin
    for (int s = 2; s <= 11; s++)
      negative_s[s] <= negative_s[s-1];
    for (int s = 6; s <= 12; s++)
      lmax_s[s] <= lmax_s[s-1];
    dlt_s[6] <= dlt_s[5];
    for (int s = 6; s <= 10; s++) begin
      index_up_s[s] <= index_up_s[s-1];
      index_down_s[s] <= index_down_s[s-1];
    end
    for (int s = 8; s <= 11; s++) begin
      lvl_high_s[s] <= lvl_high_s[s-1];
      lvl_low_s[s] <= lvl_low_s[s-1];
    end
    for (int s = 9; s <= 10; s++) begin
      wg_s[s] <= wg_s[s-1];
      wd_s[s] <= wd_s[s-1];
      twice_weight_s[s] <= twice_weight_s[s-1];
    end
    for (int s = 9; s <= 12; s++) begin
      rate_high_s[s] <= rate_high_s[s-1];
      rate_low_s[s] <= rate_low_s[s-1];
    end
    level_s[11] <= level_s[10];
    cost_s[11] <= cost_s[10];
    for (int s = 11; s <= 12; s++) begin
      at_high_s[s] <= at_high_s[s-1];
      at_low_s[s] <= at_low_s[s-1];
    end
    step_up_s[12] <= step_up_s[11];
    step_down_s[12] <= step_down_s[11];
  end

  assign level = level_s[11];
  assign negative = negative_s[11];
  assign cost = cost_s[11];
  assign last_value = last_value_s[11];

endmodule
