#include "Vrdoq_engine.h"
#include "rdoq/model.h"
#include "rdoq/stimulus.h"
#include "verilated.h"

#include <algorithm>
#include <array>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

namespace {

// idle input cycles allowed before the tu that takes a table commit: the
// usual two, a drain of 10 cycles and a copy of 180 entries from the
// shadow ram with its read and write latency
constexpr int kCommitGap = 195;

struct Options {
    uint32_t seed = 1;
    int tus = 400;
    int input_stall = 25;   // percent of cycles without a beat offered
    int output_stall = 25;  // percent of cycles with lvl_ready low
    int hold = 0;           // length of the long lvl_ready holds, none when 0
    bool table_traffic = true;
    std::string plant;      // corrupt one observation to prove the checks fire
    int sign_hiding = -1;   // force sign hiding off (0) or on (1)
    int log2_size = 0;      // force one tu size
    int engine = 0;         // ENGINE_ID the model was built with
    int resets = 0;         // core resets at random points of the traffic
};

struct Item {
    bool lost = false;
    rdoq::TuDesc desc;
    std::vector<int16_t> coeff;
    bool damaged = false;
    uint16_t lost_tag = 0;
    int lost_count = 0;
    uint64_t start_cycle = 0;
    uint64_t end_cycle = 0;
    int gap_before = 0;
    bool after_reset = false;
};

struct Commit {
    rdoq::Tables tables;
    uint64_t write_cycle = 0;
    uint64_t clear_cycle = ~uint64_t(0);
};

struct RegisterOp {
    bool write = false;
    uint16_t addr = 0;
    uint32_t wdata = 0;
    bool check = false;
    uint32_t expect = 0;
    int kind = 0;  // 0 plain, 1 commit, 2 status poll
};

class Bench {
  public:
    explicit Bench(const Options &options)
        : options_(options), rng_(options.seed), dut_(new Vrdoq_engine) {
        shadow_ = rdoq::default_tables();
        commits_.push_back({shadow_, 0, 0});
    }

    int run();

  private:
    void fail(const char *format, ...) __attribute__((format(printf, 2, 3)));
    void make_items();
    void tick();
    void drive_input();
    void drive_registers();
    void observe();
    void check_commit(uint64_t record);
    int epoch_number(int epoch);
    void reset_midway();

    Options options_;
    std::mt19937 rng_;
    std::unique_ptr<Vrdoq_engine> dut_;
    uint64_t cycle_ = 0;

    std::vector<Item> items_;
    size_t next_item_ = 0;
    int next_group_ = -1;
    std::deque<size_t> open_;  // items sent and not yet committed

    std::map<int, std::array<int16_t, 16>> written_;
    std::deque<uint64_t> traces_;
    std::deque<uint64_t> expected_traces_;

    rdoq::Tables shadow_;
    std::vector<Commit> commits_;
    int last_epoch_number_ = 0;
    int epoch_base_ = 0;
    bool reset_pending_ = false;
    bool commit_pending_ = false;

    std::deque<RegisterOp> registers_;
    bool rb_busy_ = false;
    RegisterOp rb_op_;
    uint64_t rb_start_ = 0;

    int passed_ = 0;
    int failed_ = 0;
    bool item_failed_ = false;
    bool planted_ = false;

