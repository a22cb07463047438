#include "support.h"

#include "rdoq/link.h"

namespace {

constexpr uint64_t kTrain = 0x5555555555555555ull;

uint64_t header_word(uint16_t seq, int candidate, bool rst, bool perr, int length, int first)
{
    uint64_t word = uint64_t(0xB4C3) << 48 | uint64_t(seq) << 32 | uint64_t(candidate) << 31 |
                    uint64_t(rst) << 30 | uint64_t(perr) << 29 | uint64_t(length) << 20 | uint64_t(first) << 11;
    return word | rdoq::crc8_header(word);
}

uint64_t trailer_word(const std::vector<uint64_t> &payload, bool err)
{
    return uint64_t(err) << 32 | rdoq::crc32_block(payload, err ? 1u : 0u);
}

struct Block {
    uint16_t seq = 0;
    int candidate = 0;
    bool rst = false;
    bool perr = false;
    int first = 0;
    std::vector<uint64_t> payload;
    bool err = false;
};

// descriptor and coefficient words that name their TU
std::vector<uint64_t> tu(uint16_t tag, int salt = 0, int log2_size = 2)
{
    std::vector<uint64_t> words;
    words.push_back(uint64_t(tag) << 48 | uint64_t(log2_size - 2) << 46 | uint64_t(30) << 37);
    int count = (1 << (2 * log2_size)) / 4;
    for (int index = 0; index < count; ++index)
        words.push_back(0xC0DE000000000000ull | uint64_t(salt) << 32 | uint64_t(tag) << 16 | uint64_t(index + 1));
    return words;
}

std::vector<uint64_t> slice(const std::vector<uint64_t> &words, size_t begin, size_t end)
{
    return std::vector<uint64_t>(words.begin() + begin, words.begin() + end);
}

std::vector<uint64_t> join(std::initializer_list<std::vector<uint64_t>> parts)
{
    std::vector<uint64_t> all;
    for (const auto &part : parts)
        all.insert(all.end(), part.begin(), part.end());
    return all;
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

using Expected = std::vector<rdoq::LinkWord>;

void add_good(Expected &expected, const std::vector<uint64_t> &words)
{
    for (size_t index = 0; index < words.size(); ++index)
        expected.push_back(link_word(words[index], index == 0, index + 1 == words.size()));
}

// the first `kept` words as received, the rest zero, dmg on the last
void add_damaged(Expected &expected, const std::vector<uint64_t> &words, size_t kept)
{
    for (size_t index = 0; index < words.size(); ++index) {
        bool last = index + 1 == words.size();
        expected.push_back(link_word(index < kept ? words[index] : 0, index == 0, last, last));
    }
}

void add_lost(Expected &expected, uint16_t first_tag, int count)
{
    expected.push_back(link_word(uint64_t(first_tag) << 48 | uint64_t(count), true, true, false, true));
}

struct Stream {
    std::vector<uint64_t> words;

    Stream()
    {
        idle(16);
        marker();
        idle(4);
    }

    void idle(int count) { words.insert(words.end(), size_t(count), kTrain); }

    void marker() { words.insert(words.end(), {0, 0, ~0ull, ~0ull}); }

    // header, payload, trailer; then the trailer and payload faults of a test
    size_t add(const Block &block)
    {
        words.push_back(header_word(block.seq, block.candidate, block.rst, block.perr, int(block.payload.size()),
                                    block.first));
        size_t start = words.size();
        words.insert(words.end(), block.payload.begin(), block.payload.end());
        words.push_back(trailer_word(block.payload, block.err));
        idle(3);
        return start;
    }
};

rdoq::LinkReceiver receive_stream(const Stream &stream)
{
    rdoq::LinkReceiver receiver(rdoq::Payload::Descriptor, true);
    receiver.push(stream.words);
    return receiver;
}

std::string describe(const rdoq::LinkWord &word)
{
    char text[96];
    std::snprintf(text, sizeof text, "%016llx%s%s%s%s", static_cast<unsigned long long>(word.data),
                  word.sot ? " sot" : "", word.eot ? " eot" : "", word.dmg ? " dmg" : "", word.lost ? " lost" : "");
    return text;
}

void expect_output(const std::vector<rdoq::LinkWord> &actual, const Expected &expected, const char *file, int line)
{
    check::equal(actual.size(), expected.size(), "output words", file, line);
    for (size_t index = 0; index < actual.size() && index < expected.size(); ++index)
        if (actual[index] != expected[index]) {
            check::miss(file, line, "output word " + std::to_string(index) + " is " + describe(actual[index]) +
                                        ", expected " + describe(expected[index]));
            return;
        }
}

#define EXPECT_OUTPUT(actual, expected) expect_output((actual), (expected), __FILE__, __LINE__)

}  // namespace

TEST(clean_stream)
{
    // candidate 0: T0 and the head of T1, then T1's last two words and T2 (first 2)
    // candidate 1 has its own numbering and stays apart
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2), u0 = tu(0, 1);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 3)})});
    stream.add({0, 1, true, false, 0, u0});
    stream.add({1, 0, false, false, 2, join({slice(t1, 3, 5), t2})});
    auto receiver = receive_stream(stream);

    Expected first, second;
    add_good(first, t0);
    add_good(first, t1);
    add_good(first, t2);
    add_good(second, u0);
    EXPECT_OUTPUT(receiver.output(0), first);
    EXPECT_OUTPUT(receiver.output(1), second);
    EXPECT_EQ(receiver.counters().missing_blocks, 0u);
    EXPECT_EQ(receiver.counters().dropped_blocks, 0u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
    EXPECT_EQ(receiver.counters().header_errors, 0u);
}

