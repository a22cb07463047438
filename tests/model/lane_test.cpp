#include "support.h"

// At QP 4 in a 4x4 TU the scale is 16384 and Q is 19, so u = 8 * a. Most cases
// below use that point and a single coefficient at DC with zero rates, where
// the TU cost reduces to -wg of the DC lane.

TEST(level_and_gain_with_positive_f)
{
    // u 800, lmax 3, f 32, dlt 320, g 3 * (768 + 64) = 2496
    // J(3) -2496 beats J(2) -2176, m = -2496 * 256 >> 12 = -156
    auto result = run(make_desc(2, 4), {{0, 100}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 3}});
    EXPECT_OUTCOME(result, true, 0, -2496, -156, 0);
}

TEST(negative_coefficient_keeps_sign)
{
    auto result = run(make_desc(2, 4), {{0, -100}}, zero_tables());
    EXPECT_LEVELS(result, {{0, -3}});
    EXPECT_OUTCOME(result, true, 0, -2496, -156, 0);
}

TEST(level_and_gain_with_negative_f)
{
    // u 720, lmax 3, f -48, g 3 * (768 - 96) = 2016, m = -126
    auto result = run(make_desc(2, 4), {{0, 90}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 3}});
    EXPECT_OUTCOME(result, true, 0, -2016, -126, 0);
}

TEST(lmax_rounds_up_at_exactly_half)
{
    // u 384 is 1.5 levels, so lmax 2, f -128, dlt 0, g 512
    // level[0] = 10 makes J(1) -502 lose to J(2) -512
    rdoq::RateTable table{};
    table.level[0] = 10;
    auto result = run(make_desc(2, 4), {{0, 48}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 2}});
    EXPECT_OUTCOME(result, true, 0, -512, -32, 0);
}

TEST(lmax_rounds_down_below_half)
{
    // u 376, lmax 1, f 120, g 496, J(1) = -496 + 10, m = -486 * 256 >> 12 = -31
    rdoq::RateTable table{};
    table.level[0] = 10;
    auto result = run(make_desc(2, 4), {{0, 47}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 1}});
    EXPECT_OUTCOME(result, true, 0, -486, -31, 0);
}

TEST(lmax_one_at_half_of_first_step)
{
    // u 128 gives lmax 1 with g 0, so J(1) = 0 beats J(0) = sig[0] = 1
    // JC = J(1) - sig[1] + 2 * last4[0] + cbf[1] = 0, under JZ = 5
    rdoq::RateTable table{};
    table.sig[0] = 1;
    table.cbf[0] = 5;
    auto result = run(make_desc(2, 4), {{0, 16}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 1}});
    EXPECT_OUTCOME(result, true, 0, 0, 0, 0);

    // u 120 rounds to lmax 0, nothing to code, cost JZ = 5
    auto below = run(make_desc(2, 4), {{0, 15}}, same_tables(table));
    EXPECT_LEVELS(below, {});
    EXPECT_OUTCOME(below, false, 0, 5, 0, 0);
}

TEST(tie_between_lmax_and_lmax_minus_one_takes_smaller)
{
    // lmax 2, f -128, dlt 0, so J(2) = J(1) = -512 with zero rates
    auto result = run(make_desc(2, 4), {{0, 48}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 1}});
    EXPECT_OUTCOME(result, true, 0, -512, -32, 0);
}

TEST(tie_between_one_and_zero_takes_zero)
{
    // lmax 1 with g 0, J(1) = J(0) = 0, the lane stays at zero and the TU is not coded
    auto result = run(make_desc(2, 4), {{0, 16}}, zero_tables());
    EXPECT_LEVELS(result, {});
    EXPECT_OUTCOME(result, false, 0, 0, 0, 0);
}

TEST(lane_picks_lmax_minus_one)
{
    // level[2] = 400: J(3) = -2496 + 400 = -2096, J(2) = -2176 wins, m = -136
    rdoq::RateTable table{};
    table.level[2] = 400;
    auto result = run(make_desc(2, 4), {{0, 100}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 2}});
    EXPECT_OUTCOME(result, true, 0, -2176, -136, 0);
}

