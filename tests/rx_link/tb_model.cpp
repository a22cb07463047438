#include "rdoq/link.h"
#include "rdoq/model.h"

#include <algorithm>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

// The reference receiver takes the words that the receiver's own framing sees, a block
// and a few words late, so that it can follow the receiver's alignment losses and its
// block admissions exactly, including a block refused at the word that would overrun
// its store. The wire check makes sure those words are the words sent.
constexpr size_t kReferenceLag = 272;

enum class Event { Word, Lose, Align };

struct Item {
    Event event = Event::Word;
    uint64_t data = 0;
};

std::unique_ptr<rdoq::LinkTransmitter> transmitter;
std::unique_ptr<rdoq::LinkReceiver> reference;
std::deque<Item> lag;
std::deque<bool> decisions;
bool stopping = false;
// words that left the lag, which the receiver's check has taken as well
uint64_t words_done = 0;

std::deque<uint64_t> sent;
std::deque<uint64_t> injected;
uint64_t sent_base = 0;
int64_t wire_next = -1;
int wire_offset = 0;

// Headers rewritten to a length outside 1 to 256 with a good CRC. The receiver skips
// them, so the words of their blocks pass outside a block, and the TUs that start in
// those blocks must come out as lost.
int bad_length[2] = {-1, -1};
int tx_frame_left = 0;
int bad_candidate = -1;
int bad_first = rdoq::kNoFirst;
std::vector<uint64_t> bad_payload;
std::vector<uint16_t> bad_tags[2];
std::vector<std::pair<uint16_t, int>> lost_reports[2];

// Blocks whose header went out while the receiver was held in reset or training, before
// the marker on which it aligned again, with the tags of the TUs that start in them.
struct UnseenBlock {
    uint64_t header_at = 0;
    int candidate = 0;
    std::vector<uint16_t> tags;
};
bool unseen_open = false;
uint64_t unseen_end = UINT64_MAX;
bool unseen_capture = false;
UnseenBlock unseen_block;
int unseen_first = rdoq::kNoFirst;
std::vector<uint64_t> unseen_payload;
std::vector<UnseenBlock> unseen;

// One-word block rounds: sequence numbers and tags run on from round to round, and the
// reference admits every block, because a store of 512 words always has room for them.
bool every_block_fits = false;
bool one_word_started[2] = {false, false};
uint16_t one_word_seq[2] = {0, 0};
uint16_t one_word_tag[2] = {0, 0};
std::vector<rdoq::LinkWord> one_word_sent[2];

std::deque<rdoq::LinkWord> pending[2];
std::vector<rdoq::LinkWord> expected[2];
size_t next_expected[2] = {0, 0};
uint64_t received[2] = {0, 0};
int failures = 0;
rdoq::RxCounters total;

void fail(const char *what, int candidate, uint64_t index) {
    if (failures < 20)
        std::printf("FAIL %s: candidate %d word %llu\n", what, candidate,
                    (unsigned long long)index);
    failures++;
}

void collect() {
    for (int candidate = 0; candidate < 2; candidate++) {
        std::vector<rdoq::LinkWord> words = reference->take(candidate);
        expected[candidate].insert(expected[candidate].end(), words.begin(), words.end());
    }
}

void add_counters(const rdoq::RxCounters &counters) {
    total.header_errors += counters.header_errors;
    total.missing_blocks += counters.missing_blocks;
    total.crc_errors += counters.crc_errors;
    total.error_blocks += counters.error_blocks;
    total.protocol_errors += counters.protocol_errors;
    total.released_blocks += counters.released_blocks;
    total.damaged_tus += counters.damaged_tus;
    total.lost_tus += counters.lost_tus;
    total.overflows += counters.overflows;
    total.realigns += counters.realigns;
}

void apply(const Item &item) {
    switch (item.event) {
    case Event::Word: reference->push(item.data); break;
    case Event::Lose: reference->lose_alignment(); break;
    case Event::Align: reference->align(); break;
    }
    collect();
}