TEST(missing_block_cuts_tu)
{
    // seq 1 (T1's tail and T2) never arrives: seq 2 finds E = 1, counts one missing
    // block and completes T1 as damaged after its three received words. T3 then
    // differs from T(c) = 2, so tag 2 is reported lost. Candidate 1 is untouched.
    auto t0 = tu(0), t1 = tu(1), t3 = tu(3), u0 = tu(0, 1), u1 = tu(1, 1);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 3)})});
    stream.add({0, 1, true, false, 0, u0});
    stream.add({2, 0, false, false, 0, t3});
    stream.add({1, 1, false, false, 0, u1});
    auto receiver = receive_stream(stream);

    Expected first, second;
    add_good(first, t0);
    add_damaged(first, t1, 3);
    add_lost(first, 2, 1);
    add_good(first, t3);
    add_good(second, u0);
    add_good(second, u1);
    EXPECT_OUTPUT(receiver.output(0), first);
    EXPECT_OUTPUT(receiver.output(1), second);
    EXPECT_EQ(receiver.counters().missing_blocks, 1u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
    EXPECT_EQ(receiver.counters().damaged_tus, 1u);
}

TEST(sequence_gap_reports_tag_range)
{
    // seq 1 to 3 carried T1 to T4 whole; T0 had ended, so nothing is damaged
    // and the report covers tags 1 to 4
    auto t0 = tu(0), t5 = tu(5);
    Stream stream;
    stream.add({0, 0, true, false, 0, t0});
    stream.add({4, 0, false, false, 0, t5});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_lost(expected, 1, 4);
    add_good(expected, t5);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().missing_blocks, 3u);
    EXPECT_EQ(receiver.counters().damaged_tus, 0u);
}

