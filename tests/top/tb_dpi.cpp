#include "rdoq/link.h"
#include "rdoq/model.h"
#include "rdoq/stimulus.h"
#include "verilated.h"

#include <algorithm>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <set>
#include <tuple>
#include <string>
#include <vector>

using namespace rdoq;

namespace {

enum Command {
    Done = 0,
    WaitNs = 1,
    UpstreamStopNs = 2,
    UpstreamRestart = 3,
    UpstreamSlipBits = 4,
    UpstreamPpm = 5,
    BoardReset = 6,
    WaitDone = 7,
    WaitHost = 8,
    WaitAligned = 9,
    Push = 10,
    HostWrite = 11,
    HostRead = 12,
    TraceRead = 15,
    WaitRealigned = 14,
    SampleTest = 16,
    HostRaw = 17,
    UsbStopNs = 18,
    TraceRefused = 19,
    PushFrom = 24,
    UpstreamStopDue = 25,
    ArmStop = 26,
    Chunks = 27,
    PushAtMarker = 28,
    PaceFrame = 29,
};

// tb_power_up flags
enum PowerUp {
    LongReset = 1,
    UsbClockLate = 2,
    UpstreamOff = 4,
    HostReady = 8,
    ResetEdges = 16,
};

// an upstream clock stop: words fetched up to sent_size, of which wire_words went on the wire
struct Halt {
    size_t sent_size;
    uint64_t wire_words;
};

// a block as the upstream built it, and whether it left whole and was accepted
struct WireBlock {
    int candidate = 0;
    int rep = 0;
    uint16_t seq = 0;
    int length = 0;
    size_t header = 0;
    bool whole = false;
    bool accepted = false;
};

// where an input TU went: its upstream epoch and stamped tag, and the block of its descriptor
struct TuFate {
    int epoch = -1;
    uint16_t tag = 0;
    int block = -1;
};

enum Expect { Store, Equal, NotZero, Same };

// a checked access carries what its read must return and how long its acknowledge may take
struct Step {
    int command;
    int64_t argument;
    uint32_t data = 0;
    Expect expect = Store;
    uint32_t mask = 0xFFFFFFFFu;
    int latency_min = 0;
    int latency_max = 0;
    std::function<uint32_t()> value;
    bool commands = false;
};

struct Read {
    uint16_t address;
    Expect expect = Store;
    uint32_t data = 0;
    uint32_t mask = 0xFFFFFFFFu;
    std::function<uint32_t()> value;
};

struct Access {
    uint16_t address;
    bool write;
    int latency_min;
    int latency_max;
};

struct InputTu {
    TuDesc desc;
    std::vector<uint64_t> words;
};

struct Bench {
    std::string scenario;
    std::vector<std::vector<LinkWord>> pending[2];
    bool tolerant = false;
    bool per_epoch = false;
    LinkTransmitter transmitter;
    std::vector<uint64_t> sent;
    std::vector<InputTu> inputs[2];
    // the testbench aligns on the first marker itself, so the decoder starts aligned
    LinkReceiver downstream{Payload::Record, true};
    std::vector<Tables> epochs;
    std::deque<Step> steps;
    std::deque<uint32_t> host_out;
    std::vector<uint32_t> host_in;
    std::deque<Read> reads;
    std::deque<Access> accesses;
    std::deque<uint32_t> raw_responses;
    uint32_t headers_sent = 0;
    uint32_t test_expected = 0;
    uint32_t test_mask = 0;
    bool timed = false;
    // the flat netlist keeps no net for the register bus's valid and acknowledge
    bool bus_probe = true;
    int reads_done = 0;
    int accesses_timed = 0;
    std::map<std::string, uint32_t> read_values;
    bool stall_seen = false;
    std::vector<uint64_t> trace_expected;
    std::vector<uint32_t> trace_words;
    uint32_t trace_wanted = 0;
    bool trace_header = false;
    std::vector<std::pair<std::string, double>> events;
    std::unique_ptr<LinkReceiver> model_receiver;
    size_t last_records = 0;
    int quiet = 0;
    int passed = 0;
    int failed = 0;

    // trace readback cut by a usb reset, refused during capture, and read from a small ring
    std::deque<uint32_t> trace_refused;
    bool read_header_due = false;
    size_t trace_abandoned = 0;
    size_t trace_tail = 0;
    uint32_t ring_words = 0;

    // upstream clock stops, blocks accepted by the receive check, restarts seen downstream
    std::vector<Halt> halts;
    std::set<std::tuple<int, int, int>> accepted;
    std::set<uint16_t> outbound[2];
    std::vector<size_t> downstream_restarts[2];
    uint64_t downstream_restart_count = 0;
    size_t recovery_from[2] = {0, 0};
    bool plant_drop = false;

    // a stop a set number of words after the trailer of the next block of one candidate
    int stop_candidate = -1;
    uint64_t stop_words = 0;
    uint64_t stop_at = 0;
    size_t parse_left = 0;

    // blocks of candidate 0 built one per chunk, each pushed once the transmitter is idle
    std::vector<std::vector<std::vector<LinkWord>>> rounds;
    std::deque<std::vector<LinkWord>> chunks;

    int power_up = 0;
    std::map<std::string, int> usb_faults;

    // every pending TU pushed at the word after the next marker, and the receive check's
    // header decisions of a run without its own admission list
    bool push_at_marker = false;
    bool against_inputs = false;
    size_t headers[2] = {0, 0};
    size_t refused[2] = {0, 0};
    int last_candidate = 0;
    double first_header = -1;
    double last_header = -1;