    uint64_t latency_min_ = ~uint64_t(0);
    uint64_t latency_max_ = 0;
    int idle_cycles_ = 0;
    int hold_left_ = 0;
    int worst_gap_ = 0;
    int worst_commit_gap_ = 0;
    bool last_was_end_ = true;
};

void Bench::fail(const char *format, ...) {
    va_list args;
    va_start(args, format);
    std::fprintf(stderr, "cycle %llu: ", (unsigned long long)cycle_);
    std::vfprintf(stderr, format, args);
    std::fprintf(stderr, "\n");
    va_end(args);
    item_failed_ = true;
}

std::vector<int16_t> random_block(std::mt19937 &rng, int log2_size, int style) {
    int area = 1 << (2 * log2_size);
    std::vector<int16_t> coeff(area, 0);
    std::uniform_int_distribution<int> percent(0, 99);
    for (int k = 0; k < area; k++) {
        int value = 0;
        switch (style) {
        case 0:  // sparse small
            if (percent(rng) < 30)
                value = int(rng() % 200) - 100;
            break;
        case 1:  // dense mid
            value = int(rng() % 4000) - 2000;
            break;
        case 2:  // extremes
            value = percent(rng) < 50 ? (percent(rng) < 50 ? -32768 : 32767) : int(rng() % 65536) - 32768;
            break;
        case 3:  // levels around one and two, for sign hiding
            if (percent(rng) < 60)
                value = int(rng() % 60) - 30;
            break;
        case 4:  // zero
            break;
        default:  // low frequency heavy
            value = int((rng() % 3000) / (1 + k / 4)) * (percent(rng) < 50 ? -1 : 1);
            break;
        }
        coeff[k] = int16_t(value);
    }
    return coeff;
}

void Bench::make_items() {
    rdoq::StimulusConfig config;
    config.seed = options_.seed;
    config.tus = options_.tus / 4;
    config.kind = rdoq::StimulusKind::Mixed;
    auto mixed = rdoq::generate(config);
    config.kind = rdoq::StimulusKind::Edge;
    auto edge = rdoq::generate(config);

    std::vector<rdoq::Tu> pool;
    for (auto *set : {&mixed, &edge})
        for (auto &candidate : *set)
            for (auto &tu : candidate)
                pool.push_back(tu);

    std::uniform_int_distribution<int> percent(0, 99);
    uint16_t tag = uint16_t(rng_());
    int target = options_.tus;
    size_t pool_index = 0;
    while (int(items_.size()) < target) {
        Item item;
        if (percent(rng_) < 4) {
            item.lost = true;
            item.lost_tag = tag;
            item.lost_count = 1 + int(rng_() % (percent(rng_) < 10 ? 65535 : 5));
            tag = uint16_t(tag + item.lost_count);
            items_.push_back(item);
            continue;
        }
        if (pool_index < pool.size() && percent(rng_) < 50) {
            item.desc = pool[pool_index].desc;
            item.coeff = pool[pool_index].coeff;
            pool_index++;
        } else {
            item.desc.log2_size = 2 + int(rng_() % 4);
            item.desc.component = int(rng_() % 2);
            item.desc.scan = int(rng_() % 4);
            item.desc.qp = int(rng_() % 64);
            item.desc.sign_hiding = percent(rng_) < 60;
            item.coeff = random_block(rng_, item.desc.log2_size, int(rng_() % 6));
        }
        item.desc.tag = tag++;
        if (options_.log2_size && item.desc.log2_size != options_.log2_size)
            continue;
        if (options_.sign_hiding >= 0)
            item.desc.sign_hiding = options_.sign_hiding != 0;
        item.damaged = percent(rng_) < 5;
        items_.push_back(item);
    }
}

void Bench::tick() {
    dut_->clk = 1;
    dut_->eval();
    cycle_++;
    dut_->clk = 0;
    dut_->eval();
}

void Bench::drive_input() {
    std::uniform_int_distribution<int> percent(0, 99);
    bool offer = next_item_ < items_.size() && percent(rng_) >= options_.input_stall;
    dut_->grp_valid = offer;
    if (!offer)
        return;

    const Item &item = items_[next_item_];
    if (item.lost) {
        dut_->grp_first = 1;
        dut_->grp_last = 1;
        dut_->grp_lost = 1;
        dut_->grp_dmg = 0;
        dut_->grp_index = 0;
        dut_->grp_desc = uint64_t(item.lost_tag) << 48 | uint64_t(item.lost_count);
        for (int w = 0; w < 8; w++)
            dut_->grp_coeff[w] = 0;
        return;
    }

    int groups = 1 << (2 * item.desc.log2_size - 4);
    int group = next_group_ < 0 ? groups - 1 : next_group_;
    dut_->grp_first = group == groups - 1;
    dut_->grp_last = group == 0;
    dut_->grp_lost = 0;
    dut_->grp_dmg = item.damaged && group == 0;
    dut_->grp_index = group;
    dut_->grp_desc = rdoq::encode_descriptor(item.desc);
    for (int w = 0; w < 8; w++) {
        uint32_t word = 0;
        for (int half = 0; half < 2; half++) {
            int j = 2 * w + half;
            int raster = rdoq::scan_to_raster(item.desc.log2_size, item.desc.scan, 16 * group + j);
            word |= uint32_t(uint16_t(item.coeff[raster])) << (16 * half);
        }
        dut_->grp_coeff[w] = word;
    }
}

void Bench::drive_registers() {
    std::uniform_int_distribution<int> percent(0, 99);

    if (!rb_busy_ && registers_.empty() && options_.table_traffic && percent(rng_) < 3) {
        // shadow writes while tus are in flight, then a commit, then polls
        if (!commit_pending_) {
            // some commits rewrite every level and escape entry, so that a lookup
            // made across the switch is seen
            bool whole = percent(rng_) < 30;
            int count = whole ? 46 : 1 + int(rng_() % 8);
            for (int n = 0; n < count; n++) {
                int comp = whole ? n / 23 : int(rng_() % 2);
                int index = whole ? 2 + n % 23 : int(rng_() % rdoq::kTableEntries);
                uint16_t value = percent(rng_) < 10 ? uint16_t(rng_()) : uint16_t(rng_() % 700);
                shadow_.component[comp].set_entry(index, value);
                registers_.push_back({true, uint16_t(0x100 + 0x80 * comp + index), value, false, 0, 0});
                if (percent(rng_) < 30)
                    registers_.push_back({false, uint16_t(0x100 + 0x80 * comp + index), 0, true, value, 0});
            }
            if (percent(rng_) < 50)
                registers_.push_back({true, 0x000, 1, false, 0, 1});
        } else {
            registers_.push_back({false, 0x000, 0, false, 0, 2});
        }
        if (percent(rng_) < 5)
            registers_.push_back({false, uint16_t(0x15A + rng_() % 0x20), 0, true, 0xBAD0ADD5u, 3});
    }

    if (!rb_busy_ && !registers_.empty()) {
        rb_op_ = registers_.front();
        registers_.pop_front();
        rb_busy_ = true;
        rb_start_ = cycle_;
        if (rb_op_.kind == 1) {
            commits_.push_back({shadow_, cycle_, ~uint64_t(0)});
            commit_pending_ = true;
        }
    }
    dut_->rb_valid = rb_busy_;
    dut_->rb_write = rb_op_.write;
    dut_->rb_addr = rb_op_.addr;
    dut_->rb_wdata = rb_op_.wdata;
}

int Bench::epoch_number(int epoch) {
    int n = last_epoch_number_;
    if (((n - epoch_base_) & 3) == epoch)
        return n;
    if (n + 1 < int(commits_.size()) && ((n + 1 - epoch_base_) & 3) == epoch)
        return n + 1;
    return -1;
}

// a core reset in mid-traffic: everything in flight is dropped, the tables
// return to their defaults with epoch 0, and the first accesses after the
// release read the status and a default entry
void Bench::reset_midway() {
    dut_->rst_n = 0;
    dut_->grp_valid = 0;
    dut_->rb_valid = 0;
    dut_->eval();
    for (int n = 0; n < 3; n++)
        tick();
    dut_->rst_n = 1;
    dut_->eval();

    open_.clear();
    written_.clear();
    traces_.clear();
    expected_traces_.clear();
    registers_.clear();
    rb_busy_ = false;
    commit_pending_ = false;
    if (next_group_ >= 0) {
        next_item_++;
        next_group_ = -1;
    }
    if (next_item_ < items_.size())
        items_[next_item_].after_reset = true;
    last_was_end_ = true;
    idle_cycles_ = 0;
    shadow_ = rdoq::default_tables();
    epoch_base_ = int(commits_.size());
    commits_.push_back({shadow_, cycle_, 0});
    last_epoch_number_ = epoch_base_;
    registers_.push_back({false, 0x000, 0, true, 0, 0});
    registers_.push_back({false, 0x105, 0, true, shadow_.component[0].entry(5), 0});
    registers_.push_back({false, 0x1C0, 0, true, shadow_.component[1].entry(0x40), 0});
}

void Bench::check_commit(uint64_t record) {
    if (open_.empty()) {
        fail("commit with no tu open, record %016llx", (unsigned long long)record);
        return;
    }
    const Item &item = items_[open_.front()];
    open_.pop_front();
    uint64_t latency = cycle_ - item.end_cycle;
    latency_min_ = std::min(latency_min_, latency);
    latency_max_ = std::max(latency_max_, latency);
    rdoq::RecordFields fields = rdoq::decode_record(record);

    int number = epoch_number(fields.epoch);
    if (number < 0) {
        fail("record epoch %d does not follow epoch %d", fields.epoch, last_epoch_number_);
        number = last_epoch_number_;
    }
    if (!item.lost && number < int(commits_.size()) - 1 &&
        item.start_cycle > commits_[number + 1].clear_cycle)
        fail("tu %u started after commit %d was applied but used epoch %d", item.desc.tag,
             number + 1, fields.epoch);
    if (item.lost && number != last_epoch_number_)
        fail("lost report moved the epoch");
    if (options_.input_stall == 0 && options_.output_stall == 0 && options_.hold == 0) {
        int allowed = number != last_epoch_number_ ? kCommitGap : 2;
        if (options_.plant == "gap")
            allowed--;
        if (item.after_reset)
            allowed = 1000;
        worst_gap_ = std::max(worst_gap_, item.gap_before);
        if (number != last_epoch_number_)
            worst_commit_gap_ = std::max(worst_commit_gap_, item.gap_before);
        if (item.gap_before > allowed)
            fail("%d idle cycles before tu %u, %d allowed", item.gap_before, item.desc.tag, allowed);
    }
    last_epoch_number_ = number;

    if (item.lost) {
        int count = item.lost_count;
        if (options_.plant == "lost" && !planted_) {
            count++;
            planted_ = true;
        }
        uint64_t expect = rdoq::lost_record(item.lost_tag, count, false, (number - epoch_base_) & 3);
        if (record != expect)
            fail("lost record %016llx, expected %016llx", (unsigned long long)record,
                 (unsigned long long)expect);
        if (!written_.empty())
            fail("lost report wrote %zu groups", written_.size());
        written_.clear();
        return;
    }

    rdoq::TuResult result = rdoq::quantize_tu(item.desc, item.coeff, commits_[number].tables);
    std::vector<uint64_t> words = rdoq::output_words(result, false, item.damaged, (number - epoch_base_) & 3);
    uint64_t expect = words[0];
    if (options_.plant == "record" && !planted_) {
        expect ^= 1;
        planted_ = true;
    }
    if (record != expect)
        fail("tu %u record %016llx, expected %016llx (size %d qp %d scan %d sbh %d)", item.desc.tag,
             (unsigned long long)record, (unsigned long long)expect, item.desc.log2_size,
             item.desc.qp, item.desc.scan, item.desc.sign_hiding);

    int groups = 1 << (2 * item.desc.log2_size - 4);
    for (auto &entry : written_)
        if (entry.first >= groups)
            fail("tu %u wrote group %d of %d", item.desc.tag, entry.first, groups);
    if (result.coded) {
        int last_group = result.last_pos / 16;
        for (int group = 0; group <= last_group; group++) {
            auto found = written_.find(group);
            if (found == written_.end()) {
                fail("tu %u group %d never written", item.desc.tag, group);
                continue;
            }
            for (int j = 0; j < 16; j++) {
                int raster = rdoq::scan_to_raster(item.desc.log2_size, item.desc.scan, 16 * group + j);
                int16_t want = result.levels[raster];
                int16_t got = found->second[j];
                if (options_.plant == "level" && !planted_ && want != 0) {
                    want = int16_t(want + 1);
                    planted_ = true;
                }
                if (got != want)
                    fail("tu %u group %d lane %d level %d, expected %d", item.desc.tag, group, j,
                         got, want);
            }
            if (std::getenv("TB_DEBUG") && item_failed_) {
                rdoq::TuDesc plain = item.desc;
                plain.sign_hiding = false;
                rdoq::TuResult base = rdoq::quantize_tu(plain, item.coeff, commits_[number].tables);
                std::fprintf(stderr, "group %d got/expected/plain:", group);
                for (int j = 0; j < 16; j++) {
                    int raster = rdoq::scan_to_raster(item.desc.log2_size, item.desc.scan, 16 * group + j);
                    std::fprintf(stderr, " %d/%d/%d", found->second[j], result.levels[raster], base.levels[raster]);
                }
                std::fprintf(stderr, "\n");
            }
        }
    }
    written_.clear();

    for (const auto &group : result.groups)
        expected_traces_.push_back(rdoq::encode_trace(result, group, options_.engine, (number - epoch_base_) & 3));
    if (options_.plant == "trace" && !planted_ && !expected_traces_.empty()) {
        expected_traces_.back() ^= uint64_t(1) << 20;
        planted_ = true;
    }
    while (!expected_traces_.empty() && !traces_.empty()) {
        if (traces_.front() != expected_traces_.front())
            fail("trace %016llx, expected %016llx", (unsigned long long)traces_.front(),
                 (unsigned long long)expected_traces_.front());
        traces_.pop_front();
        expected_traces_.pop_front();
    }
}

void Bench::observe() {
    // level port
    if (dut_->lvl_valid && dut_->lvl_ready) {
        if (dut_->lvl_commit) {
            item_failed_ = false;
            check_commit(dut_->lvl_record);
            if (item_failed_)
                failed_++;
            else
                passed_++;
        } else {
            std::array<int16_t, 16> levels;
            for (int j = 0; j < 16; j++)
                levels[j] = int16_t(dut_->lvl_levels[j / 2] >> (16 * (j % 2)));
            written_[dut_->lvl_index] = levels;
        }
    }

    if (dut_->trc_valid)
        traces_.push_back(dut_->trc_data);

    // register bus
    if (rb_busy_ && dut_->rb_ack) {
        uint64_t latency = cycle_ - rb_start_;
        item_failed_ = false;
        uint32_t expect = rb_op_.expect;
        if (options_.plant == "register" && rb_op_.check && !planted_) {
            expect ^= 0x10;
            planted_ = true;
        }
        if (rb_op_.check && dut_->rb_rdata != expect)
            fail("register %03x read %08x, expected %08x", rb_op_.addr, dut_->rb_rdata, expect);
        if (rb_op_.kind == 3 && latency != 16)
            fail("unmapped register acknowledged after %llu cycles", (unsigned long long)latency);
        if (rb_op_.kind == 2 && !(dut_->rb_rdata & 0x100)) {
            commit_pending_ = false;
            if (commits_.back().clear_cycle == ~uint64_t(0))
                commits_.back().clear_cycle = cycle_;
        }
        if (rb_op_.check) {
            if (item_failed_)
                failed_++;
            else
                passed_++;
        }
        rb_busy_ = false;
    }
}

int Bench::run() {
    make_items();
    dut_->clk = 0;
    dut_->rst_n = 0;
    dut_->grp_valid = 0;
    dut_->lvl_ready = 0;
    dut_->rb_valid = 0;
    dut_->eval();
    for (int n = 0; n < 4; n++)
        tick();
    dut_->rst_n = 1;
    dut_->eval();

    // the shadow ram and the active bank are loaded after reset
    for (int n = 0; n < 500; n++)
        tick();

    std::uniform_int_distribution<int> percent(0, 99);
    uint64_t limit = uint64_t(items_.size()) * 200 + 100000;
    uint64_t last_progress = 0;
    int resets_left = options_.resets;
    while ((next_item_ < items_.size() || !open_.empty() || rb_busy_ || !registers_.empty()) &&
           cycle_ < limit) {
        if (resets_left > 0 && next_item_ > 0 && percent(rng_) == 0 && rng_() % 8 == 0) {
            resets_left--;
            reset_midway();
            last_progress = cycle_;
        }
        drive_input();
        drive_registers();
        if (hold_left_ == 0 && options_.hold > 0 && percent(rng_) == 0)
            hold_left_ = options_.hold;
        if (hold_left_ > 0) {
            hold_left_--;
            dut_->lvl_ready = 0;
        } else {
            dut_->lvl_ready = percent(rng_) >= options_.output_stall;
        }
        dut_->eval();

        bool beat = dut_->grp_valid && dut_->grp_ready;
        observe();

        // idle cycles seen at the input while a beat is offered and the output is free
        if (options_.input_stall == 0 && options_.output_stall == 0 && options_.hold == 0 && dut_->grp_valid) {
            if (!dut_->grp_ready) {
                idle_cycles_++;
            } else {
                if (!last_was_end_ && idle_cycles_ > 0) {
                    item_failed_ = false;
                    fail("%d idle cycles inside a tu", idle_cycles_);
                    failed_++;
                }
                items_[next_item_].gap_before = idle_cycles_;
                idle_cycles_ = 0;
            }
        }

        if (beat) {
            Item &item = items_[next_item_];
            last_was_end_ = true;
            if (item.lost) {
                item.start_cycle = cycle_;
                item.end_cycle = cycle_;
                open_.push_back(next_item_++);
            } else {
                int groups = 1 << (2 * item.desc.log2_size - 4);
                if (next_group_ < 0) {
                    item.start_cycle = cycle_;
                    next_group_ = groups - 1;
                }
                if (next_group_ == 0) {
                    item.end_cycle = cycle_;
                    next_group_ = -1;
                    open_.push_back(next_item_++);
                } else {
                    next_group_--;
                    last_was_end_ = false;
                }
            }
            last_progress = cycle_;
        }
        if (cycle_ - last_progress > 5000 && next_item_ < items_.size()) {
            std::fprintf(stderr, "input stuck at item %zu\n", next_item_);
            failed_++;
            break;
        }
        tick();
    }

    if (!open_.empty() || next_item_ < items_.size()) {
        std::fprintf(stderr, "timeout with %zu tus open and %zu not sent\n", open_.size(),
                     items_.size() - next_item_);
        failed_++;
    }
    item_failed_ = false;
    if (!traces_.empty() || !expected_traces_.empty())
        fail("%zu trace records left, %zu expected left", traces_.size(), expected_traces_.size());
    if (item_failed_)
        failed_++;
    else
        passed_++;

    std::printf("seed %u: %zu items, %zu commits, %d resets, %llu cycles, last beat to commit %llu to %llu cycles\n",
                options_.seed, items_.size(), commits_.size() - 1, options_.resets - resets_left,
                (unsigned long long)cycle_,
                (unsigned long long)latency_min_, (unsigned long long)latency_max_);
    if (options_.input_stall == 0 && options_.output_stall == 0 && options_.hold == 0)
        std::printf("worst idle cycles before a tu %d, before a tu with new tables %d\n",
                    worst_gap_, worst_commit_gap_);
    std::printf("%d passed, %d failed\n", passed_, failed_);
    return failed_ ? 1 : 0;
}

}  // namespace