TEST(payload_crc_failure_drops_block)
{
    // seq 1 has a payload bit flipped after its CRC was formed. It is dropped, T1 is
    // completed after its two words, and the stored error bit stays 0, so seq 2
    // with perr 0 agrees. T2 started in the dropped block and is lost.
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2), t3 = tu(3);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 2)})});
    size_t start = stream.add({1, 0, false, false, 3, join({slice(t1, 2, 5), t2})});
    stream.words[start + 4] ^= 1ull << 17;
    stream.add({2, 0, false, false, 0, t3});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 2);
    add_lost(expected, 2, 1);
    add_good(expected, t3);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().dropped_blocks, 1u);
    EXPECT_EQ(receiver.counters().missing_blocks, 0u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(payload_error_flag_drops_block)
{
    // err set with a good CRC: dropped, stored error bit 1, seq 2 carries perr 1
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2), t3 = tu(3);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 2)})});
    Block bad{1, 0, false, false, 3, join({slice(t1, 2, 5), t2})};
    bad.err = true;
    stream.add(bad);
    stream.add({2, 0, false, true, 0, t3});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 2);
    add_lost(expected, 2, 1);
    add_good(expected, t3);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().dropped_blocks, 1u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(flipped_trailer_flag_is_caught)
{
    // the transmitter set err on seq 1 and a bit error cleared it in the trailer.
    // The CRC covers the flag, so the block is dropped and the stored bit becomes
    // unknown. Seq 2 carries perr 1, which is not compared while the bit is unknown.
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2), t3 = tu(3);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 2)})});
    Block bad{1, 0, false, false, 3, join({slice(t1, 2, 5), t2})};
    bad.err = true;
    size_t start = stream.add(bad);
    stream.words[start + bad.payload.size()] &= ~(1ull << 32);
    stream.add({2, 0, false, true, 0, t3});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 2);
    add_lost(expected, 2, 1);
    add_good(expected, t3);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().dropped_blocks, 1u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(error_bit_disagreement_is_protocol_error)
{
    // seq 0 ends with err 0 but seq 1 claims perr 1; nothing is dropped
    auto t0 = tu(0), t1 = tu(1);
    Stream stream;
    stream.add({0, 0, true, false, 0, t0});
    stream.add({1, 0, false, true, 0, t1});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_good(expected, t1);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().protocol_errors, 1u);
    EXPECT_EQ(receiver.counters().dropped_blocks, 0u);
}

TEST(transmitter_restart)
{
    // rst in mid-TU: T1 is completed after three words, T(c) is cleared, so the new
    // tag 0 raises no lost report, and the restart counts no missing block
    auto t0 = tu(0), t1 = tu(1), r0 = tu(0, 2), r1 = tu(1, 2);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 3)})});
    stream.add({0, 0, true, false, 0, r0});
    stream.add({1, 0, false, false, 0, r1});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 3);
    add_good(expected, r0);
    add_good(expected, r1);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().missing_blocks, 0u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(restart_after_error_block_resets_nothing_else)
{
    // err on the last block before a restart leaves a stored bit of 1, but rule 4
    // is skipped for a header with rst, so no protocol error is counted
    auto t0 = tu(0), t1 = tu(1), r0 = tu(0, 2);
    Stream stream;
    stream.add({0, 0, true, false, 0, t0});
    Block bad{1, 0, false, false, 0, t1};
    bad.err = true;
    stream.add(bad);
    stream.add({0, 0, true, false, 0, r0});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_good(expected, r0);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
    EXPECT_EQ(receiver.counters().dropped_blocks, 1u);
}

TEST(sequence_and_tag_wrap)
{
    // seq 65534, 65535, 0 and tags 65534, 65535, 0 follow on; then seq 2 skips seq 1
    // (one missing block, (2 - 1) mod 2^16) which carried tag 1
    auto a = tu(65534), b = tu(65535), c = tu(0), e = tu(2);
    Stream stream;
    stream.add({65534, 0, false, false, 0, a});
    stream.add({65535, 0, false, false, 0, b});
    stream.add({0, 0, false, false, 0, c});
    stream.add({2, 0, false, false, 0, e});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, a);
    add_good(expected, b);
    add_good(expected, c);
    add_lost(expected, 1, 1);
    add_good(expected, e);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().missing_blocks, 1u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(backward_sequence_counts_modulo)
{
    // after seq 5 the receiver expects 6; seq 3 counts (3 - 6) mod 2^16 = 65533 missing
    auto t0 = tu(0), t1 = tu(1);
    Stream stream;
    stream.add({5, 0, false, false, 0, t0});
    stream.add({3, 0, false, false, 0, t1});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_good(expected, t1);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().missing_blocks, 65533u);
}