TEST(lane_keeps_lmax_against_rate)
{
    // level[2] = 300: J(3) = -2196 still beats J(2) = -2176, m = floor(-137.25)
    rdoq::RateTable table{};
    table.level[2] = 300;
    auto result = run(make_desc(2, 4), {{0, 100}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 3}});
    EXPECT_OUTCOME(result, true, 0, -2196, -138, 0);
}

TEST(lane_picks_zero)
{
    // raster 1 has lmax 3 but J(3) = 504 and J(2) = 824 against J(0) = 0
    // the DC lane (u 256, g 256) alone gives the cost
    rdoq::RateTable table{};
    table.level[1] = 3000;
    table.level[2] = 3000;
    auto result = run(make_desc(2, 4), {{0, 32}, {1, 100}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 1}});
    EXPECT_OUTCOME(result, true, 0, -256, -16, 0);
}

TEST(gain_exact_just_below_limit)
{
    // u 5792, lmax 23, f -96, g 23 * (5888 - 192) = 131008
    auto result = run(make_desc(2, 4), {{0, 724}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 23}});
    EXPECT_OUTCOME(result, true, 0, -131008, -8188, 0);
}

TEST(gain_saturates_at_two_to_seventeen)
{
    // u 5800, f -88, g 23 * 5712 = 131376 saturates to 131071
    // m = floor(-131071 / 16) = -8192
    auto result = run(make_desc(2, 4), {{0, 725}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 23}});
    EXPECT_OUTCOME(result, true, 0, -131071, -8192, 0);
}

TEST(gain_saturates_from_lmax_32)
{
    // u 8192, lmax 32, f 0, g is 2^17 - 1 by rule
    auto result = run(make_desc(2, 4), {{0, 1024}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 32}});
    EXPECT_OUTCOME(result, true, 0, -131071, -8192, 0);

    // u 8448, lmax 33
    auto above = run(make_desc(2, 4), {{0, 1056}}, zero_tables());
    EXPECT_LEVELS(above, {{0, 33}});
    EXPECT_OUTCOME(above, true, 0, -131071, -8192, 0);
}

TEST(weight_operand_scales_gain_and_step)
{
    // w 255: wg = 255 * 2496 >> 8 = 2486, wd = 255 * 320 >> 8 = 318
    // J(3) -2486 beats J(2) -2168, m = floor(-155.4) = -156
    auto operands = uniform_operands(2, 16384, 255);
    auto result = run(make_desc(2, 4), {{0, 100}}, zero_tables(), operands);
    EXPECT_LEVELS(result, {{0, 3}});
    EXPECT_OUTCOME(result, true, 0, -2486, -156, 0);
}

TEST(flat_operands_match_first_release)
{
    // scale[4] = 16384 and weight 256 give the same result as no operands
    auto operands = uniform_operands(2, 16384, 256);
    auto result = run(make_desc(2, 4), {{0, 100}}, zero_tables(), operands);
    EXPECT_LEVELS(result, {{0, 3}});
    EXPECT_OUTCOME(result, true, 0, -2496, -156, 0);

    auto flat = rdoq::flat_operands(make_desc(3, 13));
    EXPECT_EQ(flat.size(), 64u);
    for (const auto &operand : flat) {
        EXPECT_EQ(operand.scale, 23302u);
        EXPECT_EQ(operand.weight, 256u);
    }
}

TEST(coefficient_minus_32768)
{
    // a 32768, u 262144, lmax 1024, f 0; R(1024) and R(1023) both use escape[9]
    // because 1016 and 1015 lie in [512, 1024). cost -131071 + 7, m = floor(-8191.5)
    rdoq::RateTable table{};
    table.escape[9] = 7;
    auto result = run(make_desc(2, 4), {{0, -32768}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1024}});
    EXPECT_OUTCOME(result, true, 0, -131064, -8192, 0);
}