    // a frame offered at the 1080p60 group rate: the link word at which each TU is due, when it
    // was pushed, and when its result record left the transmit link
    bool frame = false;
    bool pacing = false;
    uint64_t pace_start = 0;
    double pace_start_ns = 0;
    size_t released[2] = {0, 0};
    std::vector<uint64_t> due_word[2];
    std::vector<double> offered_ns[2];
    std::vector<double> result_ns[2];
    size_t scanned[2] = {0, 0};
};

Bench *bench = nullptr;

// the model's receive block check over the words sent, run once the transmitter is idle;
// the idle words sent after that cannot change its output
const LinkReceiver &model_receiver() {
    if (!bench->model_receiver) {
        bench->model_receiver = std::make_unique<LinkReceiver>(Payload::Descriptor);
        bench->model_receiver->push(bench->sent);
    }
    return *bench->model_receiver;
}

void check(bool condition, const std::string &name) {
    if (condition) {
        bench->passed++;
    } else {
        bench->failed++;
        std::printf("FAIL %s: %s\n", bench->scenario.c_str(), name.c_str());
    }
}

std::vector<int16_t> tu_coefficients(const InputTu &tu) {
    int size = 1 << tu.desc.log2_size;
    std::vector<int16_t> raster(size * size);
    for (size_t word = 1; word < tu.words.size(); word++)
        for (int k = 0; k < 4; k++)
            raster[(word - 1) * 4 + k] = int16_t(tu.words[word] >> (16 * k));
    return raster;
}

// a TU appended to a candidate's link stream, tagged in arrival order
void add_input(int candidate, Tu tu) {
    tu.desc.tag = uint16_t(bench->inputs[candidate].size());
    InputTu input{tu.desc, tu_payload(tu)};
    bench->pending[candidate].push_back(tu_words(input.words));
    bench->inputs[candidate].push_back(input);
}

void add_tus(StimulusKind kind, uint32_t seed, int count) {
    StimulusConfig config;
    config.kind = kind;
    config.seed = seed;
    config.tus = count;
    std::array<std::vector<Tu>, 2> streams = generate(config);
    for (int candidate = 0; candidate < 2; candidate++)
        for (const Tu &tu : streams[candidate]) {
            if (count > 0 && int(bench->inputs[candidate].size()) >= count)
                break;
            add_input(candidate, tu);
        }
}

// the downstream TU stream of one candidate, split into record and level words
struct OutputTu {
    RecordFields record;
    std::vector<uint64_t> words;
    bool downstream_gap = false;
    // first output after a restart of the transmit link, and a TU that the restart cut
    bool after_restart = false;
    bool cut = false;
};

std::vector<OutputTu> split(const std::vector<LinkWord> &words, const std::vector<size_t> &restarts = {}) {
    std::vector<OutputTu> tus;
    size_t next_restart = 0;
    bool restarted = false;
    for (size_t index = 0; index < words.size(); index++) {
        const LinkWord &word = words[index];
        while (next_restart < restarts.size() && restarts[next_restart] <= index) {
            restarted = true;
            next_restart++;
        }
        if (word.lost) {
            // a gap seen by the downstream receiver, not a lost record of the device
            OutputTu gap;
            gap.record.tag = uint16_t(word.data >> 48);
            gap.record.cost_mantissa = int32_t(word.data & 0xFFFF);
            gap.downstream_gap = true;
            gap.after_restart = restarted;
            restarted = false;
            tus.push_back(gap);
            continue;
        }
        if (word.sot) {
            tus.push_back({decode_record(word.data), {}, false, restarted, false});
            restarted = false;
        }
        if (!tus.empty()) {
            tus.back().words.push_back(word.data);
            if (word.dmg && !tus.back().record.damaged)
                tus.back().cut = true;
        }
    }
    return tus;
}

std::vector<uint64_t> expected_for(const InputTu &input, const RecordFields &record) {
    int epoch = std::min(record.epoch, int(bench->epochs.size()) - 1);
    TuResult result = quantize_tu(input.desc, tu_coefficients(input), bench->epochs[epoch]);
    return output_words(result, record.raster, false, record.epoch);
}

// every TU in tag order with the tables of its epoch, for a run without losses
void compare_candidate(int candidate) {
    std::vector<OutputTu> outputs = split(bench->downstream.output(candidate));
    const std::vector<InputTu> &inputs = bench->inputs[candidate];
    std::string prefix = "candidate " + std::to_string(candidate) + " ";
    size_t next = 0;
    size_t exact = 0;
    int last_epoch = 0;
    size_t epoch_count[4] = {0, 0, 0, 0};

    for (const OutputTu &output : outputs) {
        const RecordFields &record = output.record;
        if (output.downstream_gap || record.lost || record.damaged) {
            check(false, prefix + "no loss or damage expected, tag " + std::to_string(record.tag));
            continue;
        }
        int epoch = record.epoch;
        check(epoch >= last_epoch, prefix + "epoch never goes back, tag " + std::to_string(record.tag));
        last_epoch = epoch;
        epoch_count[std::min(epoch, 3)]++;
        check(epoch < int(bench->epochs.size()), prefix + "epoch in range");

        bool same = next < inputs.size() && inputs[next].desc.tag == record.tag &&
                    expected_for(inputs[next], record) == output.words;
        check(same, prefix + "levels and record of tag " + std::to_string(record.tag));
        if (!same && bench->failed < 20 && next < inputs.size()) {
            std::vector<uint64_t> expected = expected_for(inputs[next], record);
            std::printf("  expected %zu words, got %zu; record expected %016llx got %016llx\n", expected.size(),
                        output.words.size(), (unsigned long long)expected[0], (unsigned long long)output.words[0]);
        }
        next++;
        exact += same;
    }
    if (bench->per_epoch) {
        check(epoch_count[1] > 0, prefix + "TUs after the commit use the new tables");
        std::printf("%s: candidate %d, %zu TUs at epoch 0, %zu at epoch 1\n", bench->scenario.c_str(),
                    candidate, epoch_count[0], epoch_count[1]);
    }
    check(next == inputs.size(), prefix + "every TU delivered");
    std::printf("%s: candidate %d, %zu TUs sent, %zu records out, %zu exact\n",
                bench->scenario.c_str(), candidate, inputs.size(), outputs.size(), exact);
}

// A block whose trailer went on the wire this many words before a clock stop has passed the
// receive pipeline by the stop. The check accepts a block 13 words after its trailer leaves the
// upstream.
const size_t kPipelineWords = 32;

bool is_header(uint64_t word) {
    return (word >> 48) == kHeaderSync && encode_header(decode_header(word)) == word;
}

// The words sent, walked block by block against the inputs, give each input TU its upstream
// epoch, its stamped tag and the block that carried its descriptor. A block's payload left the
// transmitter's queue when the block was built, whether or not a clock stop cut it on the wire,
// and a restart drops the rest of a TU that was partly built.
std::vector<WireBlock> walk_upstream(std::vector<TuFate> (&fates)[2]) {
    const std::vector<uint64_t> &sent = bench->sent;
    std::vector<WireBlock> blocks;
    std::vector<size_t> wire_end;
    uint64_t offset = 0;
    for (const Halt &halt : bench->halts) {
        wire_end.push_back(std::min<size_t>(size_t(halt.wire_words + offset), halt.sent_size));
        offset = halt.sent_size - halt.wire_words;
    }
    wire_end.push_back(sent.size());

    size_t next[2] = {0, 0};
    size_t left[2] = {0, 0};
    uint16_t tag[2] = {0, 0};
    for (int candidate = 0; candidate < 2; candidate++)
        fates[candidate].assign(bench->inputs[candidate].size(), TuFate());
    int epoch = 0;
    bool in_step = true;
    size_t index = 0;
    while (index < sent.size()) {
        size_t segment_end = size_t(epoch) < bench->halts.size() ? bench->halts[size_t(epoch)].sent_size : sent.size();
        if (index >= segment_end) {
            for (int candidate = 0; candidate < 2; candidate++) {
                left[candidate] = 0;
                tag[candidate] = 0;
            }
            epoch++;
            continue;
        }
        if (!is_header(sent[index])) {
            index++;
            continue;
        }
        BlockHeader header = decode_header(sent[index]);
        int candidate = header.candidate;
        WireBlock block;
        block.candidate = candidate;
        block.rep = header.rep;
        block.seq = header.seq;
        block.length = header.length;
        block.header = index;
        size_t trailer = index + size_t(header.length) + 1;
        block.whole = trailer + kPipelineWords < wire_end[size_t(epoch)];
        block.accepted = bench->accepted.count({candidate, header.rep, header.seq}) != 0;
        int number = int(blocks.size());
        blocks.push_back(block);

        const std::vector<InputTu> &inputs = bench->inputs[candidate];
        int first = kNoFirst;
        for (int word = 0; word < header.length; word++) {
            if (left[candidate] == 0) {
                if (next[candidate] >= inputs.size()) {
                    in_step = false;
                    break;
                }
                TuFate &fate = fates[candidate][next[candidate]];
                fate.epoch = epoch;
                fate.tag = tag[candidate]++;
                fate.block = number;
                if (first == kNoFirst)
                    first = word;
                size_t position = index + 1 + size_t(word);
                uint64_t descriptor = (inputs[next[candidate]].words[0] & 0x0000FFFFFFFFFFFFull) |
                                      uint64_t(fate.tag) << 48;
                if (position < segment_end && sent[position] != descriptor)
                    in_step = false;
                left[candidate] = inputs[next[candidate]].words.size();
                next[candidate]++;
            }
            left[candidate]--;
        }
        if (first != header.first)
            in_step = false;
        index = std::min(trailer + 1, segment_end);
    }
    static const bool dump = std::getenv("TB_DUMP") != nullptr;
    if (dump)
        for (const WireBlock &block : blocks)
            std::printf("walk block cand %d rep %d seq %u len %d header %zu whole %d accepted %d\n", block.candidate,
                        block.rep, unsigned(block.seq), block.length, block.header, block.whole, block.accepted);
    if (dump)
        for (const Halt &halt : bench->halts)
            std::printf("walk halt sent %zu wire %llu\n", halt.sent_size, (unsigned long long)halt.wire_words);
    check(in_step, "the words sent follow the input TUs block by block");
    return blocks;
}

std::string tag_ranges(const std::vector<size_t> &indexes, const std::vector<TuFate> &fates,
                       const std::vector<WireBlock> &blocks) {
    std::string text;
    int shown = 0;
    auto accepted_at = [&](size_t n) { return fates[n].block >= 0 && blocks[size_t(fates[n].block)].accepted; };
    for (size_t n = 0; n < indexes.size();) {
        size_t end = n;
        while (end + 1 < indexes.size() && indexes[end + 1] == indexes[end] + 1 &&
               fates[indexes[end + 1]].epoch == fates[indexes[n]].epoch &&
               accepted_at(indexes[end + 1]) == accepted_at(indexes[n]))
            end++;
        if (shown++ < 8) {
            const TuFate &fate = fates[indexes[n]];
            char range[160];
            bool accepted = accepted_at(indexes[n]);
            std::snprintf(range, sizeof range, "%s inputs %zu to %zu (epoch %d, tags %u to %u, %s)",
                          text.empty() ? "" : ";", indexes[n], indexes[end], fate.epoch, unsigned(fate.tag),
                          unsigned(fates[indexes[end]].tag),
                          accepted ? "block accepted by the receive check" : "block not accepted");
            text += range;
        }
        n = end + 1;
    }
    return text;
}

// Each input TU whose descriptor block left the upstream whole, or was accepted by the receive
// check, must leave exact, completed as damaged, named by a lost report of the device, or fall
// in the downstream tag gap that follows a restart of the transmit link. Outputs are matched by
// tag within the upstream epoch, which a tag that goes back or a record that only matches the
// next epoch's input advances.
void account_candidate(int candidate, const std::vector<TuFate> &fates, const std::vector<WireBlock> &blocks) {
    std::vector<OutputTu> outputs = split(bench->downstream.output(candidate), bench->downstream_restarts[candidate]);
    const std::vector<InputTu> &inputs = bench->inputs[candidate];
    std::string prefix = "candidate " + std::to_string(candidate) + " ";
    int epochs = int(bench->halts.size()) + 1;

    std::vector<std::map<uint16_t, size_t>> by_tag(static_cast<size_t>(epochs));
    for (size_t n = 0; n < fates.size(); n++)
        if (fates[n].epoch >= 0)
            by_tag[size_t(fates[n].epoch)][fates[n].tag] = n;
    auto find = [&](int epoch, uint16_t tag) -> size_t {
        if (epoch >= epochs)
            return inputs.size();
        auto found = by_tag[size_t(epoch)].find(tag);
        return found == by_tag[size_t(epoch)].end() ? inputs.size() : found->second;
    };
    auto matches = [&](int epoch, const OutputTu &output) {
        size_t n = find(epoch, output.record.tag);
        if (n == inputs.size())
            return false;
        std::vector<uint64_t> expected = expected_for(inputs[n], output.record);
        expected[0] = (expected[0] & 0x0000FFFFFFFFFFFFull) | uint64_t(output.record.tag) << 48;
        return expected == output.words;
    };

    enum { Missing, Exact, Damaged, Lost, Gap };
    std::vector<int> state(inputs.size(), Missing);
    size_t unknown = 0, twice = 0, differ = 0;
    auto mark = [&](size_t n, int outcome) {
        if (n == inputs.size()) {
            unknown++;
        } else if (state[n] != Missing) {
            twice++;
        } else {
            state[n] = outcome;
        }
    };
    bool planted = !bench->plant_drop || candidate != 0;
    int epoch = 0;
    int last_end = -1;
    int last_epoch = 0;
    for (const OutputTu &output : outputs) {
        const RecordFields &record = output.record;
        if (output.downstream_gap) {
            // only results that had reached the outbound bridge, after the last output before the restart
            if (output.after_restart)
                for (int tag = std::max(int(record.tag), last_end + 1); tag < record.tag + record.cost_mantissa; tag++) {
                    size_t n = find(epoch, uint16_t(tag));
                    if (n < inputs.size() && state[n] == Missing && bench->outbound[candidate].count(uint16_t(tag)))
                        state[n] = Gap;
                }
            continue;
        }
        int start = record.tag;
        int end = record.lost ? start + record.cost_mantissa - 1 : start;
        bool whole = !record.lost && !record.damaged && !output.cut;
        while (epoch + 1 < epochs &&
               (start <= last_end || (find(epoch, record.tag) == inputs.size() && find(epoch + 1, record.tag) < inputs.size()) ||
                (whole && !matches(epoch, output) && matches(epoch + 1, output)))) {
            epoch++;
            last_end = -1;
        }
        check(start > last_end, prefix + "tags in order within an upstream epoch, tag " + std::to_string(start));
        last_end = end;

        if (record.lost) {
            for (int tag = start; tag <= end; tag++)
                mark(find(epoch, uint16_t(tag)), Lost);
            continue;
        }
        if (!whole) {
            mark(find(epoch, record.tag), Damaged);
            continue;
        }
        check(record.epoch >= last_epoch, prefix + "table epoch never goes back, tag " + std::to_string(start));
        last_epoch = record.epoch;
        size_t n = find(epoch, record.tag);
        if (n < inputs.size() && !matches(epoch, output)) {
            differ++;
            check(false, prefix + "levels and record of input " + std::to_string(n) + ", tag " + std::to_string(start));
            continue;
        }
        if (!planted && n < inputs.size() && n >= inputs.size() / 4 && n < bench->recovery_from[candidate] &&
            fates[n].block >= 0 && blocks[size_t(fates[n].block)].accepted) {
            planted = true;
            std::printf("%s: planted drop of input %zu of candidate %d from the comparison\n", bench->scenario.c_str(),
                        n, candidate);
            continue;
        }
        mark(n, Exact);
    }
    check(planted, "planted drop made");

    size_t count[5] = {0, 0, 0, 0, 0};
    size_t free_to_miss = 0, recovery = 0, recovery_exact = 0;
    std::vector<size_t> unaccounted;
    for (size_t n = 0; n < inputs.size(); n++) {
        const TuFate &fate = fates[n];
        bool required = fate.block >= 0 && (blocks[size_t(fate.block)].whole || blocks[size_t(fate.block)].accepted);
        check(fate.block >= 0, prefix + "input " + std::to_string(n) + " sent");
        count[state[n]]++;
        if (state[n] == Missing && required)
            unaccounted.push_back(n);
        else if (state[n] == Missing)
            free_to_miss++;
        if (n >= bench->recovery_from[candidate]) {
            recovery++;
            recovery_exact += state[n] == Exact;
        }
    }
    check(unknown == 0, prefix + "every output names a TU sent, " + std::to_string(unknown) + " do not");
    check(twice == 0, prefix + "no TU accounted for twice, " + std::to_string(twice) + " are");
    check(unaccounted.empty(), prefix + "every TU exact, damaged, reported lost or in a transmit restart's gap, " +
                                   std::to_string(unaccounted.size()) + " unaccounted:" +
                                   tag_ranges(unaccounted, fates, blocks));
    check(recovery_exact == recovery, prefix + "every TU after the recovery exact, " + std::to_string(recovery_exact) +
                                          " of " + std::to_string(recovery));
    std::printf("%s: candidate %d, %zu TUs sent, %zu outputs, %zu exact, %zu damaged, %zu reported lost, %zu in a "
                "transmit restart's gap, %zu unaccounted, %zu cut at the upstream and not accepted, %zu differ\n",
                bench->scenario.c_str(), candidate, inputs.size(), outputs.size(), count[Exact], count[Damaged],
                count[Lost], count[Gap], unaccounted.size(), free_to_miss, differ);
}

void account_finish() {
    std::vector<TuFate> fates[2];
    std::vector<WireBlock> blocks = walk_upstream(fates);
    for (int candidate = 0; candidate < 2; candidate++)
        account_candidate(candidate, fates[candidate], blocks);
    if (bench->scenario == "rx_stop_in_release") {
        int block = fates[0].size() > 511 ? fates[0][500].block : -1;
        bool single = block >= 0 && blocks[size_t(block)].length == 60 && fates[0][511].block == block;
        check(single, "tags 500 to 511 of candidate 0 in one block of 60 words");
        check(single && blocks[size_t(block)].accepted, "that block accepted by the receive check before the stop");
    }
}

// every TU of the device's output against the model run over the words actually sent
void compare_exact(int candidate) {
    EngineConfig config;
    config.engine = candidate;
    EngineStage stage(config);
    stage.push(model_receiver().output(candidate));
    std::vector<OutputTu> expected = split(stage.output());
    std::vector<OutputTu> outputs = split(bench->downstream.output(candidate));
    std::string prefix = "candidate " + std::to_string(candidate) + " ";

    size_t count = std::min(expected.size(), outputs.size());
    size_t exact = 0;
    for (size_t n = 0; n < count; n++) {
        bool same = expected[n].words == outputs[n].words && !outputs[n].downstream_gap;
        check(same, prefix + "TU " + std::to_string(n) + " tag " + std::to_string(expected[n].record.tag));
        if (!same && bench->failed < 12)
            std::printf("  expected record %016llx (%zu words), got %016llx (%zu words)%s\n",
                        (unsigned long long)expected[n].words[0], expected[n].words.size(),
                        (unsigned long long)(outputs[n].words.empty() ? 0 : outputs[n].words[0]),
                        outputs[n].words.size(), outputs[n].downstream_gap ? ", gap at the output" : "");
        exact += same;
    }
    check(expected.size() == outputs.size(), prefix + "record count " + std::to_string(outputs.size()) +
                                                 " against " + std::to_string(expected.size()));
    std::printf("%s: candidate %d, %zu TUs sent, %zu records expected, %zu out, %zu exact\n",
                bench->scenario.c_str(), candidate, bench->inputs[candidate].size(), expected.size(),
                outputs.size(), exact);
}


// register map scenario
struct Latency {
    int min;
    int max;
};

// acknowledge times of the interface description, access timing, in core cycles from valid
const Latency kLocal = {3, 3};
const Latency kRxDomain = {9, 11};
const Latency kRxWrite = {8, 9};
const Latency kTxDomain = {7, 9};
const Latency kLinkTimeout = {67, 67};
const Latency kEngineGap = {18, 18};
const Latency kOutside = {16, 16};
const uint32_t kUnmapped = 0xBAD0ADD5u;

void read_register(uint16_t address, Expect expect, uint32_t data, Latency latency = kLocal,
                   uint32_t mask = 0xFFFFFFFFu) {
    Step step{HostRead, address};
    step.expect = expect;
    step.data = data;
    step.mask = mask;
    step.latency_min = latency.min;
    step.latency_max = latency.max;
    bench->steps.push_back(step);
}

void read_equal(uint16_t address, uint32_t data, Latency latency = kLocal, uint32_t mask = 0xFFFFFFFFu) {
    read_register(address, Equal, data, latency, mask);
}

void read_model(uint16_t address, std::function<uint32_t()> value, Latency latency) {
    read_register(address, Equal, 0, latency);
    bench->steps.back().value = value;
}

void read_commands() {
    read_register(0x0501, Equal, 0);
    bench->steps.back().commands = true;
}

void write_register(uint16_t address, uint32_t data, Latency latency = kLocal) {
    Step step{HostWrite, address, data};
    step.latency_min = latency.min;
    step.latency_max = latency.max;
    bench->steps.push_back(step);
}

void raw_command(uint32_t header, uint32_t response) {
    bench->steps.push_back({HostRaw, int64_t(header), response});
}

void sample_test(uint32_t expected, uint32_t mask) {
    bench->steps.push_back({WaitHost, 100000});
    Step step{SampleTest, 0, expected};
    step.mask = mask;
    bench->steps.push_back(step);
}

uint32_t table_pattern(int engine, int component, int index) {
    return 0xDEAD0000u | ((uint32_t(index) * 0x9E37u + uint32_t(engine) * 0x1234u + uint32_t(component) * 0x5555u) & 0xFFFFu);
}

void registers_steps() {
    const uint16_t engine_base[2] = {0x1000, 0x2000};
    const uint16_t tile_base[2] = {0x1800, 0x2800};
    const uint16_t level_base[2] = {0x1C00, 0x2C00};
    Tables defaults = default_tables();
    bench->timed = true;
    bench->steps.push_back({WaitNs, 20000});

    // reset values, global
    read_equal(0x0000, 0x52444F51);
    read_equal(0x0001, 0x00010000);
    read_equal(0x0002, 0);
    read_equal(0x0003, 0);
    read_equal(0x0004, 0x2F);
    read_equal(0x0005, 0);

    // receive link
    read_equal(0x0100, 0, kLocal, 0x1);
    read_equal(0x0101, 0);
    read_equal(0x0102, 0, kRxDomain);
    for (int k = 0; k < 10; k++) {
        read_equal(uint16_t(0x0110 + k), 0, kRxDomain);
        read_equal(uint16_t(0x0120 + k), 0, kRxDomain);
    }
    for (int lane = 0; lane < 16; lane++)
        read_equal(uint16_t(0x0140 + lane), 0, kRxDomain);

    // transmit link, still in its preamble
    read_equal(0x0200, 0, kLocal, 0x4);
    read_equal(0x0201, 128, kTxDomain);
    for (uint16_t address = 0x0202; address <= 0x0205; address++)
        read_equal(address, 0, kTxDomain);

    // bridges, trace, host
    for (uint16_t address : {0x0300, 0x0301, 0x0302, 0x0310, 0x0311, 0x0312})
        read_equal(address, 0);
    for (uint16_t address = 0x0400; address <= 0x0408; address++)
        read_equal(address, 0);
    read_equal(0x0409, 0x01000000);
    read_equal(0x040A, 0);
    read_equal(0x0500, 0);
    read_commands();
    read_equal(0x0502, 0);
    read_equal(0x0503, 0);

    // engines with their default tables, tile and level buffers
    for (int engine = 0; engine < 2; engine++) {
        read_equal(engine_base[engine], 0);
        for (int component = 0; component < 2; component++)
            for (int index = 0; index < 90; index++)
                read_equal(uint16_t(engine_base[engine] + 0x100 + 0x80 * component + index),
                           defaults.component[component].entry(index));
        for (int offset = 0; offset < 5; offset++)
            read_equal(uint16_t(tile_base[engine] + offset), 0);
        read_equal(level_base[engine], 0);
        read_equal(uint16_t(level_base[engine] + 1), 0);
    }

    // unmapped offsets in every range, and addresses outside them
    for (uint16_t address : {0x0006, 0x00FF, 0x0103, 0x011A, 0x01FF, 0x0206, 0x02FF, 0x0303, 0x0320, 0x03FF,
                             0x040B, 0x04FF, 0x0504, 0x05FF, 0x1805, 0x1BFF, 0x1C02, 0x1FFF, 0x2805, 0x2C02})
        read_equal(address, kUnmapped);
    for (uint16_t address : {0x1001, 0x115A, 0x11DA, 0x17FF, 0x2001, 0x27FF})
        read_register(address, Store, 0, kEngineGap);
    for (uint16_t address : {0x0600, 0x0FFF, 0x3000, 0xFFFF})
        read_equal(address, kUnmapped, kOutside);
    write_register(0x3000, 0x12345678, kOutside);
    write_register(0x0006, 0x12345678);
    write_register(0x1001, 0x12345678, kEngineGap);
    read_equal(0x0005, 0);

    // scratch and read-only registers
    for (uint32_t pattern : {0xFFFFFFFFu, 0xA5A55A5Au, 0x00000001u, 0x80000000u, 0u}) {
        write_register(0x0005, pattern);
        read_equal(0x0005, pattern);
    }
    write_register(0x0000, 0);
    write_register(0x0001, 0);
    read_equal(0x0000, 0x52444F51);
    read_equal(0x0001, 0x00010000);

    // control and the test header pins
    sample_test(0x0F, 0xFF);
    write_register(0x0002, 0x00000F03);
    read_equal(0x0002, 0x00000F03);
    sample_test(0x0F, 0xFF);
    write_register(0x0002, 0xFFFFFFFF);
    read_equal(0x0002, 0x00000F03);
    write_register(0x0002, 0x00000203);
    read_equal(0x0002, 0x00000203);
    sample_test(0xC0, 0xC0);
    write_register(0x0002, 0);
    read_equal(0x0002, 0);
    sample_test(0x0F, 0xFF);

    // status, write one to clear
    write_register(0x0004, 0x20);
    read_equal(0x0004, 0x0F);
    write_register(0x0004, 0xFFFFFFFF);
    read_equal(0x0004, 0x0F);

    // sdram held in reset
    write_register(0x0003, 0x4);
    read_equal(0x0003, 0x4, kLocal, 0xF);
    bench->steps.push_back({WaitNs, 1000});
    read_equal(0x0003, 0x404);
    read_equal(0x0004, 0x40F);
    sample_test(0x4F, 0xFF);
    write_register(0x0003, 0);
    bench->steps.push_back({WaitNs, 2000});
    read_equal(0x0003, 0);
    read_equal(0x0004, 0x0F);

    // transmit registers, then a tx reset that returns them to their reset values
    write_register(0x0201, 0xFFFFABCD, kTxDomain);
    read_equal(0x0201, 0xABCD, kTxDomain);
    write_register(0x0202, 5, kTxDomain);
    read_equal(0x0202, 0, kTxDomain);
    write_register(0x0200, 0xFFFFFFFF);
    write_register(0x0003, 0x2);
    read_equal(0x0003, 0x2, kLocal, 0xF);
    read_equal(0x0201, kUnmapped, kLinkTimeout);
    read_equal(0x0003, 0x202);
    read_equal(0x0004, 0x20F);
    read_equal(0x0200, 0, kLocal, 0x4);
    write_register(0x0003, 0);
    bench->steps.push_back({WaitNs, 2000});
    read_equal(0x0003, 0);
    read_equal(0x0201, 128, kTxDomain);
    read_equal(0x0204, 0, kTxDomain);

    // read-only registers of the receive link and bridges
    write_register(0x0100, 0xFFFFFFFF);
    write_register(0x0101, 0);
    write_register(0x0102, 0xFFFFFFFF);
    write_register(0x0110, 0xFFFFFFFF);
    read_equal(0x0101, 0);
    read_equal(0x0102, 0, kRxDomain);
    read_equal(0x0110, 0, kRxDomain);
    write_register(0x0300, 0xFFF);
    write_register(0x0311, 0xFFF);
    read_equal(0x0300, 0);
    read_equal(0x0311, 0);

    // trace: a seek with no frozen trace is refused, and the refusal clears
    write_register(0x0408, 5);
    read_equal(0x0400, 0x8, kLocal, 0x8);
    read_equal(0x0408, 0);
    write_register(0x0400, 0x4);
    read_equal(0x0400, 0, kLocal, 0x88);
    write_register(0x0400, 0x2);
    write_register(0x0400, 0x8);
    bench->steps.push_back({WaitNs, 2000});
    read_equal(0x0400, 0, kLocal, 0x14B);
    for (uint16_t address = 0x0401; address <= 0x0407; address++) {
        write_register(address, 0xFFFFFFFF);
        read_equal(address, 0);
    }
    write_register(0x0409, 0);
    read_equal(0x0409, 0x01000000);
    write_register(0x040A, 0xFFF);
    read_equal(0x040A, 0);

    // host counters, an echo and an unknown opcode
    raw_command(0x00000000, 0);
    raw_command(0x5ABC1234, 0x5ABC1234);
    raw_command(0x70001234, 0xF2701234);
    read_equal(0x0502, 1);
    read_commands();
    write_register(0x0501, 0xFFFFFFFF);
    write_register(0x0500, 0xFFFFFFFF);
    read_commands();
    read_equal(0x0502, 0);
    read_equal(0x0503, 0);
    read_equal(0x0500, 0);

    // tile and level buffers
    for (int engine = 0; engine < 2; engine++) {
        uint16_t tile = tile_base[engine];
        write_register(uint16_t(tile + 3), 0x0000A5A5);
        read_equal(uint16_t(tile + 3), 0x0000A5A5);
        write_register(uint16_t(tile + 3), 0x7FFC0000);
        read_equal(uint16_t(tile + 3), 0);
        for (int offset : {0, 1, 2, 4}) {
            write_register(uint16_t(tile + offset), 0xFFFFFFFF);
            read_equal(uint16_t(tile + offset), 0);
        }
        uint16_t level = level_base[engine];
        write_register(level, 1);
        read_equal(level, 1);
        write_register(level, 0xFFFFFFFE);
        read_equal(level, 0);
        write_register(uint16_t(level + 1), 0xFFFFFFFF);
        read_equal(uint16_t(level + 1), 0);
    }

    // a single-bit error armed in each tile buffer, corrected when the traffic reads it
    const uint32_t inject[2] = {0x80000085u, 0x800200C0u};
    for (int engine = 0; engine < 2; engine++) {
        write_register(uint16_t(tile_base[engine] + 3), inject[engine]);
        read_equal(uint16_t(tile_base[engine] + 3), inject[engine]);
    }

    // shadow rate tables; no commit follows before the traffic, so the active tables stay the defaults
    for (int engine = 0; engine < 2; engine++)
        for (int component = 0; component < 2; component++)
            for (int index = 0; index < 90; index++)
                write_register(uint16_t(engine_base[engine] + 0x100 + 0x80 * component + index),
                               table_pattern(engine, component, index));
    for (int engine = 0; engine < 2; engine++) {
        for (int component = 0; component < 2; component++)
            for (int index = 0; index < 90; index++)
                read_equal(uint16_t(engine_base[engine] + 0x100 + 0x80 * component + index),
                           table_pattern(engine, component, index) & 0xFFFF);
        write_register(engine_base[engine], 0xFFFFFFFE);
        read_equal(engine_base[engine], 0);
    }
    bench->steps.push_back({WaitHost, 1000000});

    // traffic
    bench->steps.push_back({WaitAligned, 1000000});
    read_equal(0x0100, 0x2);
    bench->steps.push_back({Push, 0});
    bench->steps.push_back({WaitDone, 3000000});

    // receive counters against the blocks sent, a clear of 0 and then a real clear
    for (int candidate = 0; candidate < 2; candidate++) {
        uint16_t base = uint16_t(0x0110 + 0x10 * candidate);
        read_model(base, [candidate] { return uint32_t(bench->transmitter.blocks_built(candidate)); }, kRxDomain);
        for (int k = 1; k < 9; k++)
            read_equal(uint16_t(base + k), 0, kRxDomain);
        read_register(uint16_t(base + 9), Store, 0, kRxDomain);
    }
    read_register(0x0102, Store, 0, kRxDomain);
    write_register(0x0101, 0);
    read_register(0x0110, Same, 0, kRxDomain);
    write_register(0x0101, 0x1, kRxWrite);
    read_equal(0x0110, 0, kRxDomain);
    read_equal(0x0120, 0, kRxDomain);
    for (int lane = 0; lane < 16; lane++)
        read_register(uint16_t(0x0140 + lane), Store, 0, kRxDomain);

    // transmit counters
    read_equal(0x0200, 0x7);
    read_register(0x0202, NotZero, 0, kTxDomain);
    read_model(0x0203, [] {
        return uint32_t(bench->downstream.counters().released_blocks) - bench->read_values["0202"];
    }, kTxDomain);
    read_register(0x0204, NotZero, 0, kTxDomain);
    read_equal(0x0205, 0, kTxDomain);

    // bridge high-water marks and their clears, bridge 1 first
    for (uint16_t address : {0x0300, 0x0301, 0x0310, 0x0311})
        read_register(address, NotZero, 0);
    write_register(0x0312, 0x1);
    read_equal(0x0310, 0);
    read_equal(0x0311, 0);
    read_register(0x0300, Same, 0);
    read_register(0x0301, Same, 0);
    write_register(0x0302, 0x0);
    read_register(0x0300, Same, 0);
    read_register(0x0301, Same, 0);
    write_register(0x0302, 0x1);
    read_equal(0x0300, 0);
    read_equal(0x0301, 0);

    // the injected errors were corrected, and the counters clear on a write
    for (int engine = 0; engine < 2; engine++) {
        uint16_t tile = tile_base[engine];
        read_equal(uint16_t(tile + 3), inject[engine] & 0x7FFFFFFFu);
        read_equal(uint16_t(tile + 1), 1);
        read_equal(uint16_t(tile + 2), 0);
        read_equal(uint16_t(tile + 4), 0);
        write_register(uint16_t(tile + 1), 0);
        read_equal(uint16_t(tile + 1), 0);
        write_register(uint16_t(tile + 3), 0);
        read_equal(level_base[engine] + 1, 0);
    }

    // a commit with no TU behind it stays pending
    for (int engine = 0; engine < 2; engine++) {
        read_equal(engine_base[engine], 0);
        write_register(engine_base[engine], 1);
        read_equal(engine_base[engine], 0x100);
    }
    bench->steps.push_back({WaitNs, 5000});
    read_equal(0x1000, 0x100);
    read_equal(0x2000, 0x100);

    // trace unit saw the SDRAM initialized, and no bus timeout was flagged
    read_equal(0x0400, 0x20, kLocal, 0x3FF);
    read_equal(0x0004, 0x0F);
    read_equal(0x0503, 0);

    // receive clock stopped: status bits, a receive read that times out, then the clock returns
    bench->steps.push_back({WaitHost, 1000000});
    bench->steps.push_back({UpstreamStopNs, 10000});
    read_equal(0x0004, 0x13F);
    read_equal(0x0100, 0x1, kLocal, 0x3);
    read_equal(0x0102, 0, kLinkTimeout);
    write_register(0x0004, 0x20);
    read_equal(0x0004, 0x30, kLocal, 0x30);
    bench->steps.push_back({WaitHost, 1000000});
    bench->steps.push_back({UpstreamRestart, 0});
    bench->steps.push_back({WaitAligned, 1000000});
    read_equal(0x0004, 0x20, kLocal, 0x30);
    write_register(0x0004, 0x20);
    read_equal(0x0004, 0x0F);
    read_equal(0x0100, 0x2);
    read_register(0x0102, Store, 0, kRxDomain);

    // a usb reset pulse clears the host counters, and drops any answer not yet sent
    bench->steps.push_back({WaitHost, 100000});
    write_register(0x0003, 0x8);
    bench->steps.push_back({WaitHost, 100000});
    bench->steps.push_back({WaitNs, 5000});
    read_equal(0x0003, 0);
    read_commands();
    bench->steps.push_back({WaitHost, 100000});
}

// model trace records of the first tus TUs of each candidate
void expect_trace(size_t tus) {
    for (int candidate = 0; candidate < 2; candidate++) {
        EngineConfig engine;
        engine.engine = candidate;
        EngineStage stage(engine);
        for (size_t n = 0; n < tus && n < bench->pending[candidate].size(); n++)
            stage.push(bench->pending[candidate][n]);
        for (uint64_t record : stage.trace())
            bench->trace_expected.push_back(record);
    }
}

void read_masked(uint16_t address, uint32_t data, uint32_t mask) {
    read_equal(address, data, kLocal, mask);
}

void trace_reset_steps(const std::string &name) {
    bench->steps.push_back({WaitNs, 260000});
    if (name == "trace_usb_reset") {
        // capture the first half, then read it back while the second half runs and the usb clock stops
        const size_t captured = 60;
        expect_trace(captured);
        bench->steps.push_back({HostWrite, 0x0400, 1});
        bench->steps.push_back({WaitHost, 100000});
        bench->steps.push_back({Push, int64_t(captured)});
        bench->steps.push_back({WaitNs, 160000});
        bench->steps.push_back({HostWrite, 0x0400, 2});
        bench->steps.push_back({WaitHost, 100000});
        bench->steps.push_back({WaitNs, 5000});
        read_model(0x0404, [] { return uint32_t(bench->trace_expected.size()); }, kLocal);
        read_masked(0x0400, 0x102, 0x10F);
        bench->steps.push_back({WaitHost, 100000});
        const uint32_t words = uint32_t(bench->trace_expected.size() * 2);
        const uint32_t cut = 4000;
        bench->trace_tail = words - cut;
        bench->steps.push_back({Push, 0});
        bench->steps.push_back({TraceRead, cut});
        bench->steps.push_back({WaitNs, 40000});
        bench->steps.push_back({UsbStopNs, 3000});

        // first access behind the reset, the rest of the trace from READ_POSITION, then a seek to its start
        read_masked(0x0400, 0x040, 0x040);
        bench->steps.push_back({TraceRead, int64_t(words - cut)});
        read_masked(0x0400, 0x000, 0x0C8);
        bench->steps.push_back({WaitHost, 1000000});
        bench->steps.push_back({WaitNs, 2000});
        read_masked(0x0408, words, 0xFFFFFFFF);
        write_register(0x0408, 0);
        bench->steps.push_back({WaitNs, 2000});
        read_masked(0x0408, 0, 0xFFFFFFFF);
        bench->steps.push_back({TraceRead, cut});
        bench->steps.push_back({WaitHost, 2000000});
        bench->steps.push_back({WaitDone, 3000000});
        return;
    }

    // a 4,096-word ring wrapped by the whole run, with a TRACE command refused while it captures
    bench->ring_words = 4096;
    expect_trace(bench->pending[0].size());
    write_register(0x0409, bench->ring_words);
    read_masked(0x0409, bench->ring_words, 0xFFFFFFFF);
    bench->steps.push_back({HostWrite, 0x0400, 1});
    bench->steps.push_back({WaitHost, 100000});
    bench->steps.push_back({Push, 0});
    bench->steps.push_back({WaitNs, 20000});
    bench->steps.push_back({TraceRefused, 16});
    read_masked(0x0400, 0x001, 0x1C9);
    bench->steps.push_back({WaitHost, 100000});
    bench->steps.push_back({WaitDone, 3000000});
    bench->steps.push_back({WaitNs, 5000});
    bench->steps.push_back({HostWrite, 0x0400, 2});
    bench->steps.push_back({WaitHost, 100000});
    bench->steps.push_back({WaitNs, 5000});
    uint32_t words = uint32_t(bench->trace_expected.size() * 2);
    read_masked(0x0400, 0x106, 0x1CF);
    read_model(0x0404, [] { return uint32_t(bench->trace_expected.size()); }, kLocal);
    read_masked(0x0405, words % bench->ring_words, 0xFFFFFFFF);
    read_masked(0x0406, words / bench->ring_words, 0xFFFFFFFF);
    read_masked(0x0407, bench->ring_words, 0xFFFFFFFF);
    bench->steps.push_back({TraceRead, int64_t(bench->ring_words)});
    bench->steps.push_back({WaitHost, 2000000});
}

// the records read back, each matched with the model's record of the same
// engine, tag, group and input crc; tags from count_from up are counted apart
struct Replay {
    size_t matched = 0, mismatched = 0, unknown = 0, counted = 0;
    std::vector<uint64_t> read_order[2], model_order[2];
};

Replay replay(const std::vector<uint64_t> &model, unsigned count_from = 0x10000) {
    Replay result;
    std::map<std::tuple<int, int, int, int>, uint64_t> expected;
    for (uint64_t record : model) {
        TraceFields fields = decode_trace(record);
        expected[{fields.engine, fields.tag, fields.group, fields.input_crc}] = record;
        result.model_order[fields.engine & 1].push_back(record);
    }
    for (size_t n = 0; n + 1 < bench->trace_words.size(); n += 2) {
        uint64_t record = uint64_t(bench->trace_words[n]) | uint64_t(bench->trace_words[n + 1]) << 32;
        TraceFields fields = decode_trace(record);
        result.read_order[fields.engine & 1].push_back(record);
        auto found = expected.find({fields.engine, fields.tag, fields.group, fields.input_crc});
        if (found == expected.end()) {
            result.unknown++;
        } else if (found->second == record) {
            result.matched++;
            if (unsigned(fields.tag) >= count_from)
                result.counted++;
        } else {
            result.mismatched++;
        }
    }
    return result;
}

// each record read back must be the model's, in the model's order per engine; a wrapped
// ring holds the newest records of each engine
void check_replay(bool newest) {
    Replay result = replay(bench->trace_expected);
    size_t wanted = newest ? bench->ring_words : bench->trace_expected.size() * 2;
    check(bench->trace_words.size() == wanted, "trace read back in full, " + std::to_string(wanted) + " words");
    check(result.matched * 2 == wanted && result.mismatched == 0 && result.unknown == 0, "trace replays identically");
    for (int engine = 0; engine < 2; engine++) {
        std::vector<uint64_t> model = result.model_order[engine];
        if (newest && result.read_order[engine].size() <= model.size())
            model.erase(model.begin(), model.end() - long(result.read_order[engine].size()));
        check(result.read_order[engine] == model, "engine " + std::to_string(engine) +
                                                      " records in the model's order" + (newest ? ", newest last" : ""));
    }
    std::printf("%s: %zu records captured, %zu words read, %zu matched, %zu differ, %zu unknown, "
                "%zu words of the cut readback received\n",
                bench->scenario.c_str(), bench->trace_expected.size(), bench->trace_words.size(), result.matched,
                result.mismatched, result.unknown, bench->trace_abandoned);
}

// test tiles through the host, and one candidate alone at the full link rate
enum OwnCommand {
    PushCandidate = 20,
    ExpectRecords = 21,
    Tile = 22,
    PlanTrace = 23,
};

struct Admission {
    int candidate;
    bool admitted;
    double time;
};

struct TileBatch {
    std::vector<uint32_t> words;
    uint32_t response = 0;
};

struct OwnRun {
    bool overflow = false;
    bool onset = false;
    std::vector<Admission> admissions;
    int admission_faults = 0;
    size_t injected_due = 0;
    std::vector<TileBatch> batches;
    std::vector<InputTu> injected[2];
    size_t link_before[2] = {0, 0};
    size_t overload = 0;
    std::vector<LinkWord> engine_out[2];
    std::vector<uint64_t> engine_trace;
    bool planned = false;
    int pushes = 0;
    size_t recovery_from = 0;
};

OwnRun *own = nullptr;

const uint16_t kInjectTag[2] = {0x8000, 0xC000};

void add_link_tus(int candidate, StimulusKind kind, uint32_t seed, int count) {
    StimulusConfig config;
    config.kind = kind;
    config.seed = seed;
    config.tus = count;
    std::vector<Tu> stream = generate(config)[candidate];
    for (int n = 0; n < count && n < int(stream.size()); n++)
        add_input(candidate, stream[n]);
}

// one TILE command per 200 link words, so TUs also split across commands
void add_tiles(int engine, size_t first, size_t count) {
    std::vector<uint64_t> words;
    for (size_t n = first; n < first + count; n++)
        words.insert(words.end(), own->injected[engine][n].words.begin(), own->injected[engine][n].words.end());
    for (size_t start = 0; start < words.size(); start += 200) {
        size_t length = std::min<size_t>(200, words.size() - start);
        TileBatch batch;
        batch.words.push_back(0x30000000u | uint32_t(engine) << 24 | uint32_t(length));
        for (size_t n = start; n < start + length; n++) {
            batch.words.push_back(uint32_t(words[n]));
            batch.words.push_back(uint32_t(words[n] >> 32));
        }
        bench->steps.push_back({Tile, int64_t(own->batches.size())});
        own->batches.push_back(batch);
    }
}

uint32_t injected_words(int engine, size_t first, size_t count) {
    uint32_t total = 0;
    for (size_t n = first; n < first + count; n++)
        total += uint32_t(own->injected[engine][n].words.size());
    return total;
}

// the receive check run over the words sent, taking rule 5 from the device's own admissions
std::unique_ptr<LinkReceiver> admitted_receiver(bool strict) {
    auto receiver = std::make_unique<LinkReceiver>(Payload::Descriptor);
    auto next = std::make_shared<size_t>(0);
    auto faults = std::make_shared<int>(0);
    receiver->set_admission([next, faults](const BlockHeader &header) {
        if (*next >= own->admissions.size()) {
            ++*faults;
            return true;
        }
        const Admission &admission = own->admissions[(*next)++];
        if (admission.candidate != header.candidate)
            ++*faults;
        return admission.admitted;
    });
    receiver->push(bench->sent);
    if (strict) {
        own->admission_faults = *faults + int(own->admissions.size() - *next);
        check(own->admission_faults == 0, "the model met every admission of the device, " +
                                              std::to_string(own->admissions.size()) + " headers");
    }
    return receiver;
}

// tile buffer input of each engine: the injected TUs go in front of the first link descriptor
// with a tag of link_before or more, and of any lost report that such a descriptor released
void plan_engines() {
    std::unique_ptr<LinkReceiver> receiver = admitted_receiver(true);
    own->engine_trace.clear();
    for (int engine = 0; engine < 2; engine++) {
        std::vector<LinkWord> input;
        bool placed = own->injected[engine].empty();
        auto place = [&] {
            for (const InputTu &tu : own->injected[engine]) {
                std::vector<LinkWord> words = tu_words(tu.words);
                input.insert(input.end(), words.begin(), words.end());
            }
            placed = true;
        };
        for (const LinkWord &word : receiver->output(engine)) {
            uint32_t tag = uint32_t(word.data >> 48);
            uint32_t end = word.lost ? tag + uint32_t(word.data & 0xFFFF) : tag;
            if (word.sot && end >= own->link_before[engine] && !placed)
                place();
            input.push_back(word);
        }
        if (!placed)
            place();
        EngineConfig config;
        config.engine = engine;
        EngineStage stage(config);
        stage.push(input);
        own->engine_out[engine] = stage.output();
        own->engine_trace.insert(own->engine_trace.end(), stage.trace().begin(), stage.trace().end());
    }
    own->planned = true;
}

// the engines' expected output as the downstream receiver decodes it, tag gaps included
std::array<std::vector<OutputTu>, 2> expected_downstream() {
    std::vector<LinkWord> outbound[2];
    for (int engine = 0; engine < 2; engine++)
        for (LinkWord word : own->engine_out[engine]) {
            word.dmg = false;
            outbound[engine].push_back(word);
        }
    TxConfig config;
    config.stamp_tags = false;
    Received received = receive(transmit(outbound[0], outbound[1], config), Payload::Record);
    return {split(received.candidate[0]), split(received.candidate[1])};
}

bool same_tu(const OutputTu &a, const OutputTu &b) {
    if (a.downstream_gap || b.downstream_gap)
        return a.downstream_gap == b.downstream_gap && a.record.tag == b.record.tag &&
               a.record.cost_mantissa == b.record.cost_mantissa;
    return a.words == b.words;
}

std::string tu_name(const OutputTu &tu) {
    char name[96];
    if (tu.downstream_gap)
        std::snprintf(name, sizeof name, "gap at %04x of %d", tu.record.tag, tu.record.cost_mantissa);
    else
        std::snprintf(name, sizeof name, "record %016llx, %zu words",
                      (unsigned long long)(tu.words.empty() ? 0 : tu.words[0]), tu.words.size());
    return name;
}

// every record, level word and tag gap of one candidate against the model
void compare_planned(int candidate, const std::vector<OutputTu> &expected) {
    std::vector<OutputTu> outputs = split(bench->downstream.output(candidate));
    std::string prefix = "candidate " + std::to_string(candidate) + " ";
    size_t count = std::min(expected.size(), outputs.size());
    size_t exact = 0, injected = 0, lost = 0, damaged = 0, gaps = 0;
    int shown = 0;
    for (size_t n = 0; n < count; n++) {
        bool same = same_tu(expected[n], outputs[n]);
        check(same, prefix + "output " + std::to_string(n) + " " + tu_name(expected[n]));
        if (!same && shown++ < 6)
            std::printf("  got %s\n", tu_name(outputs[n]).c_str());
        if (!same)
            continue;
        exact++;
        if (expected[n].downstream_gap)
            gaps++;
        else if (expected[n].record.lost)
            lost++;
        else if (expected[n].record.damaged)
            damaged++;
        else if (expected[n].record.tag >= kInjectTag[0])
            injected++;
    }
    check(expected.size() == outputs.size(), prefix + "output count " + std::to_string(outputs.size()) +
                                                 " against " + std::to_string(expected.size()));
    std::printf("%s: candidate %d, %zu outputs expected, %zu out, %zu exact (%zu injected TUs, %zu lost "
                "records, %zu damaged, %zu tag gaps)\n",
                bench->scenario.c_str(), candidate, expected.size(), outputs.size(), exact, injected, lost,
                damaged, gaps);
}

void replay_trace() {
    Replay result = replay(own->engine_trace, kInjectTag[0]);
    check(bench->trace_words.size() == own->engine_trace.size() * 2, "trace read back in full");
    check(result.matched == own->engine_trace.size() && result.mismatched == 0 && result.unknown == 0,
          "trace replays identically");
    check(result.read_order[0] == result.model_order[0] && result.read_order[1] == result.model_order[1],
          "trace records in the model's order for each engine");
    check(result.counted > 0, "trace holds records of injected tiles");
    std::printf("%s: trace %zu records expected, %zu words read, %zu matched (%zu of injected tiles), "
                "%zu differ, %zu unknown\n",
                bench->scenario.c_str(), own->engine_trace.size(), bench->trace_words.size(), result.matched,
                result.counted, result.mismatched, result.unknown);
}

uint32_t read_value(uint16_t address) {
    char name[16];
    std::snprintf(name, sizeof name, "%04x", address);
    return bench->read_values.count(name) ? bench->read_values[name] : 0xFFFFFFFFu;
}

void inject_steps(uint32_t seed) {
    // link TUs per candidate: 8 before any select, then candidate 1 runs while engine 0 is
    // fed, 16 of candidate 0 wait behind its select, 24 of candidate 0 run while engine 1 is
    // fed, 48 of candidate 1 wait behind its select and overfill the block store, 8 at the end
    add_link_tus(0, StimulusKind::Mixed, seed, 56);
    add_link_tus(1, StimulusKind::Mixed, seed, 88);

    // 64 tiles an engine step through every size, component, scan and sign hiding setting
    StimulusConfig config;
    config.kind = StimulusKind::Mixed;
    config.seed = seed + 100;
    config.tus = 64;
    std::array<std::vector<Tu>, 2> tiles = generate(config);
    for (int engine = 0; engine < 2; engine++)
        for (size_t n = 0; n < tiles[engine].size(); n++) {
            Tu tu = tiles[engine][n];
            tu.desc.tag = uint16_t(kInjectTag[engine] + n);
            own->injected[engine].push_back({tu.desc, tu_payload(tu)});
        }
    own->link_before[0] = 8;
    own->link_before[1] = 32;

    auto push = [](int candidate, int count) {
        bench->steps.push_back({PushCandidate, int64_t(candidate) << 32 | count});
    };
    auto expect = [](size_t injected) {
        bench->steps.push_back({ExpectRecords, int64_t(injected)});
        bench->steps.push_back({WaitDone, 3000000});
    };

    // capture from the start, once the SDRAM has initialized
    bench->steps.push_back({WaitAligned, 1000000});
    bench->steps.push_back({WaitNs, 260000});
    write_register(0x0400, 1);
    read_equal(0x0503, 0);
    bench->steps.push_back({WaitHost, 100000});
    push(0, 8);
    push(1, 8);
    expect(0);

    // engine 0 selected; a tile for engine 1 is refused and its words, which look like a
    // write of SCRATCH and two echoes, are dropped
    write_register(0x0002, 1);
    read_equal(0x0002, 1);
    TileBatch refused;
    refused.words = {0x31000002u, 0x10000005u, 0xDEADBEEFu, 0x5000AAAAu, 0x5000BBBBu};
    refused.response = 0x31000002u;
    bench->steps.push_back({Tile, int64_t(own->batches.size())});
    own->batches.push_back(refused);
    raw_command(0x5000C0DEu, 0x5000C0DEu);
    read_equal(0x0005, 0);
    read_equal(0x0503, 0);

    // engine 0 fed from the host while candidate 1 runs on the link
    push(1, 24);
    add_tiles(0, 0, 40);
    read_equal(0x0503, injected_words(0, 0, 40));
    expect(40);

    // candidate 0 traffic meets the select of engine 0: it waits in the inbound FIFO
    push(0, 16);
    bench->steps.push_back({WaitNs, 30000});
    add_tiles(0, 40, 24);
    write_register(0x0002, 0);
    read_equal(0x0002, 0);
    expect(64);

    // engine 1 fed while candidate 0 runs, then candidate 1 overfills its store behind the select
    write_register(0x0002, 2);
    read_equal(0x0002, 2);
    push(0, 24);
    add_tiles(1, 0, 40);
    expect(104);
    push(1, 48);
    bench->steps.push_back({WaitNs, 60000});
    add_tiles(1, 40, 24);
    write_register(0x0002, 0);
    read_equal(0x0002, 0);
    read_equal(0x0503, injected_words(0, 0, 64) + injected_words(1, 0, 64));
    bench->steps.push_back({WaitHost, 1000000});

    // normal traffic on both, whose first descriptor of candidate 1 reports the refused TUs
    // lost; then the capture stops and is read back
    push(0, 8);
    push(1, 8);
    expect(128);
    write_register(0x0400, 2);
    bench->steps.push_back({WaitHost, 100000});
    bench->steps.push_back({WaitNs, 5000});
    read_register(0x0400, Store, 0);
    read_register(0x0407, Store, 0);
    for (int candidate = 0; candidate < 2; candidate++)
        for (int k = 4; k <= 8; k++)
            read_register(uint16_t(0x0110 + 0x10 * candidate + k), Store, 0, kRxDomain);
    bench->steps.push_back({WaitHost, 100000});
    bench->steps.push_back({PlanTrace, 0});
    bench->steps.push_back({TraceRead, 0});
    bench->steps.push_back({WaitHost, 2000000});
}

// candidate 0 alone at the full link rate for about 340 us, then both at the full rate
const int kOverloadTus = 8000;
const int kRecoveryTus = 400;

void single_overflow_steps(uint32_t seed) {
    add_link_tus(0, StimulusKind::Small, seed, kOverloadTus);
    own->overload = bench->inputs[0].size();
    StimulusConfig config;
    config.kind = StimulusKind::Small;
    config.seed = seed + 1;
    config.tus = kRecoveryTus;
    std::array<std::vector<Tu>, 2> streams = generate(config);
    for (int candidate = 0; candidate < 2; candidate++)
        for (const Tu &tu : streams[candidate])
            add_input(candidate, tu);

    bench->steps.push_back({WaitAligned, 1000000});
    bench->steps.push_back({PushCandidate, kOverloadTus});
    bench->steps.push_back({WaitDone, 3000000});
    bench->steps.push_back({PushCandidate, kRecoveryTus});
    bench->steps.push_back({PushCandidate, int64_t(1) << 32 | kRecoveryTus});
    bench->steps.push_back({WaitDone, 3000000});
    for (int candidate = 0; candidate < 2; candidate++)
        for (int k = 0; k < 10; k++)
            read_register(uint16_t(0x0110 + 0x10 * candidate + k), Store, 0, kRxDomain);
    for (uint16_t address : {0x0300, 0x0310})
        read_register(address, Store, 0);
    bench->steps.push_back({WaitHost, 100000});
}

int own_setup(const std::string &name, uint32_t seed) {
    if (name != "inject" && name != "single_overflow" && name != "single_overflow_onset")
        return -1;
    own = new OwnRun;
    own->overflow = name != "inject";
    own->onset = name == "single_overflow_onset";
    bench->timed = true;
    TxConfig config;
    config.policy.kind = BlockPolicy::Fixed;
    // a candidate that runs alone keeps 40 idle words behind each block, because back-to-back
    // blocks of one candidate overrun its block store
    if (!own->overflow)
        config.policy.idle_words = 40;
    bench->transmitter = LinkTransmitter(config);
    if (own->overflow)
        single_overflow_steps(seed);
    else
        inject_steps(seed);
    return 0;
}

bool own_step(int command) {
    return own && (command == PushCandidate || command == ExpectRecords || command == Tile || command == PlanTrace);
}

void run_own_step(const Step &step) {
    if (step.command == PushCandidate) {
        int candidate = int(step.argument >> 32);
        auto &pending = bench->pending[candidate];
        size_t count = std::min(pending.size(), size_t(step.argument & 0xFFFFFFFF));
        for (size_t n = 0; n < count; n++)
            bench->transmitter.push(candidate, pending[n]);
        pending.erase(pending.begin(), pending.begin() + long(count));
        if (++own->pushes == 2)
            own->recovery_from = own->admissions.size();
    } else if (step.command == ExpectRecords) {
        own->injected_due = size_t(step.argument);
    } else if (step.command == Tile) {
        const TileBatch &batch = own->batches[size_t(step.argument)];
        bench->host_out.insert(bench->host_out.end(), batch.words.begin(), batch.words.end());
        if (batch.response)
            bench->raw_responses.push_back(batch.response);
        bench->headers_sent++;
    } else if (step.command == PlanTrace) {
        plan_engines();
        bench->trace_expected = own->engine_trace;
    }
}

int own_done() {
    size_t records = 0;
    for (int candidate = 0; candidate < 2; candidate++)
        for (const LinkWord &word : bench->downstream.output(candidate))
            records += word.sot && !word.lost;
    if (bench->transmitter.busy())
        return 0;
    std::unique_ptr<LinkReceiver> receiver = admitted_receiver(false);
    size_t target = own->injected_due;
    for (int candidate = 0; candidate < 2; candidate++)
        for (const LinkWord &word : receiver->output(candidate))
            target += word.sot;
    return records >= target;
}

// each TU of the overload is exact, damaged with its flag or reported lost, never corrupt
void classify_overflow(int candidate) {
    const std::vector<InputTu> &inputs = bench->inputs[candidate];
    std::vector<OutputTu> outputs = split(bench->downstream.output(candidate));
    std::vector<int> state(inputs.size(), 0);
    enum { Missing, Exact, Damaged, Lost };
    size_t corrupt = 0, lost_total = 0;
    for (const OutputTu &output : outputs) {
        if (output.downstream_gap) {
            check(false, "candidate " + std::to_string(candidate) + " tag gap at the output link");
            continue;
        }
        const RecordFields &record = output.record;
        if (record.lost) {
            lost_total += size_t(record.cost_mantissa);
            for (int n = 0; n < record.cost_mantissa; n++)
                if (size_t(uint16_t(record.tag + n)) < inputs.size())
                    state[uint16_t(record.tag + n)] = Lost;
            continue;
        }
        if (record.tag >= inputs.size()) {
            corrupt++;
            continue;
        }
        if (record.damaged) {
            state[record.tag] = Damaged;
            continue;
        }
        std::vector<uint64_t> expected = expected_for(inputs[record.tag], record);
        if (expected == output.words)
            state[record.tag] = Exact;
        else
            corrupt++;
    }
    size_t count[4] = {0, 0, 0, 0};
    size_t recovery_exact = 0, recovery = 0;
    for (size_t n = 0; n < inputs.size(); n++) {
        count[state[n]]++;
        if (candidate == 1 || n >= own->overload) {
            recovery++;
            recovery_exact += state[n] == Exact;
        }
    }
    std::string prefix = "candidate " + std::to_string(candidate) + " ";
    check(corrupt == 0, prefix + "no corrupt TU, " + std::to_string(corrupt) + " found");
    check(count[Missing] == 0, prefix + "every TU exact, damaged or reported lost, " +
                                   std::to_string(count[Missing]) + " unaccounted");
    check(recovery_exact == recovery, prefix + "every TU after the overload exact, " +
                                          std::to_string(recovery_exact) + " of " + std::to_string(recovery));
    std::printf("%s: candidate %d, %zu TUs sent, %zu exact, %zu damaged, %zu reported lost (%zu in lost "
                "records), %zu unaccounted, %zu corrupt, %zu of %zu after the overload exact\n",
                bench->scenario.c_str(), candidate, inputs.size(), count[Exact], count[Damaged], count[Lost],
                lost_total, count[Missing], corrupt, recovery_exact, recovery);
}

void own_finish() {
    if (!own->planned)
        plan_engines();
    std::array<std::vector<OutputTu>, 2> expected = expected_downstream();
    for (int candidate = 0; candidate < 2; candidate++)
        compare_planned(candidate, expected[candidate]);

    std::unique_ptr<LinkReceiver> receiver = admitted_receiver(false);
    const RxCounters &model = receiver->counters();
    size_t refused[2] = {0, 0};
    double first_header = -1, first_refusal = -1, last_refusal = -1;
    size_t headers[2] = {0, 0}, first_refused_block = 0;
    for (const Admission &admission : own->admissions) {
        if (admission.candidate == 0 && first_header < 0)
            first_header = admission.time;
        if (!admission.admitted) {
            refused[admission.candidate]++;
            if (first_refusal < 0) {
                first_refusal = admission.time;
                first_refused_block = headers[admission.candidate];
            }
            last_refusal = admission.time;
        }
        headers[admission.candidate]++;
    }
    uint32_t counter[2][10];
    for (int candidate = 0; candidate < 2; candidate++)
        for (int k = 0; k < 10; k++)
            counter[candidate][k] = read_value(uint16_t(0x0110 + 0x10 * candidate + k));
    auto counter_check = [](uint32_t value, uint64_t expected, const std::string &name) {
        check(value == expected, name + " reads " + std::to_string(value) + ", model " + std::to_string(expected));
    };
    std::printf("%s: blocks refused %zu and %zu, model lost TUs %llu, damaged %llu, missing blocks %llu\n",
                bench->scenario.c_str(), refused[0], refused[1], (unsigned long long)model.lost_tus,
                (unsigned long long)model.damaged_tus, (unsigned long long)model.missing_blocks);

    if (own->onset) {
        // about 128 us for 4x4 TUs, from the inbound FIFO, block store and descriptor queue
        double onset = first_refusal - first_header;
        check(first_refusal >= 0 && onset >= 115.0 && onset <= 141.0,
              "first block refused within 10% of 128 us into the overload of 4x4 TUs");
        std::printf("%s: first candidate 0 header at %.1f us, first refusal %.1f us later, at block %zu\n",
                    bench->scenario.c_str(), first_header, first_refusal - first_header, first_refused_block);
    } else if (own->overflow) {
        for (int candidate = 0; candidate < 2; candidate++)
            classify_overflow(candidate);
        check(refused[0] > 0, "candidate 0 overload refused blocks");
        check(refused[1] == 0, "candidate 1 had no block refused");
        counter_check(counter[0][8], refused[0], "overflow drops of candidate 0");
        counter_check(counter[0][8] + counter[1][8], model.overflows, "overflow drops");
        counter_check(counter[0][6] + counter[1][6], model.lost_tus, "TUs lost");
        counter_check(counter[0][5] + counter[1][5], model.damaged_tus, "TUs damaged");
        counter_check(counter[0][4] + counter[1][4], model.missing_blocks, "missing blocks");
        for (int k : {2, 3, 7})
            counter_check(counter[0][k] + counter[1][k], 0, "receive counter " + std::to_string(k));
        // every refusal falls inside the overload, none in the recovery traffic
        bool recovered = own->recovery_from > 0;
        for (size_t n = own->recovery_from; n < own->admissions.size(); n++)
            recovered = recovered && own->admissions[n].admitted;
        check(recovered, "no block refused in the traffic after the overload");
        std::printf("%s: first candidate 0 header at %.1f us, first refusal %.1f us later at block %zu, last "
                    "refusal at %.1f us; inbound high-water %u and %u words\n",
                    bench->scenario.c_str(), first_header, first_refusal - first_header, first_refused_block,
                    last_refusal, read_value(0x0300), read_value(0x0310));
    } else {
        replay_trace();
        check(refused[0] == 0, "candidate 0 had no block refused behind the select of engine 0");
        check(refused[1] > 0, "candidate 1 overfilled its store behind the select of engine 1");
        counter_check(counter[0][8], 0, "overflow drops of candidate 0");
        counter_check(counter[1][8], refused[1], "overflow drops of candidate 1");
        check(counter[1][6] > 0, "TUs of the refused blocks reported lost");
        counter_check(counter[0][6] + counter[1][6], model.lost_tus, "TUs lost");
        counter_check(counter[0][5] + counter[1][5], model.damaged_tus, "TUs damaged");
    }
}

// cases for defects seen at the pins
int pin_case_setup(const std::string &name, uint32_t seed) {
    std::mt19937 random(seed);
    TxConfig config;
    config.policy.kind = BlockPolicy::Fixed;

    if (name == "rx_stop_in_release") {
        // 500 TUs of candidate 0, then tags 500 to 511 in one 60-word block; the upstream clock
        // stops 15 to 60 words after its trailer and returns 5 us later
        config.policy.idle_words = 40;
        bench->transmitter = LinkTransmitter(config);
        bench->tolerant = true;
        add_link_tus(0, StimulusKind::Small, seed, 536);
        add_link_tus(1, StimulusKind::Small, seed + 1, 24);
        bench->recovery_from[0] = 512;
        uint64_t after_trailer = 15 + random() % 46;
        bench->steps = {{WaitAligned, 1000000}, {PushFrom, 500}, {WaitNs, 60000},
                        {ArmStop, int64_t(after_trailer)}, {PushFrom, 12}, {UpstreamStopDue, 5000},
                        {UpstreamRestart, 0}, {WaitAligned, 2000000}, {WaitNs, 20000},
                        {Push, 0}, {WaitDone, 3000000}};
        std::printf("%s: upstream clock stops %llu words after the trailer\n", name.c_str(),
                    (unsigned long long)after_trailer);
        return 0;
    }

    if (name == "short_blocks_behind_long") {
        // each 32x32 TU of candidate 0: a first block of 200 to 249 words, 4 to 8 blocks of 1 to
        // 3 words at once behind it, then the rest
        bench->transmitter = LinkTransmitter(config);
        StimulusConfig stimulus;
        stimulus.seed = seed;
        stimulus.tus = 64;
        std::vector<Tu> tus = generate(stimulus)[0];
        bench->steps = {{WaitAligned, 1000000}};
        for (Tu &tu : tus) {
            if (tu.desc.log2_size != 5 || bench->inputs[0].size() == 6)
                continue;
            tu.desc.tag = uint16_t(bench->inputs[0].size());
            InputTu input{tu.desc, tu_payload(tu)};
            std::vector<LinkWord> words = tu_words(input.words);
            std::vector<size_t> lengths(1);
            size_t shorts = 4 + random() % 5, short_words = 0;
            for (size_t n = 0; n < shorts; n++) {
                lengths.push_back(1 + random() % 3);
                short_words += lengths.back();
            }
            size_t longest = std::min<size_t>(249, words.size() - 1 - short_words);
            lengths[0] = 200 + random() % (longest - 199);
            std::vector<std::vector<LinkWord>> chunks;
            size_t position = 0;
            for (size_t length : lengths) {
                chunks.emplace_back(words.begin() + long(position), words.begin() + long(position + length));
                position += length;
            }
            chunks.emplace_back(words.begin() + long(position), words.end());
            bench->steps.push_back({Chunks, int64_t(bench->rounds.size())});
            bench->steps.push_back({WaitNs, 15000});
            bench->rounds.push_back(chunks);
            bench->inputs[0].push_back(input);
        }
        bench->steps.push_back({WaitDone, 100000});
        read_equal(0x0115, 0, kRxDomain);
        read_equal(0x0118, 0, kRxDomain);
        bench->steps.push_back({WaitHost, 100000});
        return 0;
    }

    if (name == "single_burst_32x32") {
        // 24 TUs of 32x32 of candidate 0, 6,168 words in back-to-back blocks of 256 from the
        // word after a training marker, so that no burst falls inside them
        bench->transmitter = LinkTransmitter(config);
        bench->timed = true;
        bench->against_inputs = true;
        StimulusConfig stimulus;
        stimulus.seed = seed;
        stimulus.tus = 96;
        std::vector<Tu> tus = generate(stimulus)[0];
        for (const Tu &tu : tus)
            if (tu.desc.log2_size == 5)
                add_input(0, tu);
        bench->steps = {{WaitAligned, 1000000}, {PushAtMarker, 0}, {WaitDone, 1000000}};
        for (int candidate = 0; candidate < 2; candidate++) {
            uint16_t base = uint16_t(0x0110 + 0x10 * candidate);
            read_model(base, [candidate] { return uint32_t(bench->transmitter.blocks_built(candidate)); }, kRxDomain);
            for (int k = 1; k < 9; k++)
                read_equal(uint16_t(base + k), 0, kRxDomain);
        }
        read_register(0x0300, Store, 0);
        bench->steps.push_back({WaitHost, 100000});
        return 0;
    }

    if (name == "usb_reset_strobes" || name == "usb_reset_late_clock") {
        // eight ECHO commands wait in the FT601 from power-up, with room for the answers
        bench->transmitter = LinkTransmitter(config);
        bench->power_up = LongReset | HostReady | ResetEdges | (name == "usb_reset_late_clock" ? UsbClockLate : 0);
        bench->timed = true;
        for (uint32_t n = 0; n < 8; n++) {
            bench->host_out.push_back(0x5EC00000u | n);
            bench->raw_responses.push_back(0x5EC00000u | n);
        }
        bench->steps = {{WaitHost, 200000}, {WaitNs, 10000}};
        return 0;
    }

    if (name == "trace_high_water_reset") {
        // every clock but the receive clock runs; HIGH_WATER read with no capture
        bench->transmitter = LinkTransmitter(config);
        bench->power_up = LongReset | UpstreamOff | ResetEdges;
        bench->steps = {{WaitNs, 20000}};
        read_equal(0x040A, 0);
        bench->steps.push_back({WaitHost, 100000});
        return 0;
    }
    return -1;
}

// the burst as sent: blocks of 256 but the last, each header right behind the previous trailer;
// then every header seen by the receive check and none refused
void burst_finish() {
    size_t payload = 0, blocks_sent = 0, next_header = 0, short_blocks = 0;
    bool back_to_back = true;
    for (size_t index = 0; index < bench->sent.size();) {
        if (!is_header(bench->sent[index])) {
            index++;
            continue;
        }
        BlockHeader header = decode_header(bench->sent[index]);
        back_to_back = back_to_back && (blocks_sent == 0 || index == next_header) && header.candidate == 0;
        short_blocks += header.length != kMaxPayload;
        payload += size_t(header.length);
        blocks_sent++;
        next_header = index + size_t(header.length) + 2;
        index = next_header;
    }
    check(bench->inputs[0].size() == 24 && bench->inputs[1].empty() && payload == 6168 &&
              blocks_sent == 25 && short_blocks == 1 && back_to_back,
          "24 TUs of 32x32 sent as 6,168 words in 25 back-to-back blocks of candidate 0, sent " +
              std::to_string(bench->inputs[0].size()) + " TUs, " + std::to_string(payload) + " words, " +
              std::to_string(blocks_sent) + " blocks" + (back_to_back ? "" : ", not back to back"));

    // the netlist keeps no probe of the receive check either
    if (bench->bus_probe) {
        uint32_t blocks = uint32_t(bench->transmitter.blocks_built(0));
        check(bench->headers[0] == blocks && bench->headers[1] == 0,
              "the receive check saw " + std::to_string(bench->headers[0]) + " headers of candidate 0 and " +
                  std::to_string(bench->headers[1]) + " of candidate 1, against " + std::to_string(blocks) + " and 0");
        check(bench->refused[0] + bench->refused[1] == 0,
              "no block refused, " + std::to_string(bench->refused[0]) + " and " + std::to_string(bench->refused[1]) +
                  " were");
        std::printf("%s: candidate 0, %zu headers over %.1f us, %zu refused; inbound high-water %u words\n",
                    bench->scenario.c_str(), bench->headers[0], bench->last_header - bench->first_header,
                    bench->refused[0], read_value(0x0300));
    }
}

// 1080p60 4:2:0 gives each candidate 194,400 groups in 16.67 ms, which is 2,000,000 link words
const uint64_t kFrameGroups = 194400;
const uint64_t kFrameWords = 2000000;
const double kWordNs = 25.0 / 3.0;
const size_t kFrameShortTus = 100;

// Every result must leave within this time of its TU's offer: the 12,288 words that one
// candidate's block store, inbound FIFO, tile and level buffers and outbound FIFO hold, drained at
// half the link's payload rate, with the last upstream blocks and the transmit link's refusal.
const double kResultBoundNs = 225000;

double now_ns() {
    const VerilatedContext *context = Verilated::threadContextp();
    return double(context->time()) * std::pow(10.0, context->timeprecision() + 9);
}

int frame_setup(const std::string &name, uint32_t seed, int tus) {
    if (name != "frame_1080p")
        return -1;
    TxConfig config;
    config.policy.kind = BlockPolicy::Fixed;
    bench->transmitter = LinkTransmitter(config);
    bench->frame = true;
    bench->timed = true;
    bench->against_inputs = true;

    // each TU is due once its last group is, so both candidates run at the frame's group rate
    StimulusConfig stimulus;
    stimulus.kind = StimulusKind::Frame;
    stimulus.seed = seed;
    std::array<std::vector<Tu>, 2> streams = generate(stimulus);
    size_t count = tus > 0 ? size_t(tus) : kFrameShortTus;
    uint64_t groups[2] = {0, 0};
    for (int candidate = 0; candidate < 2; candidate++)
        for (const Tu &tu : streams[candidate]) {
            if (bench->inputs[candidate].size() == count)
                break;
            add_input(candidate, tu);
            int size = 1 << tu.desc.log2_size;
            groups[candidate] += uint64_t(size * size / 16);
            bench->due_word[candidate].push_back((groups[candidate] * kFrameWords + kFrameGroups - 1) / kFrameGroups);
        }
    uint64_t last_due = std::max(bench->due_word[0].back(), bench->due_word[1].back());
    bool whole = bench->inputs[0].size() == streams[0].size() && bench->inputs[1].size() == streams[1].size();
    if (whole)
        check(groups[0] == kFrameGroups && groups[1] == kFrameGroups, "194,400 groups in each candidate's frame");
    std::printf("%s: %s, %zu and %zu TUs of %llu and %llu groups, offered over %.1f us\n", name.c_str(),
                whole ? "whole frame" : "first TUs of the frame", bench->inputs[0].size(), bench->inputs[1].size(),
                (unsigned long long)groups[0], (unsigned long long)groups[1], double(last_due) * kWordNs / 1000);

    bench->steps = {{WaitAligned, 1000000}, {PaceFrame, 0},
                    {WaitDone, int64_t(double(last_due) * kWordNs) + 1000000}};
    for (int candidate = 0; candidate < 2; candidate++) {
        uint16_t base = uint16_t(0x0110 + 0x10 * candidate);
        read_model(base, [candidate] { return uint32_t(bench->transmitter.blocks_built(candidate)); }, kRxDomain);
        for (int k = 1; k < 9; k++)
            read_equal(uint16_t(base + k), 0, kRxDomain);
    }
    for (uint16_t address : {0x0300, 0x0301, 0x0310, 0x0311})
        read_register(address, Store, 0);
    bench->steps.push_back({WaitHost, 100000});
    return 0;
}

// TUs whose time has come go to the upstream transmitter
void pace_frame() {
    uint64_t word = bench->sent.size() - bench->pace_start;
    double now = now_ns();
    bool left = false;
    for (int candidate = 0; candidate < 2; candidate++) {
        size_t &next = bench->released[candidate];
        const std::vector<uint64_t> &due = bench->due_word[candidate];
        for (; next < due.size() && due[next] <= word; next++) {
            bench->transmitter.push(candidate, bench->pending[candidate][next]);
            bench->offered_ns[candidate].push_back(now);
        }
        left = left || next < due.size();
    }
    if (!left) {
        bench->pacing = false;
        bench->pending[0].clear();
        bench->pending[1].clear();
    }
}

void frame_finish() {
    const char *name = bench->scenario.c_str();
    uint32_t marks[4];
    const uint16_t mark_address[4] = {0x0300, 0x0301, 0x0310, 0x0311};
    for (int k = 0; k < 4; k++) {
        marks[k] = read_value(mark_address[k]);
        uint32_t depth = k % 2 ? 1024 : 2048;
        char text[96];
        std::snprintf(text, sizeof text, "high-water mark %04x read and below the FIFO depth of %u words",
                      unsigned(mark_address[k]), depth);
        check(marks[k] < depth, text);
    }
    std::printf("%s: inbound high-water %u and %u words of 2048, outbound %u and %u of 1024\n", name, marks[0],
                marks[2], marks[1], marks[3]);

    // the netlist keeps no probe of the receive check
    if (bench->bus_probe) {
        for (int candidate = 0; candidate < 2; candidate++)
            check(bench->headers[candidate] == bench->transmitter.blocks_built(candidate),
                  "the receive check saw every block of candidate " + std::to_string(candidate));
        check(bench->refused[0] + bench->refused[1] == 0, "no block refused");
        std::printf("%s: headers seen %zu and %zu of %llu and %llu blocks sent, %zu and %zu refused\n", name,
                    bench->headers[0], bench->headers[1], (unsigned long long)bench->transmitter.blocks_built(0),
                    (unsigned long long)bench->transmitter.blocks_built(1), bench->refused[0], bench->refused[1]);
    }

    // results in TU order, each against the offer of its TU
    double last_due_ns = 0, last_result_ns = 0, worst = 0;
    int worst_candidate = 0;
    size_t worst_tu = 0;
    for (int candidate = 0; candidate < 2; candidate++) {
        const std::vector<double> &offered = bench->offered_ns[candidate];
        const std::vector<double> &result = bench->result_ns[candidate];
        check(offered.size() == bench->inputs[candidate].size() && result.size() == offered.size(),
              "candidate " + std::to_string(candidate) + " every TU offered and its result out, " +
                  std::to_string(result.size()) + " of " + std::to_string(offered.size()));
        last_due_ns = std::max(last_due_ns, double(bench->due_word[candidate].back()) * kWordNs);
        if (!result.empty())
            last_result_ns = std::max(last_result_ns, result.back() - bench->pace_start_ns);
        for (size_t n = 0; n < std::min(offered.size(), result.size()); n++)
            if (result[n] - offered[n] > worst) {
                worst = result[n] - offered[n];
                worst_candidate = candidate;
                worst_tu = n;
            }
    }
    std::string bound = std::to_string(int(kResultBoundNs / 1000)) + " us";
    check(worst <= kResultBoundNs, "every result out within " + bound + " of its TU's offer");
    check(last_result_ns <= last_due_ns + kResultBoundNs, "last result out within " + bound + " of the frame's end");
    std::printf("%s: last result out %.1f us after the frame start, %.1f us after its end at %.1f us, margin "
                "%.1f us to the bound of %s\n",
                name, last_result_ns / 1000, (last_result_ns - last_due_ns) / 1000, last_due_ns / 1000,
                (last_due_ns + kResultBoundNs - last_result_ns) / 1000, bound.c_str());
    std::printf("%s: longest time from offer to result %.1f us, candidate %d TU %zu\n", name, worst / 1000,
                worst_candidate, worst_tu);

    // with +plant_drop one TU goes missing from the model side, which the comparison must report
    if (bench->plant_drop && bench->inputs[0].size() > 1) {
        size_t dropped = bench->inputs[0].size() / 2;
        bench->inputs[0].erase(bench->inputs[0].begin() + long(dropped));
        std::printf("%s: planted drop of input %zu of candidate 0 from the model side\n", name, dropped);
    }
}

}  // namespace