void advance(size_t keep) {
    while (lag.size() > keep) {
        Item item = lag.front();
        lag.pop_front();
        words_done += item.event == Event::Word;
        if (reference)
            apply(item);
    }
}

bool admit(const rdoq::BlockHeader &) {
    if (decisions.empty()) {
        if (!stopping)
            fail("reference header without a receiver decision", 0, 0);
        return true;
    }
    bool admitted = decisions.front();
    decisions.pop_front();
    return admitted;
}

void trim_sent() {
    size_t keep = wire_next >= 0 ? size_t(int64_t(sent_base + sent.size()) - wire_next) + 64 : 256;
    while (sent.size() > keep) {
        sent.pop_front();
        sent_base++;
    }
}

// tags of the TUs that start in a block, from its first offset on
std::vector<uint16_t> block_tags(const std::vector<uint64_t> &payload, int first) {
    std::vector<uint16_t> tags;
    size_t position = size_t(first);
    while (position < payload.size()) {
        rdoq::TuDesc desc = rdoq::decode_descriptor(payload[position]);
        tags.push_back(uint16_t(payload[position] >> 48));
        position += 1 + (size_t(1) << (2 * desc.log2_size - 2));
    }
    return tags;
}

void skipped_block_tags() {
    std::vector<uint16_t> &tags = bad_tags[bad_candidate];
    std::vector<uint16_t> found = block_tags(bad_payload, bad_first);
    tags.insert(tags.end(), found.begin(), found.end());
    if (tags.empty())
        fail("test input: the skipped block starts no TU", bad_candidate, 0);
    for (uint64_t word : bad_payload)
        if (word >> 48 == rdoq::kHeaderSync)
            fail("test input: a word of the skipped block carries the sync", bad_candidate, 0);
}

void rewrite_header(uint64_t &word) {
    // payload words, then the trailer
    if (tx_frame_left > 0) {
        if (bad_candidate >= 0 && tx_frame_left > 1)
            bad_payload.push_back(word);
        if (unseen_capture && tx_frame_left > 1)
            unseen_payload.push_back(word);
        if (--tx_frame_left == 1 && bad_candidate >= 0) {
            skipped_block_tags();
            bad_candidate = -1;
        }
        if (tx_frame_left == 1 && unseen_capture) {
            unseen_capture = false;
            unseen_block.tags = block_tags(unseen_payload, unseen_first);
            if (unseen_block.header_at < unseen_end)
                unseen.push_back(unseen_block);
        }
        return;
    }
    if (word >> 48 != rdoq::kHeaderSync || rdoq::crc8_header(word) != uint8_t(word))
        return;
    rdoq::BlockHeader header = rdoq::decode_header(word);
    if (header.length < 1 || header.length > rdoq::kMaxPayload)
        return;
    tx_frame_left = header.length + 1;
    if (unseen_open) {
        unseen_capture = true;
        unseen_block.header_at = sent_base + sent.size();
        unseen_block.candidate = header.candidate;
        unseen_first = header.first;
        unseen_payload.clear();
    }
    if (bad_length[header.candidate] < 0)
        return;
    bad_candidate = header.candidate;
    bad_first = header.first;
    bad_payload.clear();
    header.length = bad_length[header.candidate];
    bad_length[header.candidate] = -1;
    word = rdoq::encode_header(header);
}

}  // namespace

