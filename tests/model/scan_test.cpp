#include "support.h"

#include <cmath>

static std::vector<int> scan_list(int log2_size, int scan)
{
    std::vector<int> list;
    for (int k = 0; k < (1 << (2 * log2_size)); ++k)
        list.push_back(rdoq::scan_to_raster(log2_size, scan, k));
    return list;
}

static void expect_list(const std::vector<int> &actual, const std::vector<int> &expected, const char *file,
                        int line)
{
    check::equal(actual.size(), expected.size(), "list size", file, line);
    for (size_t k = 0; k < actual.size() && k < expected.size(); ++k)
        if (actual[k] != expected[k])
            check::miss(file, line, "scan position " + std::to_string(k) + " is raster " +
                                        std::to_string(actual[k]) + ", expected " + std::to_string(expected[k]));
}

#define EXPECT_LIST(actual, ...) expect_list((actual), std::vector<int>(__VA_ARGS__), __FILE__, __LINE__)

TEST(diagonal_4x4)
{
    EXPECT_LIST(scan_list(2, 0), {0, 4, 1, 8, 5, 2, 12, 9, 6, 3, 13, 10, 7, 14, 11, 15});
    EXPECT_LIST(scan_list(2, 3), {0, 4, 1, 8, 5, 2, 12, 9, 6, 3, 13, 10, 7, 14, 11, 15});
}

TEST(horizontal_and_vertical_4x4)
{
    EXPECT_LIST(scan_list(2, 1), {0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15});
    EXPECT_LIST(scan_list(2, 2), {0, 4, 8, 12, 1, 5, 9, 13, 2, 6, 10, 14, 3, 7, 11, 15});
}

TEST(group_order_8x8)
{
    // groups follow the TU's scan over the 2x2 group grid
    // diagonal (0,0) (0,1) (1,0) (1,1), horizontal by rows, vertical by columns
    const int starts[3][4] = {{0, 32, 4, 36}, {0, 4, 32, 36}, {0, 32, 4, 36}};
    for (int scan = 0; scan < 3; ++scan)
        for (int group = 0; group < 4; ++group)
            EXPECT_EQ(rdoq::scan_to_raster(3, scan, 16 * group), starts[scan][group]);

    // inside a group: j 1 and j 15 of group 1 (diagonal) are (0, 5) and (3, 7)
    EXPECT_EQ(rdoq::scan_to_raster(3, 0, 17), 40);
    EXPECT_EQ(rdoq::scan_to_raster(3, 0, 15), 27);
    EXPECT_EQ(rdoq::scan_to_raster(3, 0, 31), 59);
    EXPECT_EQ(rdoq::scan_to_raster(3, 0, 63), 63);
    EXPECT_EQ(rdoq::scan_to_raster(3, 1, 4), 8);
    EXPECT_EQ(rdoq::scan_to_raster(3, 2, 4), 1);
}

TEST(group_order_16x16)
{
    // diagonal group order is the 4x4 coefficient order applied to the group grid
    const int grid[16] = {0, 4, 1, 8, 5, 2, 12, 9, 6, 3, 13, 10, 7, 14, 11, 15};
    for (int group = 0; group < 16; ++group) {
        int x = 4 * (grid[group] % 4);
        int y = 4 * (grid[group] / 4);
        EXPECT_EQ(rdoq::scan_to_raster(4, 0, 16 * group), 16 * y + x);
    }

    EXPECT_EQ(rdoq::scan_to_raster(4, 0, 255), 255);
    EXPECT_EQ(rdoq::scan_to_raster(4, 1, 16), 4);
    EXPECT_EQ(rdoq::scan_to_raster(4, 1, 80), 68);
    EXPECT_EQ(rdoq::scan_to_raster(4, 2, 16), 64);
    EXPECT_EQ(rdoq::scan_to_raster(4, 2, 80), 68);
}

TEST(group_order_32x32)
{
    EXPECT_EQ(rdoq::scan_to_raster(5, 0, 16), 128);
    EXPECT_EQ(rdoq::scan_to_raster(5, 0, 32), 4);
    EXPECT_EQ(rdoq::scan_to_raster(5, 0, 48), 256);
    EXPECT_EQ(rdoq::scan_to_raster(5, 0, 1008), 924);
    EXPECT_EQ(rdoq::scan_to_raster(5, 0, 1023), 1023);
}

TEST(every_scan_is_a_permutation)
{
    for (int log2_size = 2; log2_size <= 5; ++log2_size)
        for (int scan = 0; scan < 4; ++scan) {
            std::vector<int> seen(size_t(1) << (2 * log2_size), 0);
            bool in_range = true;
            for (int raster : scan_list(log2_size, scan)) {
                if (raster < 0 || raster >= int(seen.size()))
                    in_range = false;
                else
                    ++seen[raster];
            }
            EXPECT_TRUE(in_range);
            for (size_t raster = 0; raster < seen.size(); ++raster)
                EXPECT_EQ(seen[raster], 1);
        }
}

TEST(table_entry_order)
{
    // register order: sig, level, escape, sign, csbf, cbf, last4, last8, last16, last32
    rdoq::RateTable table{};
    for (int index = 0; index < rdoq::kTableEntries; ++index)
        table.set_entry(index, uint16_t(1000 + index));

    EXPECT_EQ(table.sig[0], 1000);
    EXPECT_EQ(table.sig[1], 1001);
    EXPECT_EQ(table.level[0], 1002);
    EXPECT_EQ(table.level[7], 1009);
    EXPECT_EQ(table.escape[0], 1010);
    EXPECT_EQ(table.escape[14], 1024);
    EXPECT_EQ(table.sign, 1025);
    EXPECT_EQ(table.csbf[0], 1026);
    EXPECT_EQ(table.csbf[1], 1027);
    EXPECT_EQ(table.cbf[0], 1028);
    EXPECT_EQ(table.cbf[1], 1029);
    EXPECT_EQ(table.last4[0], 1030);
    EXPECT_EQ(table.last4[3], 1033);
    EXPECT_EQ(table.last8[0], 1034);
    EXPECT_EQ(table.last8[7], 1041);
    EXPECT_EQ(table.last16[0], 1042);
    EXPECT_EQ(table.last16[15], 1057);
    EXPECT_EQ(table.last32[0], 1058);
    EXPECT_EQ(table.last32[31], 1089);

    for (int index = 0; index < rdoq::kTableEntries; ++index)
        EXPECT_EQ(table.entry(index), 1000 + index);

    EXPECT_EQ(table.last(2, 3), 1033);
    EXPECT_EQ(table.last(3, 5), 1039);
    EXPECT_EQ(table.last(4, 9), 1051);
    EXPECT_EQ(table.last(5, 31), 1089);
}

TEST(default_tables_hold_rounded_bin_estimates)
{
    // every default entry is round(23 * bits) of its listed estimate
    rdoq::Tables tables = rdoq::default_tables();
    for (int component = 0; component < 2; ++component)
        for (int index = 0; index < rdoq::kTableEntries; ++index) {
            double scaled = 23.0 * rdoq::default_bits(component, index);
            EXPECT_TRUE(scaled >= 0.0 && scaled < 65535.5);
            EXPECT_EQ(int(tables.component[component].entry(index)), int(std::floor(scaled + 0.5)));
        }

    rdoq::Tables again = rdoq::default_tables();
    for (int component = 0; component < 2; ++component)
        for (int index = 0; index < rdoq::kTableEntries; ++index)
            EXPECT_EQ(again.component[component].entry(index), tables.component[component].entry(index));
}
