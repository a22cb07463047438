#include "Vrdoq_level_buffer.h"
#include "verilated.h"
#include "rdoq/model.h"

#include <algorithm>
#include <cstdio>
#include <deque>
#include <map>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace {

std::mt19937_64 rng(2024);

int pick(int n) { return int(rng() % uint64_t(n)); }

struct Result {
    std::map<std::string, std::pair<int, int>> checks;
    void check(const std::string &name, bool ok, const char *detail = nullptr) {
        auto &entry = checks[name];
        if (ok) {
            entry.first++;
        } else {
            if (entry.second < 5)
                std::printf("  %s failed%s%s\n", name.c_str(), detail ? ": " : "", detail ? detail : "");
            entry.second++;
        }
    }
};

struct Tu {
    bool lost = false;
    uint16_t tag = 0;
    int count = 0;
    bool damaged = false;
    int epoch = 0;
    rdoq::TuResult result;
    uint64_t record = 0;
    uint64_t committed_at = 0;
    std::string kind;
};

struct Beat {
    bool commit;
    int index;
    std::vector<int16_t> levels;
    uint64_t record;
};

class Bench {
public:
    Vrdoq_level_buffer top;
    Result &result;
    std::vector<Tu> tus;
    std::deque<Beat> beats;
    std::vector<int> beat_tu;
    uint64_t cycle = 0;
    int ready_percent = 100;
    int valid_percent = 100;
    bool order = false;
    std::vector<std::pair<uint64_t, bool>> order_history{{0, false}};
    uint64_t commits = 0;
    uint64_t words_out = 0;
    uint64_t first_word_cycle = 0, last_word_cycle = 0;
    int low_ready_run = 0;

    // output parse state
    size_t next_tu = 0;
    std::vector<uint64_t> expected;
    size_t expected_at = 0;

    bool rb_busy = false, rb_done = false;
    uint32_t rb_result = 0;

    explicit Bench(Result &result) : result(result) {
        top.clk = 0;
        top.rst_n = 0;
        top.lvl_valid = 0;
        top.out_ready = 0;
        top.rb_valid = 0;
        top.eval();
        for (int i = 0; i < 4; i++)
            tick();
        top.rst_n = 1;
    }

    void tick() {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
        cycle++;
    }

    // a TU as the engine would send it: level writes in any order, some
    // rewritten, garbage above the last position, then the commit
    void add_tu(int log2_size, int scan, bool coded, bool skip_group = false, const char *kind = "random") {
        Tu tu;
        tu.kind = kind;
        tu.tag = uint16_t(tus.size());
        tu.damaged = pick(6) == 0;
        tu.epoch = pick(4);
        rdoq::TuResult &r = tu.result;
        r.desc.tag = tu.tag;
        r.desc.log2_size = log2_size;
        r.desc.scan = scan;
        r.desc.qp = pick(52);
        int positions = 1 << (2 * log2_size);
        r.levels.assign(positions, 0);
        r.coded = coded;
        r.last_pos = coded ? pick(positions) : 0;
        r.cost_exponent = pick(9);
        r.cost_mantissa = int32_t(rng() % (1 << 26)) - (1 << 25);
        if (coded) {
            for (int k = 0; k <= r.last_pos; k++) {
                int value = pick(3) ? 0 : int(rng() % 2001) - 1000;
                r.levels[rdoq::scan_to_raster(log2_size, scan, k)] = int16_t(value);
            }
            if (r.levels[rdoq::scan_to_raster(log2_size, scan, r.last_pos)] == 0)
                r.levels[rdoq::scan_to_raster(log2_size, scan, r.last_pos)] = 1;
        }
        int groups = positions / 16;
        int skipped = -1;
        if (skip_group && coded)
            skipped = pick(r.last_pos / 16 + 1);
        if (skipped >= 0)
            for (int lane = 0; lane < 16; lane++)
                r.levels[rdoq::scan_to_raster(log2_size, scan, skipped * 16 + lane)] = 0;

        rdoq::RecordFields fields;
        fields.tag = tu.tag;
        fields.last_pos = r.last_pos;
        fields.log2_size = log2_size;
        fields.coded = coded;
        fields.damaged = tu.damaged;
        fields.epoch = tu.epoch;
        fields.cost_exponent = r.cost_exponent;
        fields.cost_mantissa = r.cost_mantissa;
        tu.record = rdoq::encode_record(fields);
        uint64_t desc = rdoq::encode_descriptor(r.desc);

        std::vector<int> order(groups);
        for (int g = 0; g < groups; g++)
            order[g] = g;
        std::shuffle(order.begin(), order.end(), rng);
        int index = int(tus.size());
        for (int g : order) {
            if (g == skipped)
                continue;
            std::vector<int16_t> truth(16), garbage(16);
            for (int lane = 0; lane < 16; lane++) {
                int k = g * 16 + lane;
                truth[lane] = k <= r.last_pos || !coded ? r.levels[rdoq::scan_to_raster(log2_size, scan, k)]
                                                        : int16_t(rng());
                garbage[lane] = int16_t(rng());
            }
            if (pick(4) == 0)
                push({false, g, garbage, desc}, index);
            push({false, g, truth, desc}, index);
        }
        push({true, 0, std::vector<int16_t>(16, 0), tu.record}, index);
        tus.push_back(tu);
    }

