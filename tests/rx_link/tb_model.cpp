#include "rdoq/link.h"
#include "rdoq/model.h"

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

struct Expected {
    std::vector<rdoq::LinkWord> words;
    size_t next = 0;
};

// per-candidate checker for streams whose drops depend on timing
struct TuChecker {
    std::map<int, std::vector<uint64_t>> tus;
    bool started = false;
    uint16_t next_tag = 0;
    std::vector<rdoq::LinkWord> open;
    uint64_t good = 0;
    uint64_t damaged = 0;
    uint64_t lost = 0;
};

std::unique_ptr<rdoq::LinkTransmitter> transmitter;
std::vector<std::unique_ptr<rdoq::LinkReceiver>> references;
bool reference_live = false;
std::deque<uint64_t> history;
bool history_has_marker = false;
Expected expected[2];
TuChecker checker[2];
bool exact = true;
int failures = 0;
uint64_t received[2] = {0, 0};
rdoq::RxCounters total;

void fail(const char *what, int candidate, uint64_t index) {
    if (failures < 20)
        std::printf("FAIL %s: candidate %d word %llu\n", what, candidate,
                    (unsigned long long)index);
    failures++;
}

void collect(rdoq::LinkReceiver &receiver) {
    for (int candidate = 0; candidate < 2; candidate++) {
        std::vector<rdoq::LinkWord> words = receiver.take(candidate);
        expected[candidate].words.insert(expected[candidate].words.end(), words.begin(), words.end());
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
}

void check_tu(int candidate, const rdoq::LinkWord &word) {
    TuChecker &state = checker[candidate];
    if (word.lost) {
        uint16_t first = uint16_t(word.data >> 48);
        if (state.started && first != state.next_tag)
            fail("lost report does not start at the expected tag", candidate, received[candidate]);
        state.next_tag = uint16_t(first + (word.data & 0xFFFF));
        state.started = true;
        state.lost += word.data & 0xFFFF;
        return;
    }
    state.open.push_back(word);
    if (!word.eot)
        return;
    std::vector<rdoq::LinkWord> tu;
    tu.swap(state.open);
    uint16_t tag = uint16_t(tu.front().data >> 48);
    if (!tu.front().sot)
        fail("TU without sot", candidate, received[candidate]);
    if (state.started && tag != state.next_tag)
        fail("TU tag out of order", candidate, received[candidate]);
    state.started = true;
    state.next_tag = uint16_t(tag + 1);
    auto found = state.tus.find(tag);
    if (found == state.tus.end()) {
        fail("TU tag never sent", candidate, received[candidate]);
        return;
    }
    const std::vector<uint64_t> &sent = found->second;
    if (tu.size() != sent.size() || tu.front().data != sent.front()) {
        fail("TU length or descriptor differs", candidate, received[candidate]);
        return;
    }
    bool dmg = tu.back().dmg;
    for (size_t index = 1; index < tu.size(); index++) {
        bool match = tu[index].data == sent[index];
        if (!match && !(dmg && tu[index].data == 0))
            fail(dmg ? "damaged TU word neither sent nor zero" : "TU word differs", candidate,
                 received[candidate]);
        if (tu[index].dmg && index + 1 != tu.size())
            fail("dmg before eot", candidate, received[candidate]);
    }
    if (dmg)
        state.damaged++;
    else
        state.good++;
}

}  // namespace

