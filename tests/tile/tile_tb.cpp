#include "Vtile_top.h"
#include "verilated.h"
#include "rdoq/model.h"

#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <random>
#include <string>
#include <vector>

namespace {

// scan position to raster index, written from the HEVC definition of the
// up-right diagonal, horizontal and vertical scans of 4x4 sub-blocks
std::vector<int> hevc_scan(int log2_size, int scan) {
    if (scan == 3)
        scan = 0;
    auto sub_block = [scan](int side) {
        std::vector<std::pair<int, int>> order;
        if (scan == 1) {
            for (int y = 0; y < side; y++)
                for (int x = 0; x < side; x++)
                    order.push_back({x, y});
        } else if (scan == 2) {
            for (int x = 0; x < side; x++)
                for (int y = 0; y < side; y++)
                    order.push_back({x, y});
        } else {
            int x = 0, y = 0;
            while ((int)order.size() < side * side) {
                while (y >= 0) {
                    if (x < side && y < side)
                        order.push_back({x, y});
                    y--;
                    x++;
                }
                y = x;
                x = 0;
            }
        }
        return order;
    };
    int size = 1 << log2_size;
    std::vector<int> table;
    for (auto group : sub_block(size / 4))
        for (auto position : sub_block(4))
            table.push_back((group.second * 4 + position.second) * size + group.first * 4 + position.first);
    return table;
}

struct Tu {
    bool lost = false;
    uint16_t tag = 0;
    int count = 0;
    int log2_size = 2;
    int scan = 0;
    uint64_t desc = 0;
    bool dmg = false;
    std::vector<int16_t> coeff;
    int ecc_group = -1;
    std::vector<bool> corrupted;
};

struct Beat {
    uint64_t coeff[4];
    int index;
    bool first, last, dmg, lost;
    uint64_t desc;
};

struct Word {
    uint64_t payload;
    int flags;
    int tu;
    int index;
};

std::mt19937_64 rng(12345);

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

class Bench {
public:
    Vtile_top top;
    Result &result;
    std::vector<Tu> tus;
    std::deque<Word> input;
    size_t next_beat_tu = 0;
    int next_beat_group = -1;
    std::map<uint64_t, std::pair<int, int>> word_owner;
    std::vector<int> tu_base;
    int base_total = 0;
    uint64_t cycle = 0;
    int ready_percent = 100;
    int input_percent = 100;
    bool always_pairs = false;
    uint64_t words_accepted = 0;
    uint64_t beats_seen = 0;
    int low_ready_run = 0;
    bool stall_checked = false;
    bool inject_double = false;
    bool fired_double = false;

    // register access state
    bool rb_busy = false;
    bool rb_done = false;
    uint32_t rb_result = 0;

    explicit Bench(Result &result) : result(result) {
        top.clk = 0;
        top.rst_n = 0;
        top.in_valid = 0;
        top.grp_ready = 0;
        top.rb_valid = 0;
        for (int i = 0; i < 4; i++)
            top.eval(), tick();
        top.rst_n = 1;
    }

    void add_tu(int log2_size, int scan, bool dmg) {
        Tu tu;
        tu.tag = uint16_t(tus.size());
        tu.log2_size = log2_size;
        tu.scan = scan;
        tu.dmg = dmg;
        rdoq::TuDesc desc;
        desc.tag = tu.tag;
        desc.log2_size = log2_size;
        desc.scan = scan;
        desc.qp = pick(64);
        desc.component = pick(2);
        desc.sign_hiding = pick(2);
        tu.desc = rdoq::encode_descriptor(desc);
        int size = 1 << log2_size;
        tu.coeff.resize(size * size);
        for (auto &c : tu.coeff)
            c = int16_t(rng());
        tu.corrupted.assign(size * size / 16, false);
        int index = int(tus.size());
        tu_base.push_back(base_total);
        base_total += size * size / 16;
        tus.push_back(tu);
        input.push_back({tu.desc, 1, index, -1});
        int words = size * size / 4;
        for (int w = 0; w < words; w++) {
            uint64_t payload = 0;
            for (int lane = 0; lane < 4; lane++)
                payload |= uint64_t(uint16_t(tu.coeff[w * 4 + lane])) << (16 * lane);
            int flags = w == words - 1 ? (2 | (dmg ? 4 : 0)) : 0;
            word_owner[payload] = {index, w};
            input.push_back({payload, flags, index, w});
        }
    }