    void add_lost() {
        Tu tu;
        tu.lost = true;
        tu.kind = "lost";
        tu.tag = uint16_t(rng());
        tu.count = 1 + pick(1000);
        tu.epoch = pick(4);
        tu.record = rdoq::lost_record(tu.tag, tu.count, false, tu.epoch);
        push({true, 0, std::vector<int16_t>(16, 0), tu.record}, int(tus.size()));
        tus.push_back(tu);
    }

    void add_random(int count, int max_log2 = 5) {
        for (int i = 0; i < count; i++) {
            if (pick(16) == 0)
                add_lost();
            else
                add_tu(2 + pick(max_log2 - 1), pick(4), pick(5) != 0);
        }
    }

    void push(const Beat &beat, int tu) {
        beats.push_back(beat);
        beat_tu.push_back(tu);
    }

    std::vector<uint64_t> expected_words(const Tu &tu, bool raster) {
        if (tu.lost)
            return {rdoq::lost_record(tu.tag, tu.count, raster, tu.epoch)};
        return rdoq::output_words(tu.result, raster, tu.damaged, tu.epoch);
    }

    bool order_allowed(bool value, uint64_t from) {
        bool current = false;
        for (auto &change : order_history) {
            if (change.first <= from)
                current = change.second;
            else if (change.second == value)
                return true;
        }
        return current == value;
    }

    void observe_word(uint64_t payload, int flags) {
        words_out++;
        if (first_word_cycle == 0)
            first_word_cycle = cycle;
        last_word_cycle = cycle;
        char detail[200];
        if (expected_at == expected.size()) {
            if (next_tu >= tus.size()) {
                result.check("output", false, "word after the last TU");
                return;
            }
            bool raster = payload >> 35 & 1;
            const Tu &tu = tus[next_tu];
            std::snprintf(detail, sizeof detail, "tu %zu order %d committed at %llu", next_tu, int(raster),
                          (unsigned long long)tu.committed_at);
            result.check("order_switch", order_allowed(raster, tu.committed_at), detail);
            expected = expected_words(tu, raster);
            expected_at = 0;
        }
        const Tu &tu = tus[next_tu];
        bool first = expected_at == 0, last = expected_at + 1 == expected.size();
        int want_flags = (first ? 1 : 0) | (last ? 2 : 0) |
                         (tu.lost ? 8 : 0);
        std::snprintf(detail, sizeof detail, "tu %zu (%s, size %d, scan %d, K %d) word %zu: %016llx flags %x, want %016llx flags %x",
                      next_tu, tu.kind.c_str(), tu.result.desc.log2_size, tu.result.desc.scan, tu.result.last_pos,
                      expected_at, (unsigned long long)payload, flags,
                      (unsigned long long)expected[expected_at], want_flags);
        std::string name = tu.lost ? "lost" : tu.kind == "skip" ? "unwritten_group" :
                           (payload >> 35 & 1) || (expected_at > 0 && (expected[0] >> 35 & 1)) ? "raster" : "scan";
        result.check(name, payload == expected[expected_at] && flags == want_flags, detail);
        if (++expected_at == expected.size())
            next_tu++;
    }

    void step() {
        bool offer = !beats.empty() && pick(100) < valid_percent;
        top.lvl_valid = offer;
        if (offer) {
            const Beat &beat = beats.front();
            top.lvl_commit = beat.commit;
            top.lvl_index = beat.index;
            for (int i = 0; i < 8; i++)
                top.lvl_levels[i] = uint32_t(uint16_t(beat.levels[2 * i])) |
                                    uint32_t(uint16_t(beat.levels[2 * i + 1])) << 16;
            top.lvl_record = beat.record;
        }
        top.out_ready = pick(100) < ready_percent;
        top.eval();

        if (offer && top.lvl_ready) {
            if (beats.front().commit) {
                tus[beat_tu.front()].committed_at = cycle;
                commits++;
            }
            beats.pop_front();
            beat_tu.erase(beat_tu.begin());
        }
        low_ready_run = top.lvl_ready ? 0 : low_ready_run + 1;

        if (top.out_ready && top.out_valid) {
            result.check("output", top.out_valid == 1 || top.out_valid == 3, "valid pattern");
            for (int w = 0; w < (top.out_valid == 3 ? 2 : 1); w++) {
                int bit = 72 * w;
                uint64_t payload = 0;
                int flags = 0;
                for (int b = 0; b < 64; b++)
                    payload |= uint64_t(top.out_data[(bit + b) / 32] >> ((bit + b) % 32) & 1) << b;
                for (int b = 0; b < 8; b++)
                    flags |= int(top.out_data[(bit + 64 + b) / 32] >> ((bit + 64 + b) % 32) & 1) << b;
                observe_word(payload, flags);
            }
        }

        if (rb_busy && top.rb_ack) {
            rb_busy = false;
            rb_done = true;
            rb_result = top.rb_rdata;
            top.rb_valid = 0;
        }
        tick();
    }

