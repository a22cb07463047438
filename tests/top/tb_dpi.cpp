#include "rdoq/link.h"
#include "rdoq/model.h"
#include "rdoq/stimulus.h"

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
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
};

struct Step {
    int command;
    int64_t argument;
    uint32_t data = 0;
};

struct Read {
    uint16_t address;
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

void add_tus(StimulusKind kind, uint32_t seed, int count) {
    StimulusConfig config;
    config.kind = kind;
    config.seed = seed;
    config.tus = count;
    std::array<std::vector<Tu>, 2> streams = generate(config);
    for (int candidate = 0; candidate < 2; candidate++) {
        uint16_t tag = uint16_t(bench->inputs[candidate].size());
        for (Tu &tu : streams[candidate]) {
            if (count > 0 && int(bench->inputs[candidate].size()) >= count)
                break;
            tu.desc.tag = tag++;
            InputTu input;
            input.desc = tu.desc;
            input.words = tu_payload(tu);
            bench->pending[candidate].push_back(tu_words(input.words));
            bench->inputs[candidate].push_back(input);
        }
    }
}

// the downstream TU stream of one candidate, split into record and level words
struct OutputTu {
    RecordFields record;
    std::vector<uint64_t> words;
    bool downstream_gap = false;
};

std::vector<OutputTu> split(const std::vector<LinkWord> &words) {
    std::vector<OutputTu> tus;
    for (const LinkWord &word : words) {
        if (word.lost) {
            // a gap seen by the downstream receiver, not a lost record of the device
            OutputTu gap;
            gap.record.tag = uint16_t(word.data >> 48);
            gap.record.cost_mantissa = int32_t(word.data & 0xFFFF);
            gap.downstream_gap = true;
            tus.push_back(gap);
            continue;
        }
        if (word.sot) {
            tus.push_back({decode_record(word.data), {}, false});
        }
        if (!tus.empty())
            tus.back().words.push_back(word.data);
    }
    return tus;
}

std::vector<uint64_t> expected_for(const InputTu &input, const RecordFields &record) {
    int epoch = std::min(record.epoch, int(bench->epochs.size()) - 1);
    TuResult result = quantize_tu(input.desc, tu_coefficients(input), bench->epochs[epoch]);
    return output_words(result, record.raster, false, record.epoch);
}

// tolerant runs match TUs by content, because a restart renumbers the tags
void compare_candidate(int candidate) {
    std::vector<OutputTu> outputs = split(bench->downstream.output(candidate));
    const std::vector<InputTu> &inputs = bench->inputs[candidate];
    std::string prefix = "candidate " + std::to_string(candidate) + " ";
    size_t next = 0;
    size_t exact = 0;
    size_t tail = inputs.size() - inputs.size() / 4;
    size_t tail_seen = 0;
    int last_epoch = 0;
    size_t epoch_count[4] = {0, 0, 0, 0};

    for (const OutputTu &output : outputs) {
        const RecordFields &record = output.record;
        if (output.downstream_gap) {
            check(bench->tolerant, prefix + "tags missing at the output link from " + std::to_string(record.tag) +
                             ", " + std::to_string(record.cost_mantissa) + " TUs");
            continue;
        }
        if (record.lost) {
            check(bench->tolerant, prefix + "no loss expected, tag " + std::to_string(record.tag));
            continue;
        }
        if (record.damaged) {
            check(bench->tolerant, prefix + "damaged TU, tag " + std::to_string(record.tag));
            continue;
        }
        int epoch = record.epoch;
        check(epoch >= last_epoch, prefix + "epoch never goes back, tag " + std::to_string(record.tag));
        last_epoch = epoch;
        epoch_count[std::min(epoch, 3)]++;
        check(epoch < int(bench->epochs.size()), prefix + "epoch in range");

        size_t found = inputs.size();
        std::vector<uint64_t> expected;
        size_t limit = bench->tolerant ? std::min(inputs.size(), next + 400) : std::min(inputs.size(), next + 1);
        for (size_t index = next; index < limit; index++) {
            expected = expected_for(inputs[index], record);
            expected[0] = (expected[0] & 0x0000FFFFFFFFFFFFull) | uint64_t(record.tag) << 48;
            if (expected == output.words && (bench->tolerant || inputs[index].desc.tag == record.tag)) {
                found = index;
                break;
            }
        }
        check(found < inputs.size(), prefix + "levels and record match an input TU, tag " + std::to_string(record.tag));
        if (found == inputs.size()) {
            if (bench->failed < 20 && next < inputs.size()) {
                expected = expected_for(inputs[next], record);
                std::printf("  next input expected %zu words, got %zu; record expected %016llx got %016llx\n",
                            expected.size(), output.words.size(), (unsigned long long)expected[0],
                            (unsigned long long)output.words[0]);
            }
            continue;
        }
        next = found + 1;
        exact++;
        if (found >= tail)
            tail_seen++;
    }
    if (bench->per_epoch) {
        check(epoch_count[1] > 0, prefix + "TUs after the commit use the new tables");
        std::printf("%s: candidate %d, %zu TUs at epoch 0, %zu at epoch 1\n", bench->scenario.c_str(),
                    candidate, epoch_count[0], epoch_count[1]);
    }
    if (bench->tolerant) {
        check(tail_seen == inputs.size() - tail, prefix + "last quarter delivered exactly");
    } else {
        check(next == inputs.size(), prefix + "every TU delivered");
    }
    std::printf("%s: candidate %d, %zu TUs sent, %zu records out, %zu exact\n",
                bench->scenario.c_str(), candidate, inputs.size(), outputs.size(), exact);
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

}  // namespace

extern "C" {

int tb_setup(const char *scenario, int seed) {
    bench = new Bench;
    bench->scenario = scenario;
    bench->epochs.push_back(default_tables());
    std::string name = scenario;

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
               name == "resets" || name == "stall_256" || name == "trace") {
        config.policy.kind = BlockPolicy::Fixed;
    } else {
        return 1;
    }
    bench->transmitter = LinkTransmitter(config);

    if (name == "full_rate_4x4") {
        add_tus(StimulusKind::Small, uint32_t(seed), 400);
    } else if (name == "clean" || name == "drift" || name == "matched") {
        add_tus(StimulusKind::Mixed, uint32_t(seed), 24);
    } else if (name == "stall_256") {
        add_tus(StimulusKind::Small, uint32_t(seed), 700);
    } else if (name == "resets" || name == "table_commit" || name == "clock_stop" || name == "short_stop" ||
               name == "trace") {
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
    if (name == "full_rate_4x4")
        bench->steps = {{WaitDone, 3000000}, {HostRead, 0x0300}, {HostRead, 0x0301}, {HostRead, 0x0310},
                        {HostRead, 0x0311}, {WaitHost, 100000}};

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
    uint64_t word = bench->transmitter.next();
    bench->sent.push_back(word);
    return word;
}

void tb_upstream_restart() {
    bench->transmitter.restart();
}

void tb_downstream_word(uint64_t word) {
    static const bool dump = std::getenv("TB_DUMP") != nullptr;
    static uint64_t count = 0;
    if (dump && count++ < 40000)
        std::printf("down %016llx\n", (unsigned long long)word);
    bench->downstream.push(word);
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
        bench->read_values[name] = word;
        std::printf("%s: register %s = %08x\n", bench->scenario.c_str(), name, word);
        bench->host_in.clear();
    }
}

void tb_stall_seen() {
    bench->stall_seen = true;
}

int tb_command(uint64_t *argument) {
    while (!bench->steps.empty() && (bench->steps.front().command == Push ||
                                     bench->steps.front().command == HostWrite ||
                                     bench->steps.front().command == HostRead ||
                                     bench->steps.front().command == TraceRead)) {
        Step host = bench->steps.front();
        if (host.command == HostWrite) {
            bench->host_out.push_back(0x10000000u | uint32_t(host.argument & 0xFFFF));
            bench->host_out.push_back(host.data);
            bench->steps.pop_front();
            continue;
        }
        if (host.command == TraceRead) {
            uint32_t count = uint32_t(bench->trace_expected.size() * 2);
            bench->host_out.push_back(0x40000000u | (count & 0xFFFF));
            bench->trace_wanted = count;
            bench->steps.pop_front();
            continue;
        }
        if (host.command == HostRead) {
            bench->host_out.push_back(0x20000000u | uint32_t(host.argument & 0xFFFF));
            bench->reads.push_back({uint16_t(host.argument)});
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
    *argument = uint64_t(step.argument);
    return step.command;
}

void tb_event(const char *name, double time_ns) {
    bench->events.push_back({name, time_ns});
}

int tb_done() {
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
        std::map<std::tuple<int, int, int, int>, uint64_t> expected;
        for (uint64_t record : bench->trace_expected) {
            TraceFields fields = decode_trace(record);
            expected[{fields.engine, fields.tag, fields.group, fields.input_crc}] = record;
        }
        size_t matched = 0, mismatched = 0, unknown = 0;
        std::vector<uint64_t> read_order[2], model_order[2];
        for (uint64_t record : bench->trace_expected)
            model_order[decode_trace(record).engine & 1].push_back(record);
        for (size_t n = 0; n + 1 < bench->trace_words.size(); n += 2) {
            uint64_t record = uint64_t(bench->trace_words[n]) | uint64_t(bench->trace_words[n + 1]) << 32;
            TraceFields fields = decode_trace(record);
            read_order[fields.engine & 1].push_back(record);
            auto found = expected.find({fields.engine, fields.tag, fields.group, fields.input_crc});
            if (found == expected.end())
                unknown++;
            else if (found->second == record)
                matched++;
            else
                mismatched++;
        }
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
    if (bench->scenario == "stall_256")
        check(bench->stall_seen, "engine stalled with 256 TUs resident");
    if (bench->scenario == "full_rate_4x4")
        for (const char *name : {"0300", "0301", "0310", "0311"})
            check(bench->read_values.count(name) && bench->read_values[name] < 2048,
                  std::string("high-water mark ") + name + " read and below the FIFO depth");
    if (bench->scenario == "resets")
        check(bench->read_values.count("0000") && bench->read_values["0000"] == 0x52444F51,
              "ID read after the usb reset");
    for (int candidate = 0; candidate < 2; candidate++) {
        if (bench->tolerant || bench->per_epoch)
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