extern "C" {

// stimulus: random TUs for both candidates, a block policy and faults
void tb_setup(int seed, int tus, int idle_words, int min_length, const char *faults, int exact_mode) {
    rdoq::TxConfig config;
    config.policy.kind = rdoq::BlockPolicy::Random;
    config.policy.min_length = min_length;
    config.policy.length = 256;
    config.policy.seed = uint32_t(seed);
    config.policy.idle_words = idle_words;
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
    exact = exact_mode != 0;

    std::mt19937 random(uint32_t(seed) * 7919u + 1);
    for (int candidate = 0; candidate < 2; candidate++) {
        for (int index = 0; index < tus; index++) {
            rdoq::TuDesc desc;
            int pick = int(random() % 20);
            desc.log2_size = pick < 10 ? 2 : pick < 16 ? 3 : pick < 19 ? 4 : 5;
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
            checker[candidate].tus[index & 0xFFFF] = words;
            transmitter->push(candidate, rdoq::tu_words(words));
        }
    }
}

// next link word, recorded for the reference
unsigned long long tb_tx_next() {
    uint64_t word = transmitter->next();
    if (reference_live) {
        references.back()->push(word);
        collect(*references.back());
        return word;
    }
    // keep the words from the latest marker on
    history.push_back(word);
    size_t size = history.size();
    if (size >= 4 && history[size - 4] == rdoq::kMarkWord0 && history[size - 3] == rdoq::kMarkWord0 &&
        history[size - 2] == rdoq::kMarkWord1 && word == rdoq::kMarkWord1) {
        history.erase(history.begin(), history.end() - 4);
        history_has_marker = true;
    } else if (!history_has_marker && size > 16)
        history.pop_front();
    return word;
}

void tb_tx_restart() { transmitter->restart(); }

// the receiver aligned: a fresh reference starts at the latest marker
void tb_reference_start() {
    if (!exact)
        return;
    if (!history_has_marker) {
        fail("receiver aligned but no marker was sent", 0, 0);
        return;
    }
    references.push_back(std::make_unique<rdoq::LinkReceiver>());
    for (uint64_t word : history)
        references.back()->push(word);
    collect(*references.back());
    history.clear();
    history_has_marker = false;
    reference_live = true;
}

// the receiver went into reset or lost its clock: what it had not sent is gone
void tb_reference_stop() {
    if (reference_live)
        add_counters(references.back()->counters());
    reference_live = false;
    for (int candidate = 0; candidate < 2; candidate++) {
        expected[candidate].words.resize(expected[candidate].next);
        checker[candidate].open.clear();
        checker[candidate].started = false;
    }
}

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
    if (!exact)
        check_tu(candidate, word);
    if (exact) {
        Expected &stream = expected[candidate];
        if (stream.next >= stream.words.size())
            fail("word not expected", candidate, received[candidate]);
        else if (stream.words[stream.next] != word) {
            const rdoq::LinkWord &want = stream.words[stream.next];
            if (failures < 20)
                std::printf("     got %016llx/%x want %016llx/%x\n", (unsigned long long)data, flags,
                            (unsigned long long)want.data, want.flags());
            fail("word differs from the reference", candidate, received[candidate]);
            stream.next++;
        } else
            stream.next++;
    }
    received[candidate]++;
}

// end of run: every expected word arrived, and counter totals
int tb_finish(int check_counts) {
    if (std::getenv("TB_DUMP"))
        for (int candidate = 0; candidate < 2; candidate++) {
            std::FILE *file = std::fopen(candidate ? "want1.txt" : "want0.txt", "w");
            for (const rdoq::LinkWord &word : expected[candidate].words)
                std::fprintf(file, "%016llx %x\n", (unsigned long long)word.data, word.flags());
            std::fclose(file);
        }
    if (reference_live)
        add_counters(references.back()->counters());
    reference_live = false;
    for (int candidate = 0; candidate < 2; candidate++) {
        if (exact && expected[candidate].next != expected[candidate].words.size()) {
            std::printf("     candidate %d: %zu of %zu expected words arrived\n", candidate,
                        expected[candidate].next, expected[candidate].words.size());
            fail("missing output", candidate, expected[candidate].next);
        }
        std::printf("     candidate %d: %llu words, %llu good TUs, %llu damaged, %llu lost\n",
                    candidate, (unsigned long long)received[candidate],
                    (unsigned long long)checker[candidate].good,
                    (unsigned long long)checker[candidate].damaged,
                    (unsigned long long)checker[candidate].lost);
    }
    (void)check_counts;
    return failures;
}

// reference counter totals, in the order of the per-candidate register bank
unsigned long long tb_reference_count(int index) {
    if (reference_live) {
        add_counters(references.back()->counters());
        reference_live = false;
    }
    switch (index) {
    case 0: return total.released_blocks;
    case 1: return total.header_errors;
    case 2: return total.crc_errors;
    case 3: return total.error_blocks;
    case 4: return total.missing_blocks;
    case 5: return total.damaged_tus;
    case 6: return total.lost_tus;
    case 7: return total.protocol_errors;
    default: return 0;
    }
}

int tb_failures() { return failures; }

int tb_tx_busy() { return transmitter->busy() ? 1 : 0; }

void tb_fail(const char *what) { fail(what, 0, 0); }

}  // extern "C"
