#include "support.h"

// 4x4 TUs at QP 4 (u = 8 * a) with sign hiding on. In-group scan positions
// 0 to 5 are raster 0, 4, 1, 8, 5, 2. A lane with a = 32 has lmax 1, f 0 and
// wd 256, so its up move costs 2 * 256 - 256 = 256. A zero coefficient has
// lmax 0 and dlt 256, so 0 to 1 costs 256 as well. Costs below are JC from
// the decision plus the move.

TEST(distance_four_is_hidden)
{
    // first j 0 (-32), last j 4 (32), sum 2 is even but the first sign is negative
    // moves: j 0 up 256 + level[1] 50, j 1 and j 3 0 to 1 at 256,
    // j 2 (a 12: u 96, lmax 0, dlt 448) 0 to 1 at 512 - 448 = 64, j 4 up 306
    // JC = -512 (K 4), plus 64
    rdoq::RateTable table{};
    table.level[1] = 50;
    auto result = run(make_desc(2, 4, true), {{0, -32}, {1, 12}, {5, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1}, {1, 1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -448, -28, 0);
}

TEST(distance_three_is_not_hidden)
{
    // same lanes with the last at j 3 (raster 8)
    rdoq::RateTable table{};
    table.level[1] = 50;
    auto result = run(make_desc(2, 4, true), {{0, -32}, {1, 12}, {8, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1}, {8, 1}});
    EXPECT_OUTCOME(result, true, 3, -512, -32, 0);
}

TEST(right_parity_is_left_alone)
{
    // positive first sign with an even sum
    rdoq::RateTable table{};
    table.level[1] = 50;
    auto result = run(make_desc(2, 4, true), {{0, 32}, {1, 12}, {5, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -512, -32, 0);
}

TEST(disabled_sign_hiding_moves_nothing)
{
    rdoq::RateTable table{};
    table.level[1] = 50;
    auto result = run(make_desc(2, 4, false), {{0, -32}, {1, 12}, {5, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -512, -32, 0);
}

TEST(parity_fixed_by_minus_one)
{
    // j 4 (a 56): u 448, lmax 2, f -64, dlt 128, g 768, level 2; sum 3 with a positive first
    // j 4 down costs wd = 128, its up 384, every other move 256
    // JC: CG -1024, E(4) = 0, so -1024 + 128
    auto result = run(make_desc(2, 4, true), {{0, 32}, {5, 56}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -896, -56, 0);
}

TEST(parity_fixed_by_plus_one_on_a_level)
{
    // j 2 (a 47): u 376, lmax 1, f 120, dlt 496; up costs 512 - 496 = 16, down 496
    // sum 3 with a positive first; JC: CG -1008, E(4) = 0, so -1008 + 16
    auto result = run(make_desc(2, 4, true), {{0, 32}, {1, 47}, {5, 32}}, zero_tables());
    EXPECT_LEVELS(result, {{0, 1}, {1, 2}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -992, -62, 0);
}

TEST(level_one_at_first_cannot_go_down)
{
    // j 0 (a 17): u 136, lmax 1, f -120, g 16; its down move would cost 16
    // j 1 (a -4): u 32, dlt 320, 0 to 1 at 192 keeps the coefficient sign
    // JC: CG -272, E(4) = 0, so -272 + 192
    auto result = run(make_desc(2, 4, true), {{0, -17}, {4, -4}, {5, 32}}, zero_tables());
    EXPECT_LEVELS(result, {{0, -1}, {4, -1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -80, -5, 0);
}

TEST(level_one_at_last_cannot_go_down)
{
    // the a = 17 lane is now the last (j 4); E(0) = 16, E(4) = 0
    auto result = run(make_desc(2, 4, true), {{0, -32}, {4, -4}, {5, 17}}, zero_tables());
    EXPECT_LEVELS(result, {{0, -1}, {4, -1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -80, -5, 0);
}

TEST(zero_to_one_outside_first_and_last_is_forbidden)
{
    // first j 1 (raster 4, -32), last j 5 (raster 2, 32)
    // j 0 (a 15, u 120) would move 0 to 1 for 16, but it lies before first
    // j 2 (raster 1, -4) moves for 192; JC: E(5) = 0, -512 + 192
    auto result = run(make_desc(2, 4, true), {{4, -32}, {2, 32}, {0, 15}, {1, -4}}, zero_tables());
    EXPECT_LEVELS(result, {{4, -1}, {1, -1}, {2, 1}});
    EXPECT_OUTCOME(result, true, 5, -320, -20, 0);
}

TEST(zero_to_one_with_lmax_above_two_is_forbidden)
{
    // j 2 (a 100, lmax 3) stays at zero because level[1] = level[2] = 3000
    // the move goes to j 1 (a -4) for 192; JC -512 + 192
    rdoq::RateTable table{};
    table.level[1] = 3000;
    table.level[2] = 3000;
    auto result = run(make_desc(2, 4, true), {{0, -32}, {5, 32}, {1, 100}, {4, -4}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1}, {4, -1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -320, -20, 0);
}

TEST(zero_to_one_with_lmax_two_is_allowed)
{
    // level[0] = level[1] = 600. j 0 and j 4 (a 100) keep level 3, sum 6, first negative
    // j 2 (a 48: lmax 2, g 512, dlt 0) chose zero, J(1) = J(2) = 88
    // its 0 to 1 costs -(wg - wd) + R(1) - R(0) = -512 + 600 = 88
    // up moves of the level 3 lanes cost 512 - 320 = 192, zero lanes 256 + 600
    // JC -4992 + 88, m = floor(-306.5)
    rdoq::RateTable table{};
    table.level[0] = 600;
    table.level[1] = 600;
    auto result = run(make_desc(2, 4, true), {{0, -100}, {5, 100}, {1, 48}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -3}, {1, 1}, {5, 3}});
    EXPECT_OUTCOME(result, true, 4, -4904, -307, 0);
}

TEST(zero_to_one_with_lmax_one)
{
    // level[0] = 20: j 2 (a 17, g 16) has J(1) = 4 against J(0) = 0 and stays zero
    // its 0 to 1 costs -wg + 20 = 4, j 0 and j 4 (a 100) keep level 3
    // JC -4992 + 4
    rdoq::RateTable table{};
    table.level[0] = 20;
    auto result = run(make_desc(2, 4, true), {{0, -100}, {5, 100}, {1, 17}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -3}, {1, 1}, {5, 3}});
    EXPECT_OUTCOME(result, true, 4, -4988, -312, 0);
}

TEST(move_tie_takes_lowest_position)
{
    // j 1 (raster 4, -4) and j 3 (raster 8, 4) both move 0 to 1 for 192
    auto result = run(make_desc(2, 4, true), {{0, -32}, {5, 32}, {4, -4}, {8, 4}}, zero_tables());
    EXPECT_LEVELS(result, {{0, -1}, {4, -1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -320, -20, 0);
}

TEST(move_tie_at_one_position_goes_down)
{
    // sig[1] = 10 lifts every 0 to 1 move to 266
    // j 0 and j 4 (a 20): u 160, lmax 1, f -96, g 64, up 448
    // j 2 (a 64): u 512, lmax 2, f 0, up 2 * 256 - 256 = 256 and down wd = 256
    // CG = -54 - 1014 - 54, E(4) = -10, JC = -1132 + 256, m = floor(-54.75)
    rdoq::RateTable table{};
    table.sig[1] = 10;
    auto result = run(make_desc(2, 4, true), {{0, -20}, {5, 20}, {1, 64}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1}, {1, 1}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -876, -55, 0);
}

TEST(lmax_minus_one_moves_up)
{
    // level[2] = 400 makes j 2 (a 100) pick 2; its up move costs -wd + 400 = 80,
    // its down move wd + 2 * w = 832; JC: CG -2688, E(4) = 0, so -2688 + 80
    rdoq::RateTable table{};
    table.level[2] = 400;
    auto result = run(make_desc(2, 4, true), {{0, -32}, {5, 32}, {1, 100}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, -1}, {1, 3}, {5, 1}});
    EXPECT_OUTCOME(result, true, 4, -2608, -163, 0);
}

TEST(clipped_level_cannot_go_up)
{
    // 32x32 at QP 0, scale 65536: raster 0 (-32768) is clipped to 32767 with f 255,
    // dlt 766, so its up move would cost 512 - 766 = -254. Raster 33 (j 4) uses
    // scale 91136: u 356, lmax 1, f 100, dlt 456, up 56. The other j move for 256.
    // JC = -131071 - 456, plus 56, m = floor(-131471 * 100 / 4096)
    auto operands = uniform_operands(5, 65536, 256);
    operands[33].scale = 91136;
    auto result = run(make_desc(5, 0, true), {{0, -32768}, {33, 1}}, zero_tables(), operands);
    EXPECT_LEVELS(result, {{0, -32767}, {33, 2}});
    EXPECT_OUTCOME(result, true, 4, -131471, -3210, 0);
}

TEST(hiding_decided_after_truncation)
{
    // lanes j 0 (raster 0), j 3 (raster 8), j 8 (raster 6), last4[1] = 1000 keeps K at 3
    // whole group: distance 8, sum 3, positive first, a move would be due
    // after truncation: distance 3, nothing is hidden; JC = 256 - 768
    rdoq::RateTable table{};
    table.last4[1] = 1000;
    auto result = run(make_desc(2, 4, true), {{0, 32}, {8, 32}, {6, 32}}, same_tables(table));
    EXPECT_LEVELS(result, {{0, 1}, {8, 1}});
    EXPECT_OUTCOME(result, true, 3, -512, -32, 0);
}

TEST(every_kept_group_up_to_last_is_hidden)
{
    // 8x8 at QP 10: group 3 has -32 at raster 36 (j 0) and 32 at raster 45 (j 4),
    // group 0 the same at raster 0 and 9. K = 52, JC = -1024.
    // every move in both groups costs 256, so j 0 goes up in each
    auto result = run(make_desc(3, 10, true), {{0, -32}, {9, 32}, {36, -32}, {45, 32}}, zero_tables());
    EXPECT_LEVELS(result, {{0, -2}, {9, 1}, {36, -2}, {45, 1}});
    EXPECT_OUTCOME(result, true, 52, -512, -32, 1);
}

TEST(move_to_zero_from_lmax_minus_one_uses_its_own_row)
{
    // j 2 (raster 1, a 50, weight 255): u 400, lmax 2, f -112, dlt 32, g 576,
    // wg = 146880 >> 8 = 573, wd = 8160 >> 8 = 31. sig[1] 500, level[1] 100:
    // J(1) = -542 + 500 beats J(2) = -573 + 600 and J(0) = 0, so the lane holds 1.
    // Its move to zero costs wg - wd - 500 = 42; the lmax - 1 to lmax - 2 row
    // would give wd + 2 * w - 500 = 41. Other moves: j 2 up 69, j 0 and j 4 (a 100,
    // level 3) up 192, zero lanes 756. JC: CG -4034, E(4) = -500, so -4534 + 42.
    rdoq::RateTable table{};
    table.sig[1] = 500;
    table.level[1] = 100;
    auto operands = uniform_operands(2, 16384, 256);
    operands[1].weight = 255;
    auto result = run(make_desc(2, 4, true), {{0, 100}, {1, 50}, {5, 100}}, same_tables(table), operands);
    EXPECT_LEVELS(result, {{0, 3}, {5, 3}});
    EXPECT_OUTCOME(result, true, 4, -4492, -281, 0);
}