TEST(level_clipped_at_32767_through_u)
{
    // 32x32 at QP 0 has Q 16; scale 65536 gives y = 2^31, u = min(2^23, 2^23 - 1)
    // lmax = min(32768, 32767), f 255; escape[14] covers 32759 and 32758
    // 63 empty groups cost nothing, m = floor(-131066 * 100 / 4096) = -3200
    rdoq::RateTable table{};
    table.escape[14] = 5;
    auto operands = uniform_operands(5, 65536, 256);
    auto result = run(make_desc(5, 0), {{0, -32768}}, same_tables(table), operands);
    EXPECT_LEVELS(result, {{0, -32767}});
    EXPECT_OUTCOME(result, true, 0, -131066, -3200, 0);
}

TEST(level_clipped_at_32767_through_lmax)
{
    // 16x16 at QP 0 has Q 17; scale 131071: u = 4294934528 >> 9 = 8388544 (below 2^23 - 1)
    // (u + 128) >> 8 = 32768 clips to 32767
    auto operands = uniform_operands(4, 131071, 256);
    auto result = run(make_desc(4, 0), {{0, 32768 - 65536}}, zero_tables(), operands);
    EXPECT_LEVELS(result, {{0, -32767}});
    EXPECT_OUTCOME(result, true, 0, -131071, -3200, 0);
}

TEST(mantissa_and_exponent_over_qps)
{
    struct Point {
        int qp;
        int magnitude;
        int level;
        int64_t cost;
        int32_t mantissa;
        int exponent;
    };

    // QP 0: u = 100 * 26214 >> 11 = 1279, lmax 5, f -1, g 5 * 1278 = 6390, m = floor(-156.006)
    // QP 13: u = 1000 * 23302 >> 13 = 2844, lmax 11, f 28, g 11 * 2872 = 31592, M 127
    // QP 26: u = 2000 * 20560 >> 15 = 1254, lmax 5, f -26, g 5 * 1228 = 6140, M 163
    // QP 34: u = 1000 * 16384 >> 16 = 250, lmax 1, f -6, g 244, M 256
    // QP 47: u = 5000 * 14564 >> 18 = 277, lmax 1, f 21, g 298, M 324
    // QP 51: u = 30000 * 18396 >> 19 = 1052, lmax 4, f 28, g 4 * 1080 = 4320, M 203
    // QP 63 is used as 51
    const Point points[] = {
        {0, 100, 5, -6390, -157, 0},      {13, 1000, 11, -31592, -980, 2},
        {26, 2000, 5, -6140, -245, 4},    {34, 1000, 1, -244, -16, 5},
        {47, 5000, 1, -298, -24, 7},      {51, 30000, 4, -4320, -215, 8},
        {63, 30000, 4, -4320, -215, 8},
    };
    for (const Point &point : points) {
        auto result = run(make_desc(2, point.qp), {{0, point.magnitude}}, zero_tables());
        EXPECT_LEVELS(result, {{0, point.level}});
        EXPECT_OUTCOME(result, true, 0, point.cost, point.mantissa, point.exponent);
    }
}

TEST(positive_cost_mantissa)
{
    // uncoded cost JZ = 1000 at QP 47, m = 1000 * 324 >> 12 = 79
    rdoq::RateTable table{};
    table.cbf[0] = 1000;
    auto result = run(make_desc(2, 47), {}, same_tables(table));
    EXPECT_OUTCOME(result, false, 0, 1000, 79, 7);
}

TEST(mantissa_saturates_at_26_bits)
{
    // QP 5, weight 65535: a 32767 gives u = 32767 * 14564 >> 11 = 233016, lmax 910
    // wg = 65535 * 131071 >> 8 = 33553664 per lane, 16 lanes, K at scan 15
    // J = -536858624, J * 324 >> 12 = -42466356 saturates to -2^25
    auto operands = uniform_operands(2, 14564, 65535);
    std::map<int, int> values;
    for (int raster = 0; raster < 16; ++raster)
        values[raster] = 32767;
    auto result = run(make_desc(2, 5), values, zero_tables(), operands);
    EXPECT_EQ(result.levels[0], 910);
    EXPECT_EQ(result.levels[15], 910);
    EXPECT_OUTCOME(result, true, 15, -536858624, -33554432, 0);
}