    void add_lost(uint16_t tag, int count) {
        Tu tu;
        tu.lost = true;
        tu.tag = tag;
        tu.count = count;
        tu_base.push_back(base_total);
        tus.push_back(tu);
        input.push_back({uint64_t(tag) << 48 | uint64_t(count), 1 | 2 | 8, int(tus.size()) - 1, -1});
    }

    void add_random(int count, int max_log2 = 5) {
        for (int i = 0; i < count; i++) {
            if (pick(20) == 0)
                add_lost(uint16_t(rng()), pick(2) ? 1 + pick(100) : pick(65536));
            else
                add_tu(2 + pick(max_log2 - 1), pick(4), pick(8) == 0);
        }
    }

    void tick() {
        top.clk = 1;
        top.eval();
        top.clk = 0;
        top.eval();
        cycle++;
    }

    Beat expected_beat(const Tu &tu, int group) {
        Beat beat{};
        if (tu.lost) {
            beat.index = 0;
            beat.first = beat.last = true;
            beat.lost = true;
            beat.desc = uint64_t(tu.tag) << 48 | uint64_t(tu.count);
            return beat;
        }
        int groups = 1 << (2 * (tu.log2_size - 2));
        for (int lane = 0; lane < 16; lane++) {
            int raster = rdoq::scan_to_raster(tu.log2_size, tu.scan, group * 16 + lane);
            beat.coeff[lane / 4] |= uint64_t(uint16_t(tu.coeff[raster])) << (16 * (lane % 4));
        }
        beat.index = group;
        beat.first = group == groups - 1;
        beat.last = group == 0;
        beat.desc = tu.desc & ~((uint64_t(1) << 36) - 1);
        beat.dmg = tu.dmg || (tu.ecc_group >= 0 && group <= tu.ecc_group);
        beat.lost = false;
        return beat;
    }

    void observe_output() {
        if (!(top.grp_valid && top.grp_ready))
            return;
        beats_seen++;
        if (next_beat_tu >= tus.size()) {
            result.check("reorder", false, "beat after the last TU");
            return;
        }
        const Tu &tu = tus[next_beat_tu];
        int groups = tu.lost ? 1 : 1 << (2 * (tu.log2_size - 2));
        if (next_beat_group < 0)
            next_beat_group = groups - 1;
        int group = tu.lost ? 0 : next_beat_group;
        Beat want = expected_beat(tu, group);
        bool skip_data = !tu.lost && tu.corrupted[group];
        bool data_ok = true;
        for (int i = 0; i < 4; i++) {
            uint64_t got = uint64_t(top.grp_coeff[2 * i]) | uint64_t(top.grp_coeff[2 * i + 1]) << 32;
            if (got != want.coeff[i])
                data_ok = false;
        }
        char detail[200];
        std::snprintf(detail, sizeof detail, "tu %zu group %d size %d scan %d index %d first %d last %d dmg %d/%d lost %d",
                      next_beat_tu, group, tu.log2_size, tu.scan, int(top.grp_index), int(top.grp_first),
                      int(top.grp_last), int(top.grp_dmg), int(want.dmg), int(top.grp_lost));
        const char *name = tu.lost ? "lost" : "reorder";
        if (!skip_data)
            result.check(name, data_ok, detail);
        result.check(name, top.grp_index == want.index && bool(top.grp_first) == want.first &&
                               bool(top.grp_last) == want.last && bool(top.grp_lost) == want.lost &&
                               top.grp_desc == want.desc, detail);
        result.check(tu.ecc_group >= 0 ? "secded_double" : tu.dmg ? "dmg" : "flags",
                     bool(top.grp_dmg) == want.dmg, detail);
        if (tu.lost || group == 0) {
            next_beat_tu++;
            next_beat_group = -1;
        } else {
            next_beat_group--;
        }
    }