extern "C" {

// tus sets the length of full_rate_4x4 and frame_1080p, and is 0 for their defaults
int tb_setup(const char *scenario, int seed, int tus) {
    bench = new Bench;
    bench->scenario = scenario;
    bench->epochs.push_back(default_tables());
    std::string name = scenario;
    if (own_setup(name, uint32_t(seed)) == 0)
        return 0;
    if (pin_case_setup(name, uint32_t(seed)) == 0)
        return 0;
    if (frame_setup(name, uint32_t(seed), tus) == 0)
        return 0;

    TxConfig config;
    if (name == "clean" || name == "matched") {
        config.policy.kind = BlockPolicy::Random;
        config.policy.seed = uint32_t(seed);
    } else if (name == "faults") {
        // idle words keep a candidate that runs alone below the core-side rate
        config.policy.idle_words = 40;
        config.faults = {parse_fault("payload-bit:0:3:17:5"), parse_fault("header-bit:1:4:40"),
                         parse_fault("trailer-flag:0:6"), parse_fault("drop:1:7"),
                         parse_fault("skip-sequence:0:9:2"), parse_fault("payload-error:1:10")};
    } else if (name == "full_rate_4x4") {
        config.policy.kind = BlockPolicy::Fixed;
    } else if (name == "clock_stop" || name == "short_stop" || name == "drift" || name == "table_commit" ||
               name == "resets" || name == "stall_256" || name == "trace" || name == "registers") {
        config.policy.kind = BlockPolicy::Fixed;
    } else if (name == "trace_usb_reset" || name == "trace_wrap") {
        config.policy.kind = BlockPolicy::Fixed;
    } else {
        return 1;
    }
    bench->transmitter = LinkTransmitter(config);

    int full_rate_tus = tus > 0 ? tus : 400;
    if (name == "full_rate_4x4") {
        add_tus(StimulusKind::Small, uint32_t(seed), full_rate_tus);
    } else if (name == "clean" || name == "drift" || name == "matched") {
        add_tus(StimulusKind::Mixed, uint32_t(seed), 24);
    } else if (name == "stall_256") {
        add_tus(StimulusKind::Small, uint32_t(seed), 700);
    } else if (name == "resets" || name == "table_commit" || name == "clock_stop" || name == "short_stop" ||
               name == "trace") {
        add_tus(StimulusKind::Mixed, uint32_t(seed), 120);
    } else if (name == "trace_usb_reset" || name == "trace_wrap") {
        add_tus(StimulusKind::Mixed, uint32_t(seed), 120);
    } else if (name == "faults") {
        add_tus(StimulusKind::Edge, uint32_t(seed), 0);
    } else {
        add_tus(StimulusKind::Mixed, uint32_t(seed), 24);
    }

    if (name == "clock_stop") {
        // the upstream board resets in mid-TU and its clock stops for longer than the monitor window
        bench->tolerant = true;
        bench->steps = {{WaitNs, 30000}, {UpstreamStopNs, 20000}, {UpstreamRestart, 0},
                        {WaitRealigned, 1000000}};
    } else if (name == "short_stop") {
        // a stop shorter than the monitor window, with the upstream gearing two bits away
        bench->tolerant = true;
        bench->steps = {{WaitNs, 30000}, {UpstreamStopNs, 500}, {UpstreamSlipBits, 2}, {UpstreamRestart, 0},
                        {WaitRealigned, 1000000}};
    } else if (name == "drift") {
        bench->steps = {{UpstreamPpm, 150}};
    } else if (name == "table_commit") {
        // a luma significance rate changes in both engines while TUs are in flight
        bench->per_epoch = true;
        Tables changed = default_tables();
        changed.component[0].sig[1] = uint16_t(changed.component[0].sig[1] + 300);
        bench->epochs.push_back(changed);
        bench->steps = {{WaitNs, 20000},
                        {HostWrite, 0x1101, changed.component[0].sig[1]},
                        {HostWrite, 0x2101, changed.component[0].sig[1]},
                        {HostWrite, 0x1000, 1}, {HostWrite, 0x2000, 1},
                        {HostRead, 0x1000}, {HostRead, 0x2000}, {WaitHost, 100000}};
    } else if (name == "resets") {
        // each domain alone in mid-traffic, with a register access right behind its release
        bench->tolerant = true;
        bench->steps = {{WaitNs, 15000}, {HostWrite, 0x0003, 1}, {WaitHost, 100000}, {WaitNs, 2000},
                        {HostWrite, 0x0003, 0}, {HostRead, 0x0004}, {WaitHost, 100000},
                        {WaitNs, 10000}, {HostWrite, 0x0003, 2}, {WaitHost, 100000}, {WaitNs, 2000},
                        {HostWrite, 0x0003, 0}, {HostRead, 0x0004}, {WaitHost, 100000},
                        {WaitNs, 10000}, {HostWrite, 0x0003, 4}, {WaitHost, 100000}, {WaitNs, 2000},
                        {HostWrite, 0x0003, 0}, {HostRead, 0x0004}, {WaitHost, 100000},
                        {WaitNs, 10000}, {HostWrite, 0x0003, 8}, {WaitNs, 5000},
                        {HostRead, 0x0000}, {WaitHost, 100000}};
    } else if (name == "stall_256") {
        // the transmit side is held in reset until 256 TUs are resident in a level buffer
        bench->tolerant = true;
        bench->steps = {{HostWrite, 0x0003, 2}, {WaitHost, 100000}, {WaitNs, 45000},
                        {HostWrite, 0x0003, 0}, {WaitHost, 100000}};
    }
    if (name == "faults") {
        bench->steps = {{WaitDone, 3000000}};
        for (int k = 0; k < 10; k++) {
            bench->steps.push_back({HostRead, 0x0110 + k});
            bench->steps.push_back({HostRead, 0x0120 + k});
        }
        bench->steps.push_back({WaitHost, 100000});
    }
    // a long run gets 200 ns per TU to finish, 2.4 times its time at the full link rate
    if (name == "full_rate_4x4")
        bench->steps = {{WaitDone, std::max<int64_t>(3000000, int64_t(full_rate_tus) * 200)}, {HostRead, 0x0300}, {HostRead, 0x0301}, {HostRead, 0x0310},
                        {HostRead, 0x0311}, {WaitHost, 100000}};

    if (name == "registers") {
        registers_steps();
        return 0;
    }

    if (name == "trace_usb_reset" || name == "trace_wrap") {
        trace_reset_steps(name);
        return 0;
    }

    if (name == "trace") {
        // capture the whole run into the SDRAM ring, read it back and replay it against the model
        bench->steps = {{WaitNs, 260000}, {HostWrite, 0x0400, 1}, {WaitHost, 100000}, {Push, 0},
                        {WaitDone, 3000000}, {WaitNs, 5000}, {HostWrite, 0x0400, 2}, {WaitHost, 100000},
                        {WaitNs, 5000}, {HostRead, 0x0400}, {HostRead, 0x0407}, {WaitHost, 100000},
                        {TraceRead, 0}, {WaitHost, 2000000}};
        for (int candidate = 0; candidate < 2; candidate++) {
            EngineConfig engine;
            engine.engine = candidate;
            EngineStage stage(engine);
            for (const auto &words : bench->pending[candidate])
                stage.push(words);
            for (uint64_t record : stage.trace())
                bench->trace_expected.push_back(record);
        }
        bench->steps.push_front({WaitAligned, 1000000});
        return 0;
    }

    // traffic starts once the receiver has trained on the preamble; runs with
    // a disturbance keep their last quarter back until the link has recovered
    if (bench->tolerant) {
        for (int candidate = 0; candidate < 2; candidate++)
            bench->recovery_from[candidate] = bench->inputs[candidate].size() - bench->inputs[candidate].size() / 4;
        bench->steps.push_back({WaitNs, 20000});
        bench->steps.push_back({WaitAligned, 2000000});
        bench->steps.push_back({Push, 0});
        bench->steps.push_front({Push, int64_t(bench->inputs[0].size() - bench->inputs[0].size() / 4)});
    } else {
        bench->steps.push_front({Push, 0});
    }
    bench->steps.push_front({WaitAligned, 1000000});
    bench->steps.push_back({WaitDone, 3000000});
    return 0;
}

uint64_t tb_upstream_word() {
    if (bench->pacing)
        pace_frame();
    if (!bench->chunks.empty() && !bench->transmitter.busy()) {
        bench->transmitter.push(0, bench->chunks.front());
        bench->chunks.pop_front();
    }
    uint64_t word = bench->transmitter.next();

    // the transmitter builds its next block right behind the marker's last word
    if (bench->push_at_marker && word == kMarkWord1 && !bench->sent.empty() && bench->sent.back() == kMarkWord1) {
        bench->push_at_marker = false;
        for (int candidate = 0; candidate < 2; candidate++) {
            for (const auto &words : bench->pending[candidate])
                bench->transmitter.push(candidate, words);
            bench->pending[candidate].clear();
        }
    }

    // the trailer of the watched block sets the stop
    if (bench->parse_left > 0) {
        bench->parse_left--;
    } else if (is_header(word)) {
        BlockHeader header = decode_header(word);
        bench->parse_left = size_t(header.length) + 1;
        if (header.candidate == bench->stop_candidate && bench->stop_at == 0)
            bench->stop_at = bench->sent.size() + bench->parse_left + 1 + bench->stop_words;
    }
    bench->sent.push_back(word);
    return word;
}

int tb_stop_due(int64_t wire_words) {
    return bench->stop_at != 0 && uint64_t(wire_words) >= bench->stop_at;
}

void tb_upstream_restart(int64_t wire_words) {
    bench->halts.push_back({bench->sent.size(), uint64_t(wire_words)});
    bench->parse_left = 0;
    bench->transmitter.restart();
}

void tb_accepted(int candidate, int rep, int seq) {
    bench->accepted.insert({candidate, rep, seq});
}

void tb_outbound(int candidate, uint64_t word) {
    RecordFields record = decode_record(word);
    int count = record.lost ? record.cost_mantissa : 1;
    for (int n = 0; n < count; n++)
        bench->outbound[candidate].insert(uint16_t(record.tag + n));
}

void tb_plant_drop() {
    bench->plant_drop = true;
}

int tb_power_up() {
    return bench->power_up;
}

// the first of each kind fails at once, and the finish gives the count
void tb_usb_reset_fault(const char *name, double time_us) {
    if (bench->usb_faults[name]++ == 0) {
        char text[120];
        std::snprintf(text, sizeof text, "%s at %.3f us, while the usb domain is in reset", name, time_us);
        check(false, text);
    }
}

void tb_downstream_word(uint64_t word) {
    static const bool dump = std::getenv("TB_DUMP") != nullptr;
    static uint64_t count = 0;
    if (dump && count++ < 40000)
        std::printf("down %016llx\n", (unsigned long long)word);
    bench->downstream.push(word);
    if (bench->frame)
        for (int candidate = 0; candidate < 2; candidate++) {
            const std::vector<LinkWord> &output = bench->downstream.output(candidate);
            for (; bench->scanned[candidate] < output.size(); bench->scanned[candidate]++)
                if (output[bench->scanned[candidate]].eot)
                    bench->result_ns[candidate].push_back(now_ns());
        }
    if (bench->downstream.counters().restarts != bench->downstream_restart_count) {
        bench->downstream_restart_count = bench->downstream.counters().restarts;
        for (int candidate = 0; candidate < 2; candidate++)
            bench->downstream_restarts[candidate].push_back(bench->downstream.output(candidate).size());
    }
}

int tb_host_busy() {
    return int(bench->host_out.size() + bench->reads.size() + bench->trace_wanted);
}

int tb_host_pending() {
    return int(bench->host_out.size());
}

unsigned tb_host_peek() {
    return bench->host_out.empty() ? 0u : bench->host_out.front();
}

unsigned tb_host_word() {
    unsigned word = tb_host_peek();
    if (!bench->host_out.empty())
        bench->host_out.pop_front();
    return word;
}

void tb_host_response(unsigned word) {
    // a refused TRACE command is answered by its header alone
    if (bench->read_header_due) {
        bench->read_header_due = false;
        check((word >> 28) == 0x2, "no words behind a refused TRACE command");
    }
    if (!bench->trace_refused.empty() && !bench->trace_wanted && bench->host_in.empty() && (word >> 28) == 0x4) {
        char name[80];
        std::snprintf(name, sizeof name, "TRACE answered %08x, expected %08x", word, bench->trace_refused.front());
        check(word == bench->trace_refused.front(), name);
        bench->trace_refused.pop_front();
        bench->read_header_due = true;
        return;
    }
    if (!bench->raw_responses.empty() && bench->host_in.empty() && ((word >> 28) == 0x5 || (word >> 28) == 0xF || (word >> 28) == 0x3)) {
        char name[64];
        std::snprintf(name, sizeof name, "response %08x, expected %08x", word, bench->raw_responses.front());
        check(word == bench->raw_responses.front(), name);
        bench->raw_responses.pop_front();
        return;
    }
    if (bench->trace_wanted && !bench->trace_header && (word >> 28) == 0x4) {
        bench->trace_header = true;
        check(((word >> 24) & 0xF) == 0, "trace readback accepted");
        if (((word >> 24) & 0xF) != 0)
            bench->trace_wanted = 0;
        return;
    }
    if (bench->trace_header && bench->trace_wanted) {
        bench->trace_words.push_back(word);
        bench->trace_wanted--;
        return;
    }
    bench->host_in.push_back(word);
    size_t size = bench->host_in.size();
    if (size >= 2 && (bench->host_in[size - 2] >> 28) == 0x2 && !bench->reads.empty()) {
        uint32_t header = bench->host_in[size - 2];
        Read read = bench->reads.front();
        bench->reads.pop_front();
        check((header & 0xFFFF) == read.address, "read response address");
        char name[16];
        std::snprintf(name, sizeof name, "%04x", read.address);
        if (read.expect != Store) {
            uint32_t expected = read.value ? read.value() : read.data;
            if (read.expect == Same)
                expected = bench->read_values.count(name) ? bench->read_values[name] : ~word;
            bool good = read.expect == NotZero ? (word & read.mask) != 0 : (word & read.mask) == (expected & read.mask);
            char description[128];
            if (read.expect == NotZero)
                std::snprintf(description, sizeof description, "register %s reads %08x, expected not zero", name, word);
            else
                std::snprintf(description, sizeof description, "register %s reads %08x, expected %08x under %08x",
                              name, word, expected, read.mask);
            check(good, description);
        }
        bench->read_values[name] = word;
        bench->reads_done++;
        static const bool dump = std::getenv("TB_DUMP") != nullptr;
        if (!bench->timed || dump)
            std::printf("%s: register %s = %08x\n", bench->scenario.c_str(), name, word);
        bench->host_in.clear();
    }
}

void tb_admission(int candidate, int admitted, double time_us) {
    if (own)
        own->admissions.push_back({candidate, admitted != 0, time_us});
    bench->last_candidate = candidate & 1;
    bench->headers[candidate & 1]++;
    bench->refused[candidate & 1] += admitted == 0;
    if (bench->first_header < 0)
        bench->first_header = time_us;
    bench->last_header = time_us;
}

// the open block was refused at the word that would overrun its store
void tb_admission_withdrawn() {
    if (own && !own->admissions.empty())
        own->admissions.back().admitted = false;
    if (!own && bench->last_header >= 0)
        bench->refused[bench->last_candidate]++;
}

void tb_stall_seen() {
    bench->stall_seen = true;
}

int tb_command(uint64_t *argument) {
    while (!bench->steps.empty() && (bench->steps.front().command == Push ||
                                     bench->steps.front().command == PushFrom ||
                                     bench->steps.front().command == ArmStop ||
                                     bench->steps.front().command == Chunks ||
                                     bench->steps.front().command == PushAtMarker ||
                                     bench->steps.front().command == PaceFrame ||
                                     bench->steps.front().command == HostWrite ||
                                     bench->steps.front().command == HostRead ||
                                     bench->steps.front().command == HostRaw ||
                                     bench->steps.front().command == TraceRead ||
                                     bench->steps.front().command == TraceRefused ||
                                     own_step(bench->steps.front().command))) {
        Step host = bench->steps.front();
        if (own_step(host.command)) {
            run_own_step(host);
            bench->steps.pop_front();
            continue;
        }
        if (host.command == PushFrom) {
            int candidate = int(host.argument >> 32);
            auto &pending = bench->pending[candidate];
            size_t count = std::min(pending.size(), size_t(host.argument & 0xFFFFFFFF));
            for (size_t n = 0; n < count; n++)
                bench->transmitter.push(candidate, pending[n]);
            pending.erase(pending.begin(), pending.begin() + long(count));
            bench->steps.pop_front();
            continue;
        }
        if (host.command == ArmStop) {
            bench->stop_candidate = int(host.argument >> 32);
            bench->stop_words = uint64_t(host.argument & 0xFFFFFFFF);
            bench->stop_at = 0;
            bench->steps.pop_front();
            continue;
        }
        if (host.command == Chunks) {
            for (const auto &chunk : bench->rounds[size_t(host.argument)])
                bench->chunks.push_back(chunk);
            bench->steps.pop_front();
            continue;
        }
        if (host.command == PushAtMarker) {
            bench->push_at_marker = true;
            bench->steps.pop_front();
            continue;
        }
        if (host.command == PaceFrame) {
            bench->pacing = true;
            bench->pace_start = bench->sent.size();
            bench->pace_start_ns = now_ns();
            bench->steps.pop_front();
            continue;
        }
        if (host.command != Push)
            bench->headers_sent++;
        if ((host.command == HostWrite || host.command == HostRead) && bench->timed && bench->bus_probe)
            bench->accesses.push_back({uint16_t(host.argument), host.command == HostWrite, host.latency_min,
                                       host.latency_max});
        if (host.command == HostWrite) {
            bench->host_out.push_back(0x10000000u | uint32_t(host.argument & 0xFFFF));
            bench->host_out.push_back(host.data);
            // a usb reset pulse and a write of the host status restart the command count
            if (host.argument == 0x0500 || (host.argument == 0x0003 && (host.data & 0x8)))
                bench->headers_sent = 0;
            bench->steps.pop_front();
            continue;
        }
        if (host.command == HostRaw) {
            bench->host_out.push_back(uint32_t(host.argument));
            if (host.data)
                bench->raw_responses.push_back(host.data);
            bench->steps.pop_front();
            continue;
        }
        if (host.command == TraceRead) {
            uint32_t count = host.argument > 0 ? uint32_t(host.argument) : uint32_t(bench->trace_expected.size() * 2);
            bench->host_out.push_back(0x40000000u | (count & 0xFFFF));
            bench->trace_wanted = count;
            bench->trace_header = false;
            bench->steps.pop_front();
            continue;
        }
        if (host.command == TraceRefused) {
            bench->host_out.push_back(0x40000000u | uint32_t(host.argument & 0xFFFF));
            bench->trace_refused.push_back(0x41000000u | uint32_t(host.argument & 0xFFFF));
            bench->steps.pop_front();
            continue;
        }
        if (host.command == HostRead) {
            bench->host_out.push_back(0x20000000u | uint32_t(host.argument & 0xFFFF));
            bench->reads.push_back({uint16_t(host.argument), host.expect,
                                    host.commands ? bench->headers_sent : host.data, host.mask, host.value});
            bench->steps.pop_front();
            continue;
        }
        // a push of n TUs per candidate, or of all that are pending
        for (int candidate = 0; candidate < 2; candidate++) {
            auto &pending = bench->pending[candidate];
            size_t count = host.argument > 0 ? std::min(pending.size(), size_t(host.argument)) : pending.size();
            for (size_t n = 0; n < count; n++)
                bench->transmitter.push(candidate, pending[n]);
            pending.erase(pending.begin(), pending.begin() + long(count));
        }
        bench->steps.pop_front();
    }
    if (bench->steps.empty())
        return Done;
    Step step = bench->steps.front();
    bench->steps.pop_front();
    // the host gives up the reply in progress when its USB link goes down
    if (step.command == UsbStopNs && bench->trace_wanted) {
        bench->trace_abandoned = bench->trace_words.size();
        bench->trace_words.clear();
        bench->trace_wanted = 0;
        bench->trace_header = false;
    }
    if (step.command == SampleTest) {
        bench->test_expected = step.data;
        bench->test_mask = step.mask;
    }
    *argument = uint64_t(step.argument);
    return step.command;
}

void tb_test_pins(int value) {
    char name[64];
    std::snprintf(name, sizeof name, "test header %02x, expected %02x under %02x", unsigned(value) & 0xFF,
                  bench->test_expected, bench->test_mask);
    check((uint32_t(value) & bench->test_mask) == (bench->test_expected & bench->test_mask), name);
}

void tb_no_bus_probe() {
    bench->bus_probe = false;
}

// every register bus access in command order, with its acknowledge time
void tb_bus_access(int address, int write, int latency) {
    if (!bench->timed)
        return;
    char name[96];
    if (bench->accesses.empty()) {
        std::snprintf(name, sizeof name, "bus access %04x not sent by the host", unsigned(address));
        check(false, name);
        return;
    }
    Access access = bench->accesses.front();
    bench->accesses.pop_front();
    std::snprintf(name, sizeof name, "bus access %04x %s in command order", unsigned(address),
                  write ? "write" : "read");
    check(access.address == uint16_t(address) && access.write == bool(write), name);
    if (access.latency_min == 0)
        return;
    bench->accesses_timed++;
    static const bool dump = std::getenv("TB_DUMP") != nullptr;
    if (dump)
        std::printf("%s: bus %s %04x acknowledged after %d cycles\n", bench->scenario.c_str(),
                    write ? "write" : "read", unsigned(address), latency);
    std::snprintf(name, sizeof name, "%s of %04x acknowledged after %d cycles, expected %d to %d",
                  write ? "write" : "read", unsigned(address), latency, access.latency_min, access.latency_max);
    check(latency >= access.latency_min && latency <= access.latency_max, name);
}

void tb_event(const char *name, double time_ns) {
    bench->events.push_back({name, time_ns});
}

int tb_done() {
    if (own)
        return own_done();
    size_t expected = bench->inputs[0].size() + bench->inputs[1].size();
    if (!bench->tolerant && !bench->transmitter.busy() && bench->pending[0].empty()) {
        expected = 0;
        for (int candidate = 0; candidate < 2; candidate++)
            for (const LinkWord &word : model_receiver().output(candidate))
                expected += word.sot;
    }
    size_t records = 0;
    for (int candidate = 0; candidate < 2; candidate++)
        for (const LinkWord &word : bench->downstream.output(candidate))
            records += word.sot;
    bool idle = !bench->transmitter.busy() && bench->pending[0].empty();
    // a run with losses ends once the output has been quiet for 100 us
    bench->quiet = records == bench->last_records && idle ? bench->quiet + 1 : 0;
    bench->last_records = records;
    return idle && (records >= expected || (bench->tolerant && bench->quiet >= 20));
}

int tb_finish() {
    for (const auto &counter : counter_list(bench->downstream.counters()))
        if (counter.second)
            std::printf("%s: downstream %s %llu\n", bench->scenario.c_str(), counter.first.c_str(),
                        (unsigned long long)counter.second);
    if (bench->scenario == "clock_stop" || bench->scenario == "short_stop") {
        double start = -1, realigned = -1;
        for (const auto &event : bench->events) {
            if (event.first == "upstream_start")
                start = event.second;
            if (event.first == "realigned" && start >= 0)
                realigned = event.second;
        }
        check(start >= 0 && realigned >= 0 && realigned - start < 1000.0, "realigned within 1 ms of clock return");
        std::printf("%s: realigned %.1f us after the clock returned\n", bench->scenario.c_str(), realigned - start);
    }
    if (bench->scenario == "trace") {
        Replay result = replay(bench->trace_expected);
        size_t matched = result.matched, mismatched = result.mismatched, unknown = result.unknown;
        std::vector<uint64_t>(&read_order)[2] = result.read_order;
        std::vector<uint64_t>(&model_order)[2] = result.model_order;
        check(bench->trace_words.size() == bench->trace_expected.size() * 2, "trace read back in full");
        check(matched == bench->trace_expected.size() && mismatched == 0 && unknown == 0, "trace replays identically");
        check(read_order[0] == model_order[0] && read_order[1] == model_order[1],
              "trace records in the model's order for each engine");
        for (size_t n = 0; n < 6 && n + 1 < bench->trace_words.size(); n += 2)
            std::printf("  read %08x %08x, expected record %zu %016llx\n", bench->trace_words[n],
                        bench->trace_words[n + 1], n / 2,
                        (unsigned long long)(n / 2 < bench->trace_expected.size() ? bench->trace_expected[n / 2] : 0));
        std::printf("trace: %zu records expected, %zu words read, %zu matched, %zu differ, %zu unknown\n",
                    bench->trace_expected.size(), bench->trace_words.size(), matched, mismatched, unknown);
    }
    if (bench->scenario == "trace_usb_reset" || bench->scenario == "trace_wrap") {
        // the tail of the trace was read first
        if (bench->trace_tail && bench->trace_words.size() > bench->trace_tail)
            std::rotate(bench->trace_words.begin(), bench->trace_words.begin() + long(bench->trace_tail),
                        bench->trace_words.end());
        check_replay(bench->scenario == "trace_wrap");
        check(bench->trace_refused.empty(), "every refused TRACE command answered");
        if (bench->scenario == "trace_usb_reset")
            check(bench->trace_abandoned > 0 && bench->trace_abandoned < bench->trace_expected.size() * 2,
                  "usb reset in mid-readback");
    }
    if (bench->scenario == "stall_256")
        check(bench->stall_seen, "engine stalled with 256 TUs resident");
    if (bench->scenario == "full_rate_4x4")
        for (const char *name : {"0300", "0301", "0310", "0311"})
            check(bench->read_values.count(name) && bench->read_values[name] < 2048,
                  std::string("high-water mark ") + name + " read and below the FIFO depth");
    if (bench->scenario == "resets")
        check(bench->read_values.count("0000") && bench->read_values["0000"] == 0x52444F51,
              "ID read after the usb reset");
    for (const auto &fault : bench->usb_faults)
        std::printf("%s: %s %d times while the usb domain was in reset\n", bench->scenario.c_str(),
                    fault.first.c_str(), fault.second);
    if (bench->timed) {
        check(bench->reads.empty(), "every register read answered");
        check(bench->accesses.empty(), "every register access seen on the bus");
        check(bench->raw_responses.empty(), "every echo and error response received");
        std::printf("%s: %d register reads, %d acknowledge times checked%s\n", bench->scenario.c_str(),
                    bench->reads_done, bench->accesses_timed,
                    bench->bus_probe ? "" : " (no register bus probe in the netlist)");
    }
    if (bench->scenario == "single_burst_32x32")
        burst_finish();
    if (bench->frame)
        frame_finish();
    if (own)
        own_finish();
    else if (bench->tolerant)
        account_finish();
    else
        for (int candidate = 0; candidate < 2; candidate++) {
            if (bench->per_epoch || bench->against_inputs)
                compare_candidate(candidate);
            else
                compare_exact(candidate);
        }
    for (const auto &event : bench->events)
        std::printf("%s: event %s at %.1f us\n", bench->scenario.c_str(), event.first.c_str(), event.second);
    std::printf("%s: %d passed, %d failed\n", bench->scenario.c_str(), bench->passed, bench->failed);
    return bench->failed ? 1 : 0;
}

}
