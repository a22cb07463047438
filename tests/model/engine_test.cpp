#include "support.h"

#include "rdoq/link.h"

// A 4x4 TU at QP 4 with 32 at DC is coded with zero tables (level 1, cost -256,
// m -16) and uncoded once level[0] is 300 (J(1) = 44 loses to J(0) = 0, cost 0).

namespace {

uint64_t descriptor(uint16_t tag, int log2_size = 2)
{
    return uint64_t(tag) << 48 | uint64_t(log2_size - 2) << 46 | uint64_t(4) << 37;
}

rdoq::LinkWord link_word(uint64_t data, bool sot, bool eot, bool dmg = false, bool lost = false)
{
    rdoq::LinkWord word;
    word.data = data;
    word.sot = sot;
    word.eot = eot;
    word.dmg = dmg;
    word.lost = lost;
    return word;
}

// descriptor and coefficient words of a TU with one coefficient at raster 0
std::vector<rdoq::LinkWord> dc_tu(uint16_t tag, int dc, int log2_size = 2, bool damaged = false)
{
    std::vector<rdoq::LinkWord> words{link_word(descriptor(tag, log2_size), true, false)};
    int count = (1 << (2 * log2_size)) / 4;
    for (int index = 0; index < count; ++index) {
        bool last = index + 1 == count;
        words.push_back(link_word(index == 0 ? uint64_t(uint16_t(dc)) : 0, false, last, last && damaged));
    }
    return words;
}

rdoq::LinkWord lost_word(uint16_t first_tag, int count)
{
    return link_word(uint64_t(first_tag) << 48 | uint64_t(count), true, true, false, true);
}

uint64_t record(uint16_t tag, bool coded, int epoch, int32_t mantissa, bool raster = false, int last_pos = 0,
                int log2_size = 2, bool damaged = false)
{
    return uint64_t(tag) << 48 | uint64_t(last_pos) << 38 | uint64_t(log2_size - 2) << 36 | uint64_t(raster) << 35 |
           uint64_t(coded) << 34 | uint64_t(damaged) << 33 | uint64_t(epoch) << 30 |
           (uint64_t(uint32_t(mantissa)) & 0x3FFFFFF);
}

rdoq::Tables blocking_tables()
{
    rdoq::Tables tables{};
    tables.component[0].level[0] = 300;
    tables.component[1].level[0] = 300;
    return tables;
}

std::string describe(const rdoq::LinkWord &word)
{
    char text[96];
    std::snprintf(text, sizeof text, "%016llx%s%s%s%s", static_cast<unsigned long long>(word.data),
                  word.sot ? " sot" : "", word.eot ? " eot" : "", word.dmg ? " dmg" : "", word.lost ? " lost" : "");
    return text;
}

void expect_output(const std::vector<rdoq::LinkWord> &actual, const std::vector<rdoq::LinkWord> &expected,
                   const char *file, int line)
{
    check::equal(actual.size(), expected.size(), "output words", file, line);
    for (size_t index = 0; index < actual.size() && index < expected.size(); ++index)
        if (actual[index] != expected[index]) {
            check::miss(file, line, "output word " + std::to_string(index) + " is " + describe(actual[index]) +
                                        ", expected " + describe(expected[index]));
            return;
        }
}

#define EXPECT_OUTPUT(actual, ...) expect_output((actual), std::vector<rdoq::LinkWord>(__VA_ARGS__), __FILE__, __LINE__)

}  // namespace

TEST(commit_takes_effect_at_its_tu)
{
    // TU 0 runs on the reset tables at epoch 0, TU 1 and TU 2 on the committed ones
    rdoq::EngineConfig config;
    config.tables = zero_tables();
    config.commits.push_back({1, blocking_tables()});
    rdoq::EngineStage stage(config);
    for (uint16_t tag = 0; tag < 3; ++tag)
        stage.push(dc_tu(tag, 32));

    EXPECT_OUTPUT(stage.output(), {link_word(record(0, true, 0, -16), true, false), link_word(1, false, true),
                                   link_word(record(1, false, 1, 0), true, true),
                                   link_word(record(2, false, 1, 0), true, true)});
    EXPECT_EQ(stage.epoch(), 1);
    EXPECT_EQ(stage.records(), 3u);
}

TEST(commit_waits_past_a_lost_report)
{
    // index 1 is a lost report: it carries epoch 0 and the commit lands on TU 3 at index 2
    rdoq::EngineConfig config;
    config.tables = zero_tables();
    config.commits.push_back({1, blocking_tables()});
    rdoq::EngineStage stage(config);
    stage.push(dc_tu(0, 32));
    stage.push(lost_word(1, 2));
    stage.push(dc_tu(3, 32));

    EXPECT_OUTPUT(stage.output(), {link_word(record(0, true, 0, -16), true, false), link_word(1, false, true),
                                   link_word(0x0001000100000002ull, true, true),
                                   link_word(record(3, false, 1, 0), true, true)});
}