    void observe_writes() {
        for (int b = 0; b < 4; b++) {
            if (!(top.bank_we >> b & 1))
                continue;
            uint64_t data = uint64_t(top.bank_wdata[2 * b]) | uint64_t(top.bank_wdata[2 * b + 1]) << 32;
            int address = int(uint64_t(top.bank_waddr) >> (10 * b) & 0x3FF);
            bool injected = top.inject_fire && top.inject_bank == b;
            auto it = word_owner.find(data);
            if (it == word_owner.end()) {
                if (!injected)
                    result.check("bank_skew", false, "unknown word written");
                continue;
            }
            const Tu &tu = tus[it->second.first];
            int w = it->second.second;
            int words_per_row = 1 << (tu.log2_size - 2);
            int row = w / words_per_row, column = w % words_per_row;
            int grid = 1 << (tu.log2_size - 2);
            int slot = (tu_base[it->second.first] + (row / 4) * grid + column) % 1024;
            char detail[120];
            std::snprintf(detail, sizeof detail, "tu %d word %d bank %d address %d", it->second.first, w, b, address);
            result.check("bank_skew", b == (row + column) % 4 && address == slot, detail);
        }
    }

    void observe_injection() {
        bool is_double = inject_double;
        if (!top.inject_fire)
            return;
        uint64_t words[2] = {uint64_t(top.pair_words[0]) | uint64_t(top.pair_words[1]) << 32,
                             uint64_t(top.pair_words[2]) | uint64_t(top.pair_words[3]) << 32};
        uint64_t data = top.inject_bank == top.even_bank ? words[0] : words[1];
        auto it = word_owner.find(data);
        if (it == word_owner.end()) {
            result.check(is_double ? "secded_double" : "secded_single", false, "injected word not found");
            return;
        }
        if (is_double) {
            Tu &tu = tus[it->second.first];
            int w = it->second.second;
            int words_per_row = 1 << (tu.log2_size - 2);
            int row = w / words_per_row, column = w % words_per_row;
            int grid = 1 << (tu.log2_size - 2);
            int raster_group = (row / 4) * grid + column;
            // group scan index of this raster group
            int group = 0;
            for (int g = 0; g < grid * grid; g++) {
                int raster = rdoq::scan_to_raster(tu.log2_size, tu.scan, g * 16);
                int size = 1 << tu.log2_size;
                if ((raster / size / 4) * grid + (raster % size) / 4 == raster_group)
                    group = g;
            }
            tu.corrupted[group] = true;
            tu.ecc_group = std::max(tu.ecc_group, group);
            fired_double = true;
        }
    }

    // one clock cycle with random traffic; returns false at the end
    void step() {
        // input
        int offer = 0;
        if (!input.empty() && pick(100) < input_percent)
            offer = (input.size() >= 2 && (always_pairs || pick(4) != 0)) ? 2 : 1;
        top.in_valid = offer == 0 ? 0 : offer == 1 ? 1 : 3;
        for (int i = 0; i < 5; i++)
            top.in_data[i] = 0;
        for (int w = 0; w < offer; w++) {
            const Word &word = input[w];
            int bit = 72 * w;
            for (int b = 0; b < 64; b++)
                if (word.payload >> b & 1)
                    top.in_data[(bit + b) / 32] |= 1u << ((bit + b) % 32);
            for (int b = 0; b < 4; b++)
                if (word.flags >> b & 1)
                    top.in_data[(bit + 64 + b) / 32] |= 1u << ((bit + 64 + b) % 32);
        }
        top.grp_ready = pick(100) < ready_percent;
        top.eval();

        if (offer && top.in_ready) {
            for (int w = 0; w < offer; w++)
                input.pop_front();
            words_accepted += offer;
        }
        low_ready_run = top.in_ready ? 0 : low_ready_run + 1;
        observe_output();
        observe_writes();
        observe_injection();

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
            top.in_valid = 3;
            top.grp_ready = 1;
            top.rb_valid = 0;
            top.eval();
            result.check("reset", !top.in_ready && !top.grp_valid && !top.rb_ack, "port active in reset");
            tick();
        }
        top.in_valid = 0;
        top.rst_n = 1;
        tus.clear();
        input.clear();
        word_owner.clear();
        tu_base.clear();
        base_total = 0;
        next_beat_tu = 0;
        next_beat_group = -1;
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
        return rb_result;
    }