extern "C" {

// TUs for both candidates, kept back until tb_feed hands them to the transmitter
void tb_setup(int seed, int tus, int small, const char *policy, const char *faults) {
    rdoq::TxConfig config;
    config.policy = rdoq::parse_policy(policy);
    std::string list(faults);
    size_t start = 0;
    while (start < list.size()) {
        size_t end = list.find(',', start);
        if (end == std::string::npos)
            end = list.size();
        if (end > start)
            config.faults.push_back(rdoq::parse_fault(list.substr(start, end - start)));
        start = end + 1;
    }
    transmitter = std::make_unique<rdoq::LinkTransmitter>(config);

    std::mt19937 random(uint32_t(seed) * 7919u + 1);
    for (int candidate = 0; candidate < 2; candidate++) {
        for (int index = 0; index < tus; index++) {
            rdoq::TuDesc desc;
            int pick = int(random() % 20);
            desc.log2_size = small ? 2 : pick < 10 ? 2 : pick < 16 ? 3 : pick < 19 ? 4 : 5;
            desc.component = int(random() & 1);
            desc.scan = int(random() % 3);
            desc.qp = int(random() % 52);
            desc.sign_hiding = (random() & 1) != 0;
            desc.tag = uint16_t(index);
            std::vector<uint64_t> words;
            words.push_back(rdoq::encode_descriptor(desc));
            int count = 1 << (2 * desc.log2_size - 2);
            for (int word = 0; word < count; word++) {
                uint64_t value = uint64_t(random()) << 32 | random();
                if (random() % 4 == 0)
                    value = 0;
                words.push_back(value);
            }
            for (const rdoq::LinkWord &word : rdoq::tu_words(words))
                pending[candidate].push_back(word);
        }
    }
}

// hand the next words of a candidate to the transmitter, every one for a negative count
void tb_feed(int candidate, int count) {
    while (!pending[candidate].empty() && count != 0) {
        transmitter->push(candidate, pending[candidate].front());
        pending[candidate].pop_front();
        count--;
    }
}

// as tb_feed, and one word more when the last one closed a TU, so a TU is left open
void tb_feed_open(int candidate, int count) {
    bool closed = false;
    while (!pending[candidate].empty() && count != 0) {
        closed = pending[candidate].front().eot;
        transmitter->push(candidate, pending[candidate].front());
        pending[candidate].pop_front();
        count--;
    }
    if (closed)
        tb_feed(candidate, 1);
}

int tb_pending(int candidate) { return int(pending[candidate].size()); }

unsigned long long tb_tx_next() {
    uint64_t word;
    if (injected.empty())
        word = transmitter->next();
    else {
        word = injected.front();
        injected.pop_front();
    }
    rewrite_header(word);
    sent.push_back(word);
    trim_sent();
    return word;
}

void tb_tx_restart() { transmitter->restart(); }

void tb_tx_skip(int candidate, int count) { transmitter->skip_sequence(candidate, count); }

int tb_tx_busy() { return transmitter->busy() || !injected.empty() ? 1 : 0; }

// Header words of a candidate with their CRC broken, sent one after another. Each one
// counts as a header error. The transmitter must be idle, so that they fall between blocks.
void tb_tx_inject_header_errors(int candidate, int count) {
    if (transmitter->busy())
        fail("header errors injected inside a block", candidate, 0);
    for (int index = 0; index < count; index++) {
        rdoq::BlockHeader header;
        header.seq = uint16_t(index);
        header.candidate = candidate & 1;
        injected.push_back(rdoq::encode_header(header) ^ 1);
    }
}

// Header words with a good CRC and a length out of range, 0 for candidate 0 and 257 to 511
// for candidate 1, which the receiver skips without a count. The transmitter must be idle.
void tb_tx_inject_bad_lengths(int candidate, int count) {
    if (transmitter->busy())
        fail("headers injected inside a block", candidate, 0);
    for (int index = 0; index < count; index++) {
        rdoq::BlockHeader header;
        header.seq = uint16_t(index);
        header.candidate = candidate & 1;
        header.length = candidate ? 257 + index * 37 % 255 : 0;
        injected.push_back(rdoq::encode_header(header));
    }
}

// 32x32 TUs of candidate 0 alone, each in a block of 200 to 249 words, 4 to 8 blocks of 1
// to 3 words straight behind it and a block with the rest. Nothing else may be sent on
// candidate 0, because these blocks are numbered from 0 with rst set in the first.
void tb_tx_inject_short_blocks(int seed, int tus) {
    if (transmitter->busy())
        fail("blocks injected beside other traffic", 0, 0);
    std::mt19937 random(uint32_t(seed) * 104729u + 7);
    uint16_t seq = 0;
    for (int tu = 0; tu < tus; tu++) {
        rdoq::TuDesc desc;
        desc.tag = uint16_t(tu);
        desc.log2_size = 5;
        desc.qp = int(random() % 52);
        std::vector<uint64_t> words;
        words.push_back(rdoq::encode_descriptor(desc));
        for (int word = 0; word < 256; word++)
            words.push_back(uint64_t(random()) << 32 | random());

        // the first block leaves at least one word for the last
        std::vector<int> lengths(1, 0);
        int shorts = 4 + int(random() % 5);
        int used = 0;
        for (int block = 0; block < shorts; block++) {
            lengths.push_back(1 + int(random() % 3));
            used += lengths.back();
        }
        lengths[0] = std::min(200 + int(random() % 50), int(words.size()) - used - 1);
        used += lengths[0];
        lengths.push_back(int(words.size()) - used);

        size_t next = 0;
        for (size_t block = 0; block < lengths.size(); block++) {
            std::vector<uint64_t> payload(words.begin() + long(next), words.begin() + long(next) + lengths[block]);
            next += size_t(lengths[block]);
            rdoq::BlockHeader header;
            header.seq = seq;
            header.candidate = 0;
            header.rst = seq == 0;
            header.length = lengths[block];
            header.first = block == 0 ? 0 : rdoq::kNoFirst;
            injected.push_back(rdoq::encode_header(header));
            injected.insert(injected.end(), payload.begin(), payload.end());
            injected.push_back(rdoq::encode_trailer(payload, false));
            seq++;
        }
    }
}

// the reference takes no admission from the receiver
void tb_reference_admits_all() { every_block_fits = true; }

// A 32x32 TU of one candidate in a block of 200 words, count blocks of one word straight
// behind it and a block with the rest. The other candidate must stay idle.
void tb_tx_inject_one_word_blocks(int seed, int candidate, int count) {
    candidate &= 1;
    if (transmitter->busy() || !injected.empty())
        fail("blocks injected beside other traffic", candidate, 0);
    if (count < 1 || count > 56)
        fail("test input: one-word blocks leave no word for the last block", candidate, 0);
    std::mt19937 random(uint32_t(seed) * 7561u + uint32_t(one_word_tag[candidate]) * 2u + uint32_t(candidate));

    rdoq::TuDesc desc;
    desc.tag = one_word_tag[candidate]++;
    desc.log2_size = 5;
    desc.component = int(random() & 1);
    desc.scan = int(random() % 3);
    desc.qp = int(random() % 52);
    desc.sign_hiding = (random() & 1) != 0;
    std::vector<uint64_t> words;
    words.push_back(rdoq::encode_descriptor(desc));
    for (int word = 0; word < 256; word++)
        words.push_back(uint64_t(random()) << 32 | random());
    std::vector<rdoq::LinkWord> tu = rdoq::tu_words(words);
    one_word_sent[candidate].insert(one_word_sent[candidate].end(), tu.begin(), tu.end());

    std::vector<int> lengths(1, 200);
    lengths.insert(lengths.end(), size_t(count), 1);
    lengths.push_back(int(words.size()) - 200 - count);

    size_t next = 0;
    for (size_t block = 0; block < lengths.size(); block++) {
        std::vector<uint64_t> payload(words.begin() + long(next), words.begin() + long(next) + lengths[block]);
        next += size_t(lengths[block]);
        rdoq::BlockHeader header;
        header.seq = one_word_seq[candidate]++;
        header.candidate = candidate;
        header.rst = !one_word_started[candidate];
        header.length = lengths[block];
        header.first = block == 0 ? 0 : rdoq::kNoFirst;
        one_word_started[candidate] = true;
        injected.push_back(rdoq::encode_header(header));
        injected.insert(injected.end(), payload.begin(), payload.end());
        injected.push_back(rdoq::encode_trailer(payload, false));
    }
}

// every TU of the rounds must leave exact and whole, with no lost report
void tb_one_word_check() {
    for (int candidate = 0; candidate < 2; candidate++) {
        uint64_t damaged = 0;
        for (const rdoq::LinkWord &word : expected[candidate])
            damaged += word.dmg;
        std::printf("     candidate %d: %zu TUs sent, %zu lost reports received\n", candidate,
                    one_word_sent[candidate].size() / 257, lost_reports[candidate].size());
        if (expected[candidate] != one_word_sent[candidate] || damaged != 0)
            fail("reference output differs from the TUs sent", candidate, 0);
        if (!lost_reports[candidate].empty())
            fail("lost report", candidate, 0);
    }
}

// the receiver's aligned word stream, one call per valid word
// the first aligned word comes earlier by the latest lane's arrival in the marker window
void tb_aligned(int latest) {
    if (!reference) {
        reference = std::make_unique<rdoq::LinkReceiver>(rdoq::Payload::Descriptor, true);
        if (!every_block_fits)
            reference->set_admission(admit);
    } else
        lag.push_back({Event::Align, 0});

    // the receiver aligns on the latest marker sent
    int64_t marker = -1;
    for (size_t index = sent.size(); index >= 4 && marker < 0; index--)
        if (sent[index - 4] == rdoq::kMarkWord0 && sent[index - 3] == rdoq::kMarkWord0 &&
            sent[index - 2] == rdoq::kMarkWord1 && sent[index - 1] == rdoq::kMarkWord1)
            marker = int64_t(sent_base + index);
    if (marker < 0)
        fail("receiver aligned but no marker was sent", 0, 0);
    wire_next = marker < 0 ? -1 : marker + wire_offset - latest;
    if (unseen_open && marker >= 0) {
        unseen_open = false;
        unseen_end = uint64_t(marker);
        while (!unseen.empty() && unseen.back().header_at >= unseen_end)
            unseen.pop_back();
    }
}

void tb_word(unsigned long long data) {
    if (wire_next >= 0) {
        if (wire_next < int64_t(sent_base) || wire_next >= int64_t(sent_base + sent.size()))
            fail("aligned word outside the words sent", 0, 0);
        else if (sent[size_t(wire_next - int64_t(sent_base))] != data) {
            if (failures < 20)
                std::printf("     aligned word %016llx, sent %016llx\n", data,
                            (unsigned long long)sent[size_t(wire_next - int64_t(sent_base))]);
            fail("aligned word differs from the word sent", 0, uint64_t(wire_next));
        }
        wire_next++;
    }
    lag.push_back({Event::Word, data});
    advance(kReferenceLag);
}

void tb_lost() {
    wire_next = -1;
    if (reference)
        lag.push_back({Event::Lose, 0});
}

void tb_decision(int admitted) { decisions.push_back(admitted != 0); }

// the open block was refused at the word that would overrun its store
void tb_withdraw() {
    if (decisions.empty())
        fail("block refused after the reference used its decision", 0, 0);
    else
        decisions.back() = false;
}

// the reference takes the words that the receiver's check took before its reset and
// drops the rest, which never reached a block outcome
void reference_until(long long checked) {
    stopping = true;
    while (!lag.empty() && !(lag.front().event == Event::Word && words_done >= uint64_t(checked)))
        advance(lag.size() - 1);
    lag.clear();
    stopping = false;
}

// A reset of the framing side or a clock loss: the stored blocks still leave, then every
// open TU is completed as damaged. The candidate tables are kept, as at a loss of alignment.
void tb_reference_restart(long long checked) {
    reference_until(checked);
    if (reference) {
        reference->reset();
        collect();
    }
    decisions.clear();
    wire_next = -1;
}

// a core reset: what the receiver had not sent is gone
void tb_reference_stop(long long checked) {
    reference_until(checked);
    if (reference)
        add_counters(reference->counters());
    reference.reset();
    decisions.clear();
    wire_next = -1;
    for (int candidate = 0; candidate < 2; candidate++)
        expected[candidate].resize(next_expected[candidate]);
}

void tb_reference_clear() { total = rdoq::RxCounters(); }

std::FILE *dump[2] = {nullptr, nullptr};

void tb_output(int candidate, unsigned long long data, int flags) {
    rdoq::LinkWord word = rdoq::LinkWord::from(data, uint8_t(flags & 0xF));
    if (std::getenv("TB_DUMP")) {
        if (!dump[candidate])
            dump[candidate] = std::fopen(candidate ? "got1.txt" : "got0.txt", "w");
        std::fprintf(dump[candidate], "%016llx %x\n", data, flags);
    }
    if ((flags & 0xF0) != 0)
        fail("bits 71:68 set", candidate, received[candidate]);
    if (word.lost)
        lost_reports[candidate].push_back({uint16_t(data >> 48), int(data & 0xFFFF)});
    std::vector<rdoq::LinkWord> &stream = expected[candidate];
    size_t &next = next_expected[candidate];
    while (next >= stream.size() && !lag.empty())
        advance(lag.size() - 1);
    if (next >= stream.size())
        fail("word not expected", candidate, received[candidate]);
    else {
        if (stream[next] != word) {
            if (failures < 20)
                std::printf("     got %016llx/%x want %016llx/%x\n", data, flags,
                            (unsigned long long)stream[next].data, stream[next].flags());
            fail("word differs from the reference", candidate, received[candidate]);
        }
        next++;
    }
    received[candidate]++;
}

// end of run: every expected word arrived
int tb_finish() {
    advance(0);
    if (std::getenv("TB_DUMP"))
        for (int candidate = 0; candidate < 2; candidate++) {
            std::FILE *file = std::fopen(candidate ? "want1.txt" : "want0.txt", "w");
            for (const rdoq::LinkWord &word : expected[candidate])
                std::fprintf(file, "%016llx %x\n", (unsigned long long)word.data, word.flags());
            std::fclose(file);
        }
    for (int candidate = 0; candidate < 2; candidate++) {
        if (next_expected[candidate] != expected[candidate].size()) {
            std::printf("     candidate %d: %zu of %zu expected words arrived\n", candidate,
                        next_expected[candidate], expected[candidate].size());
            fail("missing output", candidate, next_expected[candidate]);
        }
        uint64_t tus = 0, damaged = 0, lost = 0;
        for (const rdoq::LinkWord &word : expected[candidate]) {
            tus += word.eot && !word.lost;
            damaged += word.dmg;
            lost += word.lost ? word.data & 0xFFFF : 0;
        }
        std::printf("     candidate %d: %llu words, %llu TUs, %llu damaged, %llu lost\n", candidate,
                    (unsigned long long)received[candidate], (unsigned long long)tus,
                    (unsigned long long)damaged, (unsigned long long)lost);
    }
    return failures;
}

// reference counter totals, in the order of the per-candidate register bank, then realignments
unsigned long long tb_reference_count(int index) {
    advance(0);
    rdoq::RxCounters sum = total;
    if (reference) {
        const rdoq::RxCounters &live = reference->counters();
        sum.released_blocks += live.released_blocks;
        sum.header_errors += live.header_errors;
        sum.crc_errors += live.crc_errors;
        sum.error_blocks += live.error_blocks;
        sum.missing_blocks += live.missing_blocks;
        sum.damaged_tus += live.damaged_tus;
        sum.lost_tus += live.lost_tus;
        sum.protocol_errors += live.protocol_errors;
        sum.overflows += live.overflows;
        sum.realigns += live.realigns;
    }
    switch (index) {
    case 0: return sum.released_blocks;
    case 1: return sum.header_errors;
    case 2: return sum.crc_errors;
    case 3: return sum.error_blocks;
    case 4: return sum.missing_blocks;
    case 5: return sum.damaged_tus;
    case 6: return sum.lost_tus;
    case 7: return sum.protocol_errors;
    case 8: return sum.overflows;
    case 10: return sum.realigns;
    default: return 0;
    }
}

// the next header of a candidate goes out with this length and its CRC formed again
void tb_tx_bad_length(int candidate, int length) { bad_length[candidate & 1] = length & 0x1FF; }

int tb_tx_bad_length_waiting() {
    return bad_length[0] >= 0 || bad_length[1] >= 0 || bad_candidate >= 0 ? 1 : 0;
}

int tb_bad_length_tags(int candidate) { return int(bad_tags[candidate & 1].size()); }

// the lost reports of a candidate name exactly the TUs that started in its skipped block
void tb_bad_length_check() {
    for (int candidate = 0; candidate < 2; candidate++) {
        std::vector<uint16_t> reported;
        for (const auto &report : lost_reports[candidate])
            for (int index = 0; index < report.second; index++)
                reported.push_back(uint16_t(report.first + index));
        std::printf("     candidate %d: %zu TUs in the skipped block, %zu reported lost\n", candidate,
                    bad_tags[candidate].size(), reported.size());
        if (reported != bad_tags[candidate])
            fail("lost reports differ from the TUs of the skipped block", candidate, 0);
    }
}

// blocks sent from here until the receiver aligns again can never reach it
void tb_unseen_open() {
    unseen_open = true;
    unseen_end = UINT64_MAX;
    unseen.clear();
}

// One lost report of each candidate must name every TU that started in those blocks, and
// candidate 0 must have sent some.
void tb_unseen_check() {
    if (unseen_open)
        fail("the receiver did not align again", 0, 0);
    for (int candidate = 0; candidate < 2; candidate++) {
        std::vector<uint16_t> tags;
        size_t blocks = 0;
        for (const UnseenBlock &block : unseen)
            if (block.candidate == candidate) {
                blocks++;
                tags.insert(tags.end(), block.tags.begin(), block.tags.end());
            }
        if (tags.empty()) {
            std::printf("     candidate %d: %zu blocks sent while the link retrained, no TU started\n", candidate,
                        blocks);
            if (candidate == 0)
                fail("no TU of candidate 0 sent while the link retrained", candidate, 0);
            continue;
        }
        uint16_t low = *std::min_element(tags.begin(), tags.end());
        uint16_t high = *std::max_element(tags.begin(), tags.end());
        bool named = false;
        for (const auto &report : lost_reports[candidate])
            if (report.first <= low && int(report.first) + report.second > int(high)) {
                named = true;
                std::printf("     candidate %d: %zu blocks with tags %u to %u sent while the link retrained, "
                            "lost report for %u to %u\n", candidate, blocks, unsigned(low), unsigned(high),
                            unsigned(report.first), unsigned(report.first + report.second - 1));
            }
        if (!named) {
            std::printf("     candidate %d: %zu blocks with tags %u to %u sent while the link retrained, "
                        "%zu lost reports, none names them all\n", candidate, blocks, unsigned(low),
                        unsigned(high), lost_reports[candidate].size());
            fail("TUs sent while the link retrained not reported lost", candidate, 0);
        }
    }
}

void tb_set_wire_offset(int offset) { wire_offset = offset; }

int tb_failures() { return failures; }

void tb_fail(const char *what) { fail(what, 0, 0); }

}  // extern "C"