TEST(no_tu_start_after_resync)
{
    // T1 is 8x8 (17 words). seq 1 is missing, seq 2 holds only T1's middle with
    // first 0x1FF and is discarded whole, seq 3 resumes at first 1 with T2
    auto t0 = tu(0), t1 = tu(1, 0, 3), t2 = tu(2);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 3)})});
    stream.add({2, 0, false, false, 0x1FF, slice(t1, 10, 16)});
    stream.add({3, 0, false, false, 1, join({slice(t1, 16, 17), t2})});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 3);
    add_good(expected, t2);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().missing_blocks, 1u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(first_offset_disagreement_is_protocol_error)
{
    // T1 starts at offset 0 of seq 1 but the header says 3; the words are used as they stand
    auto t0 = tu(0), t1 = tu(1);
    Stream stream;
    stream.add({0, 0, true, false, 0, t0});
    stream.add({1, 0, false, false, 3, t1});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_good(expected, t1);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().protocol_errors, 1u);
}

TEST(header_crc_error_skips_block)
{
    // seq 1's header has a bad CRC: counted, its payload and trailer are skipped as
    // words outside a block, and seq 2 then finds one missing block
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2);
    Stream stream;
    stream.add({0, 0, true, false, 0, t0});
    size_t start = stream.add({1, 0, false, false, 0, t1});
    stream.words[start - 1] ^= 0x01;
    stream.add({2, 0, false, false, 0, t2});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_lost(expected, 1, 1);
    add_good(expected, t2);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().header_errors, 1u);
    EXPECT_EQ(receiver.counters().missing_blocks, 1u);
}

TEST(first_beyond_length_under_resync)
{
    // seq 1 is missing; seq 2 has first 200 in a 2-word block, which under resync
    // counts as 0x1FF, so the block is discarded and seq 3 resumes at first 0
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 3)})});
    stream.add({2, 0, false, false, 200, slice(t1, 3, 5)});
    stream.add({3, 0, false, false, 0, t2});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 3);
    add_good(expected, t2);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().missing_blocks, 1u);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(first_without_tu_start_is_not_an_error)
{
    // seq 1 only continues T1, yet its header says first 2
    auto t0 = tu(0), t1 = tu(1), t2 = tu(2);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 1)})});
    stream.add({1, 0, false, false, 2, slice(t1, 1, 4)});
    stream.add({2, 0, false, false, 1, join({slice(t1, 4, 5), t2})});
    auto receiver = receive_stream(stream);

    Expected expected;
    add_good(expected, t0);
    add_good(expected, t1);
    add_good(expected, t2);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.counters().protocol_errors, 0u);
}

TEST(marker_timeout_damages_open_tu)
{
    // T1 is open when the markers stop: after 29,000 words only its three released
    // words have left, after 31,000 it has been completed as damaged and alignment is gone
    auto t0 = tu(0), t1 = tu(1);
    Stream stream;
    stream.add({0, 0, true, false, 0, join({t0, slice(t1, 0, 3)})});

    rdoq::LinkReceiver receiver(rdoq::Payload::Descriptor, true);
    receiver.push(stream.words);
    receiver.push(std::vector<uint64_t>(29000, kTrain));
    Expected open;
    add_good(open, t0);
    for (size_t index = 0; index < 3; ++index)
        open.push_back(link_word(t1[index], index == 0, false));
    EXPECT_OUTPUT(receiver.output(0), open);

    receiver.push(std::vector<uint64_t>(2000, kTrain));
    Expected expected;
    add_good(expected, t0);
    add_damaged(expected, t1, 3);
    EXPECT_OUTPUT(receiver.output(0), expected);
    EXPECT_EQ(receiver.aligned(), false);
}