    void drain(int limit = 200000) {
        int idle = 0;
        while ((next_beat_tu < tus.size() || !input.empty()) && idle < limit) {
            uint64_t before = beats_seen;
            step();
            idle = beats_seen == before ? idle + 1 : 0;
        }
        result.check("drain", next_beat_tu == tus.size() && input.empty(), "traffic did not drain");
    }
};

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Result result;

    // the HEVC scan written here against the model's table
    for (int log2_size = 2; log2_size <= 5; log2_size++)
        for (int scan = 0; scan < 4; scan++) {
            std::vector<int> own = hevc_scan(log2_size, scan);
            bool same = int(own.size()) == (1 << (2 * log2_size));
            for (int k = 0; same && k < int(own.size()); k++)
                same = own[k] == rdoq::scan_to_raster(log2_size, scan, k);
            char detail[60];
            std::snprintf(detail, sizeof detail, "log2 size %d scan %d", log2_size, scan);
            result.check("scan_reference", same, detail);
        }

    // random traffic with stalls on both sides
    {
        Bench bench(result);
        bench.ready_percent = 70;
        bench.input_percent = 80;
        bench.add_random(400);
        bench.drain();
        result.check("registers", bench.reg_access(false, 0x200, 0) == 0xBAD0ADD5u, "unmapped offset");
        uint32_t framing = bench.reg_access(false, 4, 0);
        result.check("flags", framing == 0, "framing errors counted on clean traffic");
    }

    // a reset in mid-traffic, with words offered in the first cycle after it
    {
        Bench bench(result);
        bench.ready_percent = 60;
        for (int round = 0; round < 5; round++) {
            bench.add_random(30);
            for (int i = 0; i < 150 + pick(300); i++)
                bench.step();
            bench.reset_midway();
            bench.add_random(20);
            bench.drain();
        }
    }

    // single bit errors are corrected and counted
    {
        Bench bench(result);
        bench.ready_percent = 90;
        int injected = 0;
        for (int round = 0; round < 40; round++) {
            int bit = pick(72);
            bench.reg_access(true, 3, 1u << 31 | uint32_t(pick(4)) << 16 | 1u << 7 | uint32_t(bit));
            bench.add_random(4);
            while (bench.reg_access(false, 3, 0) >> 31)
                bench.add_random(2);
            injected++;
        }
        bench.drain();
        uint32_t corrected = bench.reg_access(false, 1, 0);
        uint32_t detected = bench.reg_access(false, 2, 0);
        char detail[80];
        std::snprintf(detail, sizeof detail, "corrected %u detected %u of %d", corrected, detected, injected);
        result.check("secded_single", int(corrected) == injected && detected == 0, detail);
        bench.reg_access(true, 1, 0);
        result.check("secded_single", bench.reg_access(false, 1, 0) == 0, "counter did not clear");
    }

    // double bit errors are detected, counted and mark the TU damaged
    {
        Bench bench(result);
        bench.ready_percent = 90;
        bench.inject_double = true;
        int injected = 0;
        for (int round = 0; round < 30; round++) {
            int first = pick(72), second = (first + 1 + pick(71)) % 72;
            bench.reg_access(true, 3, 1u << 31 | uint32_t(pick(4)) << 16 | 1u << 15 |
                                          uint32_t(second) << 8 | 1u << 7 | uint32_t(first));
            bench.add_random(3, 4);
            bool fired = bench.fired_double;
            for (int i = 0; i < 20000 && !fired; i++) {
                bench.step();
                fired = bench.fired_double;
                if (bench.input.empty())
                    bench.add_random(1, 4);
            }
            bench.fired_double = false;
            if (fired)
                injected++;
        }
        bench.drain();
        uint32_t detected = bench.reg_access(false, 2, 0);
        char detail[80];
        std::snprintf(detail, sizeof detail, "detected %u of %d", detected, injected);
        result.check("secded_double", int(detected) == injected && injected == 30, detail);
    }

    // a stopped engine fills the buffer until the input stalls
    {
        Bench bench(result);
        bench.ready_percent = 0;
        bench.add_random(300, 4);
        bool stalled = false;
        for (int i = 0; i < 20000 && !stalled; i++) {
            bench.step();
            stalled = bench.low_ready_run >= 4;
        }
        result.check("stall", stalled, "input never stalled");
        uint32_t status = bench.reg_access(false, 0, 0);
        int queued = status & 0x1FF, slots = status >> 16 & 0x7FF;
        char detail[80];
        std::snprintf(detail, sizeof detail, "queue %d slots %d", queued, slots);
        result.check("stall", queued > 250 || slots > 896, detail);
        bench.ready_percent = 100;
        bench.drain();
    }

    // lost reports fill the descriptor queue two entries at a time
    {
        Bench bench(result);
        bench.ready_percent = 0;
        bench.always_pairs = true;
        for (int i = 0; i < 400; i++) {
            if (i % 8 == 0)
                bench.add_tu(2, pick(4), false);
            else
                bench.add_lost(uint16_t(rng()), 1 + pick(50));
        }
        bool stalled = false;
        for (int i = 0; i < 20000 && !stalled; i++) {
            bench.step();
            stalled = bench.low_ready_run >= 4;
        }
        uint32_t status = bench.reg_access(false, 0, 0);
        int queued = status & 0x1FF;
        char detail[80];
        std::snprintf(detail, sizeof detail, "stalled %d queue %d", int(stalled), queued);
        result.check("stall", stalled && queued > 250 && queued <= 256, detail);
        bench.ready_percent = 100;
        bench.drain();
    }

    // 32x32 TUs at the full input rate
    {
        Bench bench(result);
        bench.always_pairs = true;
        for (int i = 0; i < 40; i++)
            bench.add_tu(5, pick(4), false);
        uint64_t start = bench.cycle;
        bench.drain();
        double rate = double(bench.words_accepted) / double(bench.cycle - start);
        char detail[80];
        std::snprintf(detail, sizeof detail, "%.3f words per cycle", rate);
        std::printf("  input rate %s\n", detail);
        result.check("rate_input", rate > 1.9, detail);
    }

    // a full buffer drains at one group per cycle, at most two idle cycles per TU
    {
        Bench bench(result);
        bench.ready_percent = 0;
        int groups = 0;
        for (int i = 0; i < 60; i++) {
            int log2_size = 2 + pick(3);
            bench.add_tu(log2_size, pick(4), false);
            groups += 1 << (2 * (log2_size - 2));
        }
        while (!bench.input.empty())
            bench.step();
        for (int i = 0; i < 20; i++)
            bench.step();
        bench.ready_percent = 100;
        uint64_t start = bench.cycle;
        bench.drain();
        uint64_t cycles = bench.cycle - start;
        char detail[80];
        std::snprintf(detail, sizeof detail, "%d groups in %llu cycles", groups, (unsigned long long)cycles);
        std::printf("  output rate %s\n", detail);
        result.check("rate_output", cycles <= uint64_t(groups + 2 * 60 + 8), detail);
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
