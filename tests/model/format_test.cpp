#include "support.h"

static uint64_t level_word(int level0, int level1, int level2, int level3)
{
    return uint64_t(uint16_t(level0)) | uint64_t(uint16_t(level1)) << 16 | uint64_t(uint16_t(level2)) << 32 |
           uint64_t(uint16_t(level3)) << 48;
}

static void expect_words(const std::vector<uint64_t> &actual, const std::vector<uint64_t> &expected,
                         const char *file, int line)
{
    check::equal(actual.size(), expected.size(), "word count", file, line);
    for (size_t index = 0; index < actual.size() && index < expected.size(); ++index)
        if (actual[index] != expected[index])
            check::miss(file, line, "word " + std::to_string(index) + " is " + check::show(actual[index]) +
                                        ", expected " + check::show(expected[index]));
}

#define EXPECT_WORDS(actual, ...) expect_words((actual), std::vector<uint64_t>(__VA_ARGS__), __FILE__, __LINE__)

// hand-built coded result, levels by scan position of a diagonal TU
static rdoq::TuResult coded_result(int log2_size, int last_pos, const std::map<int, int> &by_scan)
{
    rdoq::TuResult result;
    result.desc.tag = 7;
    result.desc.log2_size = log2_size;
    result.levels.assign(size_t(1) << (2 * log2_size), 0);
    for (const auto &[k, level] : by_scan)
        result.levels[rdoq::scan_to_raster(log2_size, 0, k)] = int16_t(level);
    result.coded = true;
    result.last_pos = last_pos;
    result.cost = -2496;
    result.cost_mantissa = -156;
    result.cost_exponent = 0;
    return result;
}

TEST(descriptor_fields)
{
    // tag 0x1234 in 63:48, size 2 in 47:46, comp 45, scan 2 in 44:43, qp 37 in 42:37, sbh 36
    rdoq::TuDesc desc;
    desc.tag = 0x1234;
    desc.log2_size = 4;
    desc.component = 1;
    desc.scan = 2;
    desc.qp = 37;
    desc.sign_hiding = true;
    EXPECT_EQ(rdoq::encode_descriptor(desc), 0x1234B4B000000000ull);

    auto decoded = rdoq::decode_descriptor(0x1234B4B000000000ull);
    EXPECT_EQ(decoded.tag, 0x1234);
    EXPECT_EQ(decoded.log2_size, 4);
    EXPECT_EQ(decoded.component, 1);
    EXPECT_EQ(decoded.scan, 2);
    EXPECT_EQ(decoded.qp, 37);
    EXPECT_EQ(decoded.sign_hiding, true);

    // single fields at their lowest bits
    rdoq::TuDesc small;
    small.log2_size = 3;
    EXPECT_EQ(rdoq::encode_descriptor(small), 1ull << 46);
    small = {};
    small.scan = 1;
    EXPECT_EQ(rdoq::encode_descriptor(small), 1ull << 43);
    small = {};
    small.qp = 1;
    EXPECT_EQ(rdoq::encode_descriptor(small), 1ull << 37);
    small = {};
    small.qp = 63;
    EXPECT_EQ(rdoq::encode_descriptor(small), 63ull << 37);
    EXPECT_EQ(rdoq::decode_descriptor(63ull << 37).qp, 63);
}