namespace {

struct ParsedBlock {
    rdoq::BlockHeader header;
    std::vector<uint64_t> payload;
    uint64_t trailer = 0;
    size_t position = 0;
};

bool is_header(uint64_t word)
{
    int length = int(word >> 20) & 0x1FF;
    return (word >> 48) == 0xB4C3 && rdoq::crc8_header(word) == (word & 0xFF) && length >= 1 && length <= 256;
}

std::vector<ParsedBlock> parse_blocks(const std::vector<uint64_t> &words, size_t from)
{
    std::vector<ParsedBlock> blocks;
    size_t index = from;
    while (index < words.size()) {
        uint64_t word = words[index];
        if (!is_header(word)) {
            ++index;
            continue;
        }
        ParsedBlock block;
        block.position = index;
        block.header.seq = uint16_t(word >> 32);
        block.header.candidate = int(word >> 31) & 1;
        block.header.rst = (word >> 30) & 1;
        block.header.perr = (word >> 29) & 1;
        block.header.length = int(word >> 20) & 0x1FF;
        block.header.first = int(word >> 11) & 0x1FF;
        size_t end = index + 1 + size_t(block.header.length);
        if (end >= words.size())
            break;
        block.payload.assign(words.begin() + index + 1, words.begin() + end);
        block.trailer = words[end];
        blocks.push_back(block);
        index = end + 1;
    }
    return blocks;
}

bool is_marker_at(const std::vector<uint64_t> &words, size_t index)
{
    return index + 4 <= words.size() && words[index] == 0 && words[index + 1] == 0 && words[index + 2] == ~0ull &&
           words[index + 3] == ~0ull;
}

}  // namespace

TEST(transmitter_framing)
{
    // 20 words in blocks of 4: T0 at 0; T1 at 1; T2 at 2; T3 at 3; none in the last
    rdoq::TxConfig config;
    config.policy.kind = rdoq::BlockPolicy::Fixed;
    config.policy.length = 4;
    rdoq::LinkTransmitter transmitter(config);
    std::vector<uint64_t> sent;
    for (uint16_t tag = 0; tag < 4; ++tag) {
        auto words = tu(tag);
        Expected link;
        add_good(link, words);
        transmitter.push(0, link);
        sent.insert(sent.end(), words.begin(), words.end());
    }
    auto words = transmitter.drain();

    bool preamble = words.size() > 8196;
    for (size_t index = 0; preamble && index < 8192; ++index)
        preamble = words[index] == kTrain;
    EXPECT_TRUE(preamble);
    EXPECT_TRUE(is_marker_at(words, 8192));

    auto blocks = parse_blocks(words, 8192);
    EXPECT_EQ(blocks.size(), 5u);
    const int firsts[] = {0, 1, 2, 3, 0x1FF};
    std::vector<uint64_t> payload;
    for (size_t index = 0; index < blocks.size() && index < 5; ++index) {
        const ParsedBlock &block = blocks[index];
        EXPECT_EQ(block.header.seq, index);
        EXPECT_EQ(block.header.candidate, 0);
        EXPECT_EQ(block.header.rst, index == 0);
        EXPECT_EQ(block.header.perr, false);
        EXPECT_EQ(block.header.length, 4);
        EXPECT_EQ(block.header.first, firsts[index]);
        EXPECT_EQ(block.trailer, trailer_word(block.payload, false));
        payload.insert(payload.end(), block.payload.begin(), block.payload.end());
    }
    EXPECT_TRUE(payload == sent);
}

