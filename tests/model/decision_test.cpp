#include "support.h"

// 8x8 TUs run at QP 10 and 4x4 TUs at QP 4, where u = 8 * a in both. In an 8x8
// diagonal TU group 1 starts at raster 32 (0, 4), group 2 at raster 4 (4, 0)
// and group 3 at raster 36 (4, 4). A lane with a = 32 has lmax 1 and g 256,
// one with a = 100 has lmax 3, g 2496 and dlt 320.

static std::vector<int> processing_order(const rdoq::TuResult &result)
{
    std::vector<int> order;
    for (const auto &group : result.groups)
        order.push_back(group.group);
    return order;
}

static const rdoq::GroupTrace *find_group(const rdoq::TuResult &result, int index)
{
    for (const auto &group : result.groups)
        if (group.group == index)
            return &group;
    return nullptr;
}

TEST(zeroing_tie_zeroes_group)
{
    // group 1 holds a = 32 with level[0] = 100: CG = -156, CG + csbf[1] = 144 = csbf[0]
    // group 3 (a = 100, CG -2496) is kept with GC -2196 and E(0) = -300, the best
    // R over groups 3..0 = -2196 + 144 + 144 + 0, JC = -300 - 1908 = -2208
    rdoq::RateTable table{};
    table.level[0] = 100;
    table.csbf[0] = 144;
    table.csbf[1] = 300;
    auto result = run(make_desc(3, 10), {{36, 100}, {32, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{36, 3}});
    EXPECT_OUTCOME(result, true, 48, -2208, -138, 1);

    EXPECT_EQ(processing_order(result) == std::vector<int>({3, 2, 1, 0}), true);
    const rdoq::GroupTrace *group = find_group(result, 1);
    if (group) {
        EXPECT_EQ(group->zeroed, true);
        EXPECT_EQ(group->has_candidate, false);
        EXPECT_EQ(group->nonzero, 1);
        EXPECT_EQ(group->abs_sum, 1);
    }
}

TEST(zeroing_one_above_tie_keeps_group)
{
    // csbf[0] = 145 > 144 keeps group 1 with GC 144; its candidate V = -300 + 2051
    // loses to group 3, JC = -300 + (-2196 + 145 + 144 + 0) = -2207
    rdoq::RateTable table{};
    table.level[0] = 100;
    table.csbf[0] = 145;
    table.csbf[1] = 300;
    auto result = run(make_desc(3, 10), {{36, 100}, {32, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{32, 1}, {36, 3}});
    EXPECT_OUTCOME(result, true, 48, -2207, -138, 1);

    const rdoq::GroupTrace *group = find_group(result, 1);
    if (group) {
        EXPECT_EQ(group->zeroed, false);
        EXPECT_EQ(group->has_candidate, true);
        EXPECT_EQ(group->candidate_pos, 0);
    }
}

TEST(group_without_nonzero_is_zeroed)
{
    // sig[0] 10, csbf[0] 500: keeping an empty group would cost 160, but it is zeroed
    // group 3: CG = -2496 + 150, E(0) = -2496 + 2346 = -150
    // R = -2346 + 500 + 500 + 160 (group 0 is never zeroed), JC = -150 - 1186
    rdoq::RateTable table{};
    table.sig[0] = 10;
    table.csbf[0] = 500;
    auto result = run(make_desc(3, 10), {{36, 100}}, same_tables(table));
    EXPECT_LEVELS(result, {{36, 3}});
    EXPECT_OUTCOME(result, true, 48, -1336, -84, 1);

    for (int index : {1, 2}) {
        const rdoq::GroupTrace *group = find_group(result, index);
        if (group) {
            EXPECT_EQ(group->zeroed, true);
            EXPECT_EQ(group->nonzero, 0);
        }
    }
    const rdoq::GroupTrace *dc = find_group(result, 0);
    if (dc) {
        EXPECT_EQ(dc->zeroed, false);
        EXPECT_EQ(dc->has_candidate, false);
    }
}

TEST(last_on_group_boundary_takes_higher)
{
    // scan 15 is raster 27 (3, 3) in group 0, scan 16 is raster 32 (0, 4) in group 1
    // group 1: V = E = 0; group 0: E(15) = 0 - 256 + 256 = 0, V = 0 + 256
    // K = 16, JC = 0 + (-512)
    auto result = run(make_desc(3, 10), {{27, 32}, {32, 32}}, zero_tables());
    EXPECT_LEVELS(result, {{27, 1}, {32, 1}});
    EXPECT_OUTCOME(result, true, 16, -512, -32, 1);
}

TEST(last_tie_across_groups_takes_lower)
{
    // last8[4] = 256 raises group 1's V to 256, equal to group 0's, so K = 15
    // JC = 256 - 512, group 1 is dropped
    rdoq::RateTable table{};
    table.last8[4] = 256;
    auto result = run(make_desc(3, 10), {{27, 32}, {32, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{27, 1}});
    EXPECT_OUTCOME(result, true, 15, -256, -16, 1);
}

TEST(last_one_below_tie_takes_higher)
{
    // last8[4] = 255: V 255 < 256, K = 16, JC = 255 - 512
    rdoq::RateTable table{};
    table.last8[4] = 255;
    auto result = run(make_desc(3, 10), {{27, 32}, {32, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{27, 1}, {32, 1}});
    EXPECT_OUTCOME(result, true, 16, -257, -17, 1);
}

TEST(last_tie_in_group_takes_lowest_position)
{
    // raster 0 (j 0) and raster 2 (j 5), each J -256, GC -512
    // E(0) = -256 + 512 = 256, E(5) = -256 + (-256 + last4[2]) + 512 = 256
    rdoq::RateTable table{};
    table.last4[2] = 256;
    auto result = run(make_desc(2, 4), {{0, 32}, {2, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 1}});
    EXPECT_OUTCOME(result, true, 0, -256, -16, 0);

    // last4[2] = 255 makes E(5) = 255 the smaller
    table.last4[2] = 255;
    auto higher = run(make_desc(2, 4), {{0, 32}, {2, 32}}, same_tables(table));
    EXPECT_LEVELS(higher, {{0, 1}, {2, 1}});
    EXPECT_OUTCOME(higher, true, 5, -257, -17, 0);
}

TEST(coded_cost_equal_to_uncoded_is_not_coded)
{
    // JC = J(1) - sig[1] + 2 * last4[0] + cbf[1] = -256 + 300 = 44 = JZ
    rdoq::RateTable table{};
    table.cbf[0] = 44;
    table.cbf[1] = 300;
    auto result = run(make_desc(2, 4), {{0, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {});
    EXPECT_OUTCOME(result, false, 0, 44, 2, 0);

    // JZ 45 > JC 44
    table.cbf[0] = 45;
    auto coded = run(make_desc(2, 4), {{0, 32}}, same_tables(table));
    EXPECT_LEVELS(coded, {{0, 1}});
    EXPECT_OUTCOME(coded, true, 0, 44, 2, 0);
}

TEST(no_candidate_is_not_coded)
{
    // no best position at all, cost JZ = 1000, m = 1000 * 256 >> 12 = 62
    rdoq::RateTable table{};
    table.cbf[0] = 1000;
    auto result = run(make_desc(2, 4), {}, same_tables(table));
    EXPECT_LEVELS(result, {});
    EXPECT_OUTCOME(result, false, 0, 1000, 62, 0);
}

TEST(truncation_after_last_in_its_group)
{
    // raster 0 (j 0, level 3) and raster 8 (j 3, level 1), last4[2] = 1000
    // GC = -2752, E(0) = -2496 + 2752 = 256, E(3) = -2496 - 256 + 1000 + 2752 = 1000
    // K = 0, JC = 256 - 2752; the trace still counts both lanes
    rdoq::RateTable table{};
    table.last4[2] = 1000;
    auto result = run(make_desc(2, 4), {{0, 100}, {8, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 3}});
    EXPECT_OUTCOME(result, true, 0, -2496, -156, 0);

    const rdoq::GroupTrace *group = find_group(result, 0);
    if (group) {
        EXPECT_EQ(group->nonzero, 2);
        EXPECT_EQ(group->abs_sum, 4);
        EXPECT_EQ(group->has_candidate, true);
        EXPECT_EQ(group->candidate_pos, 0);
    }
}

TEST(last_position_follows_scan)
{
    // raster 1 (1, 0) is scan 2 diagonal, 1 horizontal, 4 vertical
    const int expected_last[] = {2, 1, 4, 2};
    for (int scan = 0; scan < 4; ++scan) {
        auto result = run(make_desc(2, 4, false, scan), {{1, 32}}, zero_tables());
        EXPECT_LEVELS(result, {{1, 1}});
        EXPECT_OUTCOME(result, true, expected_last[scan], -256, -16, 0);
    }
}

TEST(last_position_rate_uses_both_coordinates)
{
    // raster 9 is (1, 2), scan 7: JC = -256 + last4[1] + last4[2] = -201, m = floor(-12.56)
    rdoq::RateTable table{};
    table.last4[1] = 5;
    table.last4[2] = 50;
    table.last4[3] = 500;
    auto result = run(make_desc(2, 4), {{9, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{9, 1}});
    EXPECT_OUTCOME(result, true, 7, -201, -13, 0);
}

TEST(group_trace_fields)
{
    // four lanes of 32767 have lmax 1024 (u 262136), sum 4096 saturates to 4095
    // scan positions 0, 1, 2, 4, K = 4; CRC-16 of 32767 at j 0, 1, 2, 4 is 0xBA13
    std::map<int, int> values{{0, 32767}, {1, 32767}, {4, 32767}, {5, 32767}};
    auto result = run(make_desc(2, 4), values, zero_tables());
    EXPECT_LEVELS(result, {{0, 1024}, {1, 1024}, {4, 1024}, {5, 1024}});
    EXPECT_EQ(result.last_pos, 4);
    EXPECT_EQ(result.groups.size(), 1u);
    if (result.groups.size() == 1) {
        auto fields = rdoq::decode_trace(rdoq::encode_trace(result, result.groups[0], 1, 2));
        EXPECT_EQ(fields.tag, 0x0101);
        EXPECT_EQ(fields.group, 0);
        EXPECT_EQ(fields.engine, 1);
        EXPECT_EQ(fields.epoch, 2);
        EXPECT_EQ(fields.zeroed, false);
        EXPECT_EQ(fields.has_candidate, true);
        EXPECT_EQ(fields.candidate_pos, 4);
        EXPECT_EQ(fields.nonzero, 4);
        EXPECT_EQ(fields.abs_sum, 4095);
        EXPECT_EQ(fields.input_crc, 0xBA13);
    }
}

TEST(group_input_crc_in_scan_order)
{
    // -1 at raster 0 and 1 at raster 3: j 9 diagonal, 3 horizontal, 12 vertical
    const uint16_t expected[] = {0x4563, 0x45B4, 0xB861};
    for (int scan = 0; scan < 3; ++scan) {
        auto result = run(make_desc(2, 4, false, scan), {{0, -1}, {3, 1}}, zero_tables());
        EXPECT_EQ(result.groups.size(), 1u);
        if (!result.groups.empty())
            EXPECT_EQ(result.groups[0].input_crc, expected[scan]);
    }

    // 8x8: group 3 holds 100 at j 0, group 2 is empty, group 1 holds 32 at j 0
    auto result = run(make_desc(3, 10), {{36, 100}, {32, 32}}, zero_tables());
    const uint16_t by_group[] = {0xF14C, 0x367C, 0xF14C, 0xB0DB};
    for (int index = 0; index < 4; ++index) {
        const rdoq::GroupTrace *group = find_group(result, index);
        EXPECT_TRUE(group != nullptr);
        if (group)
            EXPECT_EQ(group->input_crc, by_group[index]);
    }
}