TEST(result_record_fields)
{
    // 0xBEEF, last 1023 (47:38), size 3 (37:36), raster 35, coded 34, epoch 2 (31:30),
    // exp 8 (29:26), mantissa -1 as 26 ones
    rdoq::RecordFields record;
    record.tag = 0xBEEF;
    record.last_pos = 1023;
    record.log2_size = 5;
    record.raster = true;
    record.coded = true;
    record.epoch = 2;
    record.cost_exponent = 8;
    record.cost_mantissa = -1;
    EXPECT_EQ(rdoq::encode_record(record), 0xBEEFFFFCA3FFFFFFull);

    auto decoded = rdoq::decode_record(0xBEEFFFFCA3FFFFFFull);
    EXPECT_EQ(decoded.tag, 0xBEEF);
    EXPECT_EQ(decoded.last_pos, 1023);
    EXPECT_EQ(decoded.log2_size, 5);
    EXPECT_EQ(decoded.raster, true);
    EXPECT_EQ(decoded.coded, true);
    EXPECT_EQ(decoded.damaged, false);
    EXPECT_EQ(decoded.lost, false);
    EXPECT_EQ(decoded.epoch, 2);
    EXPECT_EQ(decoded.cost_exponent, 8);
    EXPECT_EQ(decoded.cost_mantissa, -1);

    // last 1 at bit 38, dmg at bit 33, mantissa 1
    rdoq::RecordFields damaged;
    damaged.last_pos = 1;
    damaged.log2_size = 2;
    damaged.damaged = true;
    damaged.cost_mantissa = 1;
    EXPECT_EQ(rdoq::encode_record(damaged), 0x0000004200000001ull);

    // the most negative mantissa sign-extends on decode
    rdoq::RecordFields lowest;
    lowest.log2_size = 2;
    lowest.cost_mantissa = -33554432;
    EXPECT_EQ(rdoq::encode_record(lowest), 0x0000000002000000ull);
    EXPECT_EQ(rdoq::decode_record(0x0000000002000000ull).cost_mantissa, -33554432);
    EXPECT_EQ(rdoq::decode_record(0x0000000001FFFFFFull).cost_mantissa, 33554431);
}

TEST(lost_report_record)
{
    // tag 0x00FE, lost bit 32, epoch 1 at 30, count 3 in the cost field
    EXPECT_EQ(rdoq::lost_record(0x00FE, 3, false, 1), 0x00FE000140000003ull);
    auto decoded = rdoq::decode_record(rdoq::lost_record(0xFFFF, 65535, false, 0));
    EXPECT_EQ(decoded.tag, 0xFFFF);
    EXPECT_EQ(decoded.lost, true);
    EXPECT_EQ(decoded.coded, false);
    EXPECT_EQ(decoded.cost_mantissa, 65535);
    EXPECT_EQ(rdoq::level_word_count(decoded), 0);
}

TEST(trace_record_fields)
{
    // tag 63:48, group 47:42, eng 41, epoch 40:39, zero 38, cand 37, pos 36:33,
    // nz 32:28, sum 27:16, icrc 15:0
    rdoq::TuResult result;
    result.desc.tag = 0x1234;
    rdoq::GroupTrace group;
    group.group = 63;
    group.zeroed = true;
    group.has_candidate = true;
    group.candidate_pos = 15;
    group.nonzero = 16;
    group.abs_sum = 4095;
    group.input_crc = 0xABCD;
    EXPECT_EQ(rdoq::encode_trace(result, group, 1, 3), 0x1234FFFF0FFFABCDull);

    auto fields = rdoq::decode_trace(0x1234FFFF0FFFABCDull);
    EXPECT_EQ(fields.tag, 0x1234);
    EXPECT_EQ(fields.group, 63);
    EXPECT_EQ(fields.engine, 1);
    EXPECT_EQ(fields.epoch, 3);
    EXPECT_EQ(fields.zeroed, true);
    EXPECT_EQ(fields.has_candidate, true);
    EXPECT_EQ(fields.candidate_pos, 15);
    EXPECT_EQ(fields.nonzero, 16);
    EXPECT_EQ(fields.abs_sum, 4095);
    EXPECT_EQ(fields.input_crc, 0xABCD);

    rdoq::TuResult plain;
    rdoq::GroupTrace one;
    one.group = 1;
    one.abs_sum = 1;
    EXPECT_EQ(rdoq::encode_trace(plain, one, 0, 0), (1ull << 42) | (1ull << 16));
}