TEST(commits_at_one_tu_advance_epoch_once)
{
    // commits at index 1 and 2 both wait for TU 3, which uses the later tables
    rdoq::EngineConfig config;
    config.tables = zero_tables();
    config.commits.push_back({1, blocking_tables()});
    config.commits.push_back({2, zero_tables()});
    rdoq::EngineStage stage(config);
    stage.push(dc_tu(0, 32));
    stage.push(lost_word(1, 1));
    stage.push(lost_word(2, 1));
    stage.push(dc_tu(3, 32));

    EXPECT_OUTPUT(stage.output(), {link_word(record(0, true, 0, -16), true, false), link_word(1, false, true),
                                   link_word(0x0001000100000001ull, true, true),
                                   link_word(0x0002000100000001ull, true, true),
                                   link_word(record(3, true, 1, -16), true, false), link_word(1, false, true)});
    EXPECT_EQ(stage.epoch(), 1);
}

TEST(epoch_wraps_after_four_commits)
{
    rdoq::EngineConfig config;
    config.tables = zero_tables();
    for (uint64_t index = 0; index < 5; ++index)
        config.commits.push_back({index, zero_tables()});
    rdoq::EngineStage stage(config);
    for (uint16_t tag = 0; tag < 5; ++tag)
        stage.push(dc_tu(tag, 32));

    const int epochs[] = {1, 2, 3, 0, 1};
    const auto &output = stage.output();
    EXPECT_EQ(output.size(), 10u);
    for (size_t tu = 0; tu < 5 && 2 * tu < output.size(); ++tu)
        EXPECT_EQ(rdoq::decode_record(output[2 * tu].data).epoch, epochs[tu]);
}

TEST(order_change_applies_from_its_record)
{
    // raster from index 1 on, the lost report at index 1 included
    rdoq::EngineConfig config;
    config.tables = zero_tables();
    config.order_changes.push_back({1, true});
    rdoq::EngineStage stage(config);
    stage.push(dc_tu(0, 32));
    stage.push(lost_word(1, 1));
    stage.push(dc_tu(2, 32));

    EXPECT_OUTPUT(stage.output(),
                  {link_word(record(0, true, 0, -16), true, false), link_word(1, false, true),
                   link_word(0x0001000900000001ull, true, true),
                   link_word(record(2, true, 0, -16, true), true, false), link_word(1, false, false),
                   link_word(0, false, false), link_word(0, false, false), link_word(0, false, true)});
}

TEST(damaged_tu_keeps_its_flag)
{
    rdoq::EngineConfig config;
    config.tables = zero_tables();
    rdoq::EngineStage stage(config);
    stage.push(dc_tu(0, 32, 2, true));
    stage.push(dc_tu(1, 0, 2, true));

    // the uncoded damaged TU is its record alone, with dmg on that word
    EXPECT_OUTPUT(stage.output(), {link_word(record(0, true, 0, -16, false, 0, 2, true), true, false),
                                   link_word(1, false, true, true),
                                   link_word(record(1, false, 0, 0, false, 0, 2, true), true, true, true)});
}

TEST(trace_per_group_in_processing_order)
{
    // 8x8 TU at QP 4 with 32 at DC: u = 16 * 32 = 512, so level 2 at j 0 of group 0.
    // Groups 3, 2, 1 are empty and zeroed, and a lost report leaves no trace record.
    rdoq::EngineConfig config;
    config.engine = 1;
    config.tables = zero_tables();
    config.commits.push_back({0, zero_tables()});
    rdoq::EngineStage stage(config);
    stage.push(dc_tu(0x0042, 32, 3));
    stage.push(lost_word(0x0043, 1));

    const auto &trace = stage.trace();
    EXPECT_EQ(trace.size(), 4u);
    for (size_t index = 0; index < trace.size() && index < 4; ++index) {
        auto fields = rdoq::decode_trace(trace[index]);
        int group = 3 - int(index);
        EXPECT_EQ(fields.tag, 0x0042);
        EXPECT_EQ(fields.group, group);
        EXPECT_EQ(fields.engine, 1);
        EXPECT_EQ(fields.epoch, 1);
        EXPECT_EQ(fields.zeroed, group != 0);
        EXPECT_EQ(fields.has_candidate, group == 0);
        EXPECT_EQ(fields.nonzero, group == 0 ? 1 : 0);
        EXPECT_EQ(fields.abs_sum, group == 0 ? 2 : 0);
        EXPECT_EQ(fields.input_crc, group == 0 ? 0x367C : 0xF14C);
    }
}