int main(int argc, char **argv) {
    Verilated::commandArgs(argc, argv);
    Options options;
    for (int n = 1; n < argc; n++) {
        std::string arg = argv[n];
        auto value = [&](const char *name) -> const char * {
            size_t length = std::strlen(name);
            return arg.compare(0, length, name) == 0 ? arg.c_str() + length : nullptr;
        };
        if (const char *v = value("--seed="))
            options.seed = uint32_t(std::strtoul(v, nullptr, 0));
        else if (const char *v = value("--tus="))
            options.tus = std::atoi(v);
        else if (const char *v = value("--input-stall="))
            options.input_stall = std::atoi(v);
        else if (const char *v = value("--output-stall="))
            options.output_stall = std::atoi(v);
        else if (const char *v = value("--hold="))
            options.hold = std::atoi(v);
        else if (const char *v = value("--plant="))
            options.plant = v;
        else if (const char *v = value("--engine="))
            options.engine = std::atoi(v);
        else if (const char *v = value("--resets="))
            options.resets = std::atoi(v);
        else if (const char *v = value("--size="))
            options.log2_size = std::atoi(v);
        else if (const char *v = value("--sign-hiding="))
            options.sign_hiding = std::atoi(v);
        else if (arg == "--no-tables")
            options.table_traffic = false;
        else {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    Bench bench(options);
    return bench.run();
}