TEST(crc8_of_header)
{
    // init 0, one byte 0x01 last: seven shifts bring it to 0x80, the eighth gives 0x07
    EXPECT_EQ(rdoq::crc8_header(0x0000000000000100ull), 0x07);
    // 0x80 last: 0x07, 0x0E, 0x1C, 0x38, 0x70, 0xE0, 0xC7, 0x89
    EXPECT_EQ(rdoq::crc8_header(0x0000000000008000ull), 0x89);
    // bits 7:0 are not covered
    EXPECT_EQ(rdoq::crc8_header(0x00000000000001FFull), 0x07);
    EXPECT_EQ(rdoq::crc8_header(0), 0x00);
    // full headers, from a bitwise reading of the polynomial
    EXPECT_EQ(rdoq::crc8_header(0xB4C30102B00FF800ull), 0xED);
    EXPECT_EQ(rdoq::crc8_header(0xB4C3000040100000ull), 0xBD);
}

TEST(crc32_of_block)
{
    // 0xFFFFFFFF first clears the initial value, zeros then keep it clear
    EXPECT_EQ(rdoq::crc32_block({0xFFFFFFFF00000000ull}, 0), 0xFFFFFFFFu);
    // a final 1 bit leaves the polynomial itself, 0x04C11DB7 ^ 0xFFFFFFFF
    EXPECT_EQ(rdoq::crc32_block({0xFFFFFFFF00000000ull}, 1), 0xFB3EE248u);
    EXPECT_EQ(rdoq::crc32_block({0}, 0), 0xF663ABDEu);
    EXPECT_EQ(rdoq::crc32_block({0x0123456789ABCDEFull, 0xFEDCBA9876543210ull}, 0), 0x5BDD9587u);
    EXPECT_EQ(rdoq::crc32_block({0x0123456789ABCDEFull, 0xFEDCBA9876543210ull}, 1), 0x5F1C8830u);
}

TEST(crc16_of_group)
{
    // -1 first clears the initial 0xFFFF
    EXPECT_EQ(rdoq::crc16_group({-1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}), 0x0000);
    // then a final 1 bit leaves the polynomial
    EXPECT_EQ(rdoq::crc16_group({-1, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1}), 0x1021);
    EXPECT_EQ(rdoq::crc16_group({}), 0xF14C);
    EXPECT_EQ(rdoq::crc16_group({1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16}), 0x4B4F);
    EXPECT_EQ(rdoq::crc16_group({-32768, 32767, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0}), 0x52E3);
}

TEST(scan_order_words)
{
    // K 5: scan 0..3 in one word, 4..5 padded in the next
    auto result = coded_result(2, 5, {{0, 1}, {1, -1}, {2, 2}, {4, 3}, {5, -2}});
    auto words = rdoq::output_words(result, false, false, 1);
    EXPECT_WORDS(words, {0x0007014443FFFF64ull, level_word(1, -1, 2, 0), level_word(3, -2, 0, 0)});

    // K 3 fills exactly one word, K 4 needs two
    auto three = rdoq::output_words(coded_result(2, 3, {{0, 1}, {3, 1}}), false, false, 0);
    EXPECT_EQ(three.size(), 2u);
    auto four = rdoq::output_words(coded_result(2, 4, {{0, 1}, {4, 1}}), false, false, 0);
    EXPECT_EQ(four.size(), 3u);
    if (four.size() == 3)
        EXPECT_EQ(four[2], level_word(1, 0, 0, 0));
}

TEST(raster_order_words)
{
    // scan 0, 1, 2, 4, 5 are raster 0, 4, 1, 5, 2; every word of the TU is sent
    auto result = coded_result(2, 5, {{0, 1}, {1, -1}, {2, 2}, {4, 3}, {5, -2}});
    auto words = rdoq::output_words(result, true, false, 1);
    EXPECT_WORDS(words, {0x0007014C43FFFF64ull, level_word(1, 2, -2, 0), level_word(-1, 3, 0, 0), 0, 0});
}