    // reset in mid-traffic: nothing is accepted or sent while reset is low
    void reset_midway() {
        top.rst_n = 0;
        for (int i = 0; i < 3; i++) {
            top.lvl_valid = 1;
            top.out_ready = 1;
            top.rb_valid = 0;
            top.eval();
            result.check("reset", !top.lvl_ready && !top.out_valid && !top.rb_ack, "port active in reset");
            tick();
        }
        top.lvl_valid = 0;
        top.rst_n = 1;
        tus.clear();
        beats.clear();
        beat_tu.clear();
        expected.clear();
        expected_at = 0;
        next_tu = 0;
        order_history = {{cycle, false}};
    }

    uint32_t reg_access(bool write, int address, uint32_t data) {
        top.rb_valid = 1;
        top.rb_write = write;
        top.rb_addr = address;
        top.rb_wdata = data;
        rb_busy = true;
        rb_done = false;
        for (int i = 0; i < 100 && !rb_done; i++)
            step();
        result.check("registers", rb_done, "no acknowledge");
        if (write && address == 0)
            order_history.push_back({cycle, bool(data & 1)});
        return rb_result;
    }

    void drain(int limit = 100000) {
        int idle = 0;
        while ((next_tu < tus.size() || !beats.empty()) && idle < limit) {
            uint64_t before = words_out;
            step();
            idle = words_out == before ? idle + 1 : 0;
        }
        char detail[80];
        std::snprintf(detail, sizeof detail, "%zu of %zu TUs left", next_tu, tus.size());
        result.check("drain", next_tu == tus.size() && beats.empty(), detail);
    }
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Result result;

    // both orders with random stalls, switched between TUs
    {
        Bench bench(result);
        bench.ready_percent = 70;
        bench.valid_percent = 80;
        for (int round = 0; round < 12; round++) {
            bench.add_random(40);
            for (int i = 0; i < 300; i++)
                bench.step();
            bench.reg_access(true, 0, round % 3 == 0 ? 0 : round % 3 == 1 ? 1 : uint32_t(pick(2)));
        }
        bench.drain();
        result.check("registers", bench.reg_access(false, 0x3FF, 0) == 0xBAD0ADD5u, "unmapped offset");
        bench.reg_access(true, 0, 1);
        result.check("registers", bench.reg_access(false, 0, 0) == 1, "order readback");
    }

    // a reset in mid-traffic, with a level write offered in the first cycle after it
    {
        Bench bench(result);
        bench.ready_percent = 60;
        for (int round = 0; round < 5; round++) {
            bench.reg_access(true, 0, uint32_t(pick(2)));
            bench.add_random(20);
            for (int i = 0; i < 100 + pick(400); i++)
                bench.step();
            bench.reset_midway();
            bench.add_random(10);
            bench.drain();
        }
    }

    // a group at or below the last position that is never written reads as zero
    {
        Bench bench(result);
        for (int i = 0; i < 60; i++)
            bench.add_tu(2 + pick(4), pick(4), true, true, "skip");
        bench.reg_access(true, 0, uint32_t(pick(2)));
        bench.drain();
    }

    // a stopped transmitter holds 256 TUs and then stalls the engine
    {
        Bench bench(result);
        bench.ready_percent = 0;
        for (int i = 0; i < 300; i++)
            bench.add_tu(2, pick(4), pick(2));
        bool stalled = false;
        for (int i = 0; i < 5000 && !stalled; i++) {
            bench.step();
            stalled = bench.low_ready_run >= 20;
        }
        uint32_t status = bench.reg_access(false, 1, 0);
        char detail[100];
        std::snprintf(detail, sizeof detail, "stalled %d resident %u commits %llu", int(stalled), status & 0x1FF,
                      (unsigned long long)bench.commits);
        result.check("resident_stall", stalled && (status & 0x1FF) == 256 && bench.commits <= 256 + 3, detail);
        bench.ready_percent = 100;
        bench.drain();
    }

    // raster output of 32x32 TUs runs at two words per cycle
    {
        Bench bench(result);
        bench.reg_access(true, 0, 1);
        for (int i = 0; i < 12; i++)
            bench.add_tu(5, pick(4), true);
        bench.ready_percent = 0;
        while (!bench.beats.empty())
            bench.step();
        bench.ready_percent = 100;
        bench.drain();
        double rate = double(bench.words_out) / double(bench.last_word_cycle - bench.first_word_cycle + 1);
        char detail[80];
        std::snprintf(detail, sizeof detail, "%.3f words per cycle", rate);
        std::printf("  raster output rate %s\n", detail);
        result.check("rate_output", rate > 1.95, detail);
    }

    int passed = 0, failed = 0;
    for (auto &entry : result.checks) {
        bool ok = entry.second.second == 0;
        std::printf("%s %s (%d checks, %d failed)\n", ok ? "pass" : "FAIL", entry.first.c_str(),
                    entry.second.first + entry.second.second, entry.second.second);
        (ok ? passed : failed)++;
    }
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed == 0 ? 0 : 1;
}