TEST(cost_conversion_functions)
{
    EXPECT_EQ(rdoq::cost_mantissa(-2496, 4), -156);
    EXPECT_EQ(rdoq::cost_mantissa(-6390, 0), -157);
    EXPECT_EQ(rdoq::cost_mantissa(65535, 5), 5183);
    EXPECT_EQ(rdoq::cost_mantissa(int64_t(1) << 40, 5), 33554431);
    EXPECT_EQ(rdoq::cost_mantissa(-(int64_t(1) << 40), 0), -33554432);

    // at M 256 the mantissa is J / 16, so 2^29 is the first cost to saturate
    EXPECT_EQ(rdoq::cost_mantissa((int64_t(1) << 29) - 16, 4), 33554431);
    EXPECT_EQ(rdoq::cost_mantissa((int64_t(1) << 29) - 17, 4), 33554430);
    EXPECT_EQ(rdoq::cost_mantissa(-(int64_t(1) << 29), 4), -33554432);
    EXPECT_EQ(rdoq::cost_mantissa(-(int64_t(1) << 29) - 16, 4), -33554432);

    EXPECT_EQ(rdoq::cost_exponent(0), 0);
    EXPECT_EQ(rdoq::cost_exponent(5), 0);
    EXPECT_EQ(rdoq::cost_exponent(6), 1);
    EXPECT_EQ(rdoq::cost_exponent(50), 8);
    EXPECT_EQ(rdoq::cost_exponent(51), 8);
}

TEST(rate_of_level)
{
    rdoq::RateTable table{};
    table.sig[0] = 3;
    table.sig[1] = 5;
    table.sign = 7;
    for (int index = 0; index < 8; ++index)
        table.level[index] = uint16_t(100 * (index + 1));
    for (int index = 0; index < 15; ++index)
        table.escape[index] = uint16_t(1000 * (index + 1));

    // R(l) = sig[1] + lvl(l) + sign, escape index floor(log2(l - 8))
    EXPECT_EQ(table.rate(0), 3);
    EXPECT_EQ(table.rate(1), 5 + 100 + 7);
    EXPECT_EQ(table.rate(8), 5 + 800 + 7);
    EXPECT_EQ(table.rate(9), 5 + 800 + 1000 + 7);
    EXPECT_EQ(table.rate(10), 5 + 800 + 2000 + 7);
    EXPECT_EQ(table.rate(11), 5 + 800 + 2000 + 7);
    EXPECT_EQ(table.rate(12), 5 + 800 + 3000 + 7);
    EXPECT_EQ(table.rate(15), 5 + 800 + 3000 + 7);
    EXPECT_EQ(table.rate(16), 5 + 800 + 4000 + 7);
    EXPECT_EQ(table.rate(1031), 5 + 800 + 10000 + 7);
    EXPECT_EQ(table.rate(1032), 5 + 800 + 11000 + 7);
    EXPECT_EQ(table.rate(16391), 5 + 800 + 14000 + 7);
    EXPECT_EQ(table.rate(16392), 5 + 800 + 15000 + 7);
    EXPECT_EQ(table.rate(32767), 5 + 800 + 15000 + 7);
}

TEST(chroma_uses_its_own_table)
{
    // level[0] = 300 in the luma table makes J(1) = 44 lose to J(0) = 0
    rdoq::Tables tables{};
    tables.component[0].level[0] = 300;
    auto chroma = run(make_desc(2, 4, false, 0, 1), {{0, 32}}, tables);
    EXPECT_LEVELS(chroma, {{0, 1}});
    EXPECT_OUTCOME(chroma, true, 0, -256, -16, 0);

    auto luma = run(make_desc(2, 4, false, 0, 0), {{0, 32}}, tables);
    EXPECT_LEVELS(luma, {});
    EXPECT_OUTCOME(luma, false, 0, 0, 0, 0);
}