TEST(raster_word_after_last_word)
{
    // 8x8, K 2 is raster 1 in word 0, but scan 1 is raster 8 (0, 1) in word 2
    auto result = coded_result(3, 2, {{0, 1}, {1, 1}, {2, 1}});
    auto raster = rdoq::output_words(result, true, false, 0);
    EXPECT_EQ(raster.size(), 17u);
    if (raster.size() == 17) {
        EXPECT_EQ(raster[1], level_word(1, 1, 0, 0));
        EXPECT_EQ(raster[2], 0u);
        EXPECT_EQ(raster[3], level_word(1, 0, 0, 0));
        for (size_t index = 4; index < 17; ++index)
            EXPECT_EQ(raster[index], 0u);
    }

    auto scan = rdoq::output_words(result, false, false, 0);
    EXPECT_WORDS(scan, {0x0007009403FFFF64ull, level_word(1, 1, 1, 0)});
}

TEST(levels_after_last_are_zero)
{
    // a stray level at scan 15 (raster 15) beyond K 0 is never sent
    auto result = coded_result(2, 0, {{0, 5}, {15, 9}});
    auto raster = rdoq::output_words(result, true, false, 0);
    EXPECT_EQ(raster.size(), 5u);
    if (raster.size() == 5) {
        EXPECT_EQ(raster[1], level_word(5, 0, 0, 0));
        EXPECT_EQ(raster[4], 0u);
    }
    auto scan = rdoq::output_words(result, false, false, 0);
    EXPECT_EQ(scan.size(), 2u);
    if (scan.size() == 2)
        EXPECT_EQ(scan[1], level_word(5, 0, 0, 0));
}

TEST(record_in_output_words)
{
    auto result = coded_result(3, 17, {{17, 1}});
    result.cost_mantissa = 12345;
    result.cost_exponent = 3;
    auto words = rdoq::output_words(result, true, true, 3);
    EXPECT_EQ(words.size(), 17u);
    if (!words.empty()) {
        auto record = rdoq::decode_record(words[0]);
        EXPECT_EQ(record.tag, 7);
        EXPECT_EQ(record.last_pos, 17);
        EXPECT_EQ(record.log2_size, 3);
        EXPECT_EQ(record.raster, true);
        EXPECT_EQ(record.coded, true);
        EXPECT_EQ(record.damaged, true);
        EXPECT_EQ(record.lost, false);
        EXPECT_EQ(record.epoch, 3);
        EXPECT_EQ(record.cost_exponent, 3);
        EXPECT_EQ(record.cost_mantissa, 12345);
        EXPECT_EQ(rdoq::level_word_count(record), 16);
    }
}

TEST(uncoded_tu_has_no_level_words)
{
    rdoq::TuResult result;
    result.desc.tag = 9;
    result.desc.log2_size = 5;
    result.levels.assign(1024, 0);
    result.cost = 1000;
    result.cost_mantissa = 62;
    for (bool raster : {false, true})
        for (bool damaged : {false, true}) {
            auto words = rdoq::output_words(result, raster, damaged, 0);
            EXPECT_EQ(words.size(), 1u);
            if (!words.empty()) {
                auto record = rdoq::decode_record(words[0]);
                EXPECT_EQ(record.coded, false);
                EXPECT_EQ(record.last_pos, 0);
                EXPECT_EQ(record.damaged, damaged);
                EXPECT_EQ(record.cost_mantissa, 62);
                EXPECT_EQ(rdoq::level_word_count(record), 0);
            }
        }
}

TEST(level_word_counts)
{
    // scan: ceil((K + 1) / 4); raster: N * N / 4
    rdoq::RecordFields record;
    record.coded = true;
    const int lasts[] = {0, 3, 4, 1023};
    const int scan_counts[] = {1, 1, 2, 256};
    for (int index = 0; index < 4; ++index) {
        record.log2_size = 5;
        record.last_pos = lasts[index];
        record.raster = false;
        EXPECT_EQ(rdoq::level_word_count(record), scan_counts[index]);
        record.raster = true;
        EXPECT_EQ(rdoq::level_word_count(record), 256);
    }
    record.log2_size = 2;
    EXPECT_EQ(rdoq::level_word_count(record), 4);
    record.log2_size = 4;
    EXPECT_EQ(rdoq::level_word_count(record), 64);
}