TEST(transmitter_restart_sends_preamble_and_rst)
{
    rdoq::TxConfig config;
    config.policy.kind = rdoq::BlockPolicy::Fixed;
    config.policy.length = 5;
    rdoq::LinkTransmitter transmitter(config);
    Expected link;
    add_good(link, tu(0));
    add_good(link, tu(1));
    transmitter.push(0, link);
    auto before = transmitter.drain();

    transmitter.restart();
    Expected again;
    add_good(again, tu(0, 3));
    transmitter.push(0, again);
    auto after = transmitter.drain();

    // a full preamble and a marker ahead of the first block after the restart
    auto blocks = parse_blocks(after, 0);
    EXPECT_EQ(blocks.size(), 1u);
    if (!blocks.empty()) {
        size_t position = blocks[0].position;
        EXPECT_TRUE(position >= 8196);
        bool trained = position >= 8196 && is_marker_at(after, position - 4);
        for (size_t index = position >= 8196 ? position - 8196 : 0; trained && index < position - 4; ++index)
            trained = after[index] == kTrain;
        EXPECT_TRUE(trained);
        EXPECT_EQ(blocks[0].header.seq, 0);
        EXPECT_EQ(blocks[0].header.rst, true);
        EXPECT_EQ(blocks[0].header.first, 0);
    }
    EXPECT_EQ(parse_blocks(before, 0).size(), 2u);
}

TEST(transmitter_training_bursts)
{
    // bursts of 64 TRAIN words and a marker sit between blocks. Each starts at the
    // first block boundary at which 12,000 words have passed since the word after
    // the last marker, the preamble's included.
    rdoq::TxConfig config;
    config.policy.kind = rdoq::BlockPolicy::Fixed;
    // short blocks put a block boundary within 10 words of any point
    const size_t length = 8;
    config.policy.length = length;
    rdoq::LinkTransmitter transmitter(config);
    Expected link;
    for (uint16_t tag = 0; tag < 120; ++tag)
        add_good(link, tu(tag, 0, 5));
    transmitter.push(0, link);
    auto words = transmitter.drain();

    auto blocks = parse_blocks(words, 8196);
    EXPECT_EQ(blocks.size(), size_t((120 * 257 + length - 1) / length));

    std::vector<size_t> markers;
    size_t block = 0;
    for (size_t index = 8196; index + 4 <= words.size(); ++index) {
        while (block < blocks.size() && blocks[block].position + blocks[block].payload.size() + 1 < index)
            ++block;
        bool inside = block < blocks.size() && index >= blocks[block].position &&
                      index <= blocks[block].position + blocks[block].payload.size() + 1;
        if (!inside && is_marker_at(words, index)) {
            markers.push_back(index);
            bool burst = index >= 64;
            for (size_t back = index - 64; burst && back < index; ++back)
                burst = words[back] == kTrain;
            EXPECT_TRUE(burst);
            index += 3;
        }
    }
    EXPECT_TRUE(markers.size() >= 2);
    size_t counted_from = 8196;
    for (size_t marker : markers) {
        size_t start = marker - 64;
        EXPECT_TRUE(start >= counted_from + 12000);
        EXPECT_TRUE(start <= counted_from + 12000 + length + 2);
        counted_from = marker + 4;
    }
}

TEST(transmitted_drop_round_trip)
{
    // seven 4x4 TUs in blocks of 7: block 1 (T1 words 2..4 and T2 words 0..3) is dropped,
    // block 2 starts at first 1 with T3, so T1 keeps two words and tag 2 is lost
    rdoq::TxConfig config;
    config.policy.kind = rdoq::BlockPolicy::Fixed;
    config.policy.length = 7;
    rdoq::Fault drop;
    drop.kind = rdoq::FaultKind::DropBlock;
    drop.candidate = 0;
    drop.block = 1;
    config.faults.push_back(drop);

    Expected link;
    for (uint16_t tag = 0; tag < 7; ++tag)
        add_good(link, tu(tag));
    auto stream = rdoq::transmit(link, {}, config);
    auto received = rdoq::receive(stream);

    Expected expected;
    add_good(expected, tu(0));
    add_damaged(expected, tu(1), 2);
    add_lost(expected, 2, 1);
    for (uint16_t tag = 3; tag < 7; ++tag)
        add_good(expected, tu(tag));
    EXPECT_OUTPUT(received.candidate[0], expected);
    EXPECT_EQ(received.counters.missing_blocks, 1u);
}
