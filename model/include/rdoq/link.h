#pragma once

#include "rdoq/model.h"

#include <cstdint>
#include <deque>
#include <functional>
#include <random>
#include <set>
#include <string>
#include <vector>

namespace rdoq {

constexpr uint64_t kTrainWord = 0x5555555555555555ull;
constexpr uint64_t kMarkWord0 = 0;
constexpr uint64_t kMarkWord1 = ~0ull;
constexpr uint16_t kHeaderSync = 0xB4C3;
constexpr int kPreambleWords = 8192;
constexpr int kBurstInterval = 12000;
constexpr int kBurstWords = 64;
constexpr int kMarkerWords = 4;
constexpr int kAlignTimeout = 30000;
constexpr int kMaxPayload = 256;
constexpr int kNoFirst = 0x1FF;

// 72-bit link-side word
struct LinkWord {
    uint64_t data = 0;
    bool sot = false;
    bool eot = false;
    bool dmg = false;
    bool lost = false;

    uint8_t flags() const;  // bits 71:64
    static LinkWord from(uint64_t data, uint8_t flags);
    bool operator==(const LinkWord &other) const;
    bool operator!=(const LinkWord &other) const { return !(*this == other); }
};

LinkWord lost_report(uint16_t first_tag, int count);

// a TU's words as link-side words, sot on the first and eot on the last
std::vector<LinkWord> tu_words(const std::vector<uint64_t> &words, bool damaged = false);

struct BlockHeader {
    uint16_t seq = 0;
    int candidate = 0;
    bool rst = false;
    bool perr = false;
    int length = 1;
    int first = kNoFirst;
    int rep = 0;  // restart epoch, 3 bits
};

uint64_t encode_header(const BlockHeader &header);
BlockHeader decode_header(uint64_t word);
uint64_t encode_trailer(const std::vector<uint64_t> &payload, bool err);

enum class FaultKind {
    DropBlock,
    HeaderBit,
    PayloadBit,
    TrailerFlag,
    PayloadError,
    Truncate,
    SkipSequence,
    Restart
};

// one fault, applied to block `block` of `candidate`, blocks counted from 0 over the run
struct Fault {
    FaultKind kind = FaultKind::DropBlock;
    int candidate = 0;
    uint64_t block = 0;
    int bit = 0;    // header-bit and payload-bit
    int word = 0;   // payload-bit offset, truncate words kept
    int count = 1;  // skip-sequence amount
};

Fault parse_fault(const std::string &text);
std::string format_fault(const Fault &fault);

struct BlockPolicy {
    enum Kind { Fixed, Random, TuEnd } kind = Fixed;
    int length = kMaxPayload;
    int min_length = 1;
    uint32_t seed = 1;
    int idle_words = 0;
};

BlockPolicy parse_policy(const std::string &text);
std::string format_policy(const BlockPolicy &policy);

struct TxConfig {
    BlockPolicy policy;
    std::vector<Fault> faults;
    bool stamp_tags = true;
};

class LinkTransmitter {
public:
    explicit LinkTransmitter(const TxConfig &config = {});

    void push(int candidate, const LinkWord &word);
    void push(int candidate, const std::vector<LinkWord> &words);

    uint64_t next();
    bool busy() const;
    std::vector<uint64_t> drain();
    void restart();
    // adds count to the sequence number of the candidate's next block
    void skip_sequence(int candidate, int count);

    uint64_t words_sent() const { return words_sent_; }
    uint64_t blocks_built(int candidate) const { return built_[candidate]; }

private:
    void refill();
    void build_block(int candidate);
    void queue_training(int words);
    const Fault *find_fault(FaultKind kind, int candidate, uint64_t block) const;

    TxConfig config_;
    std::mt19937 random_;
    std::deque<LinkWord> queue_[2];
    std::deque<uint64_t> out_;
    uint16_t seq_[2] = {0, 0};
    uint16_t tag_[2] = {0, 0};
    bool rst_[2] = {true, true};
    bool perr_[2] = {false, false};
    bool in_tu_[2] = {false, false};
    int skip_[2] = {0, 0};
    int rep_ = 0;
    uint64_t built_[2] = {0, 0};
    int64_t since_burst_ = 0;
    std::set<size_t> restarted_;
    uint64_t words_sent_ = 0;
    int last_candidate_ = 1;
    bool preamble_ = true;
};

enum class Payload { Descriptor, Record };

struct RxCounters {
    uint64_t headers = 0;
    uint64_t header_errors = 0;
    uint64_t missing_blocks = 0;
    uint64_t dropped_blocks = 0;
    uint64_t crc_errors = 0;
    uint64_t error_blocks = 0;
    uint64_t protocol_errors = 0;
    uint64_t restarts = 0;
    uint64_t released_blocks = 0;
    uint64_t damaged_tus = 0;
    uint64_t lost_reports = 0;
    uint64_t lost_tus = 0;
    uint64_t markers = 0;
    uint64_t realigns = 0;
    uint64_t overflows = 0;
};

std::vector<std::pair<std::string, uint64_t>> counter_list(const RxCounters &counters);

class LinkReceiver {
public:
    explicit LinkReceiver(Payload payload = Payload::Descriptor, bool start_aligned = false);

    void push(uint64_t word);
    void push(const std::vector<uint64_t> &words);
    void reset();

    // Rule 5 asks whether a block fits in the block store. The model has no store, so
    // a testbench supplies the answer for each header; without one every block fits.
    void set_admission(std::function<bool(const BlockHeader &)> admit) { admit_ = std::move(admit); }
    // alignment lost (failed marker or retrain), and regained on a marker just passed
    void lose_alignment();
    void align();

    const std::vector<LinkWord> &output(int candidate) const { return output_[candidate]; }
    std::vector<LinkWord> take(int candidate);
    const RxCounters &counters() const { return counters_; }
    bool aligned() const { return aligned_; }

private:
    struct Candidate {
        bool expected_set = false;
        uint16_t expected = 0;
        bool tag_set = false;
        uint16_t tag = 0;
        int remaining = 0;
        bool marked = false;  // record of the open TU has dmg set
        bool resync = true;
        bool missed = false;
        bool epoch_set = false;
        int epoch = 0;
        bool error_known = false;
        bool error_bit = false;
    };

    enum class State { Outside, Payload, Trailer };

    bool watch_marker(uint64_t word);
    void header_word(uint64_t word);
    void trailer_word(uint64_t word);
    void release(Candidate &state, int candidate);
    void start_tu(Candidate &state, int candidate, uint64_t word);
    void complete_damaged(int candidate);

    Payload payload_;
    std::function<bool(const BlockHeader &)> admit_;
    bool refused_ = false;
    bool aligned_ = false;
    uint64_t since_marker_ = 0;
    uint64_t recent_[3] = {1, 1, 1};
    State state_ = State::Outside;
    BlockHeader header_;
    std::vector<uint64_t> block_;
    Candidate candidate_[2];
    std::vector<LinkWord> output_[2];
    RxCounters counters_;
};

struct TableCommit {
    uint64_t index = 0;
    Tables tables;
};

struct OrderChange {
    uint64_t index = 0;
    bool raster = false;
};

struct EngineConfig {
    int engine = 0;
    Tables tables = default_tables();
    std::vector<TableCommit> commits;
    bool raster = false;
    std::vector<OrderChange> order_changes;
    // per-position operands of a TU, for quantization matrices; unset means flat
    std::function<std::vector<LaneOperands>(const TuDesc &)> operands;
};

class EngineStage {
public:
    explicit EngineStage(const EngineConfig &config = {});

    void push(const LinkWord &word);
    void push(const std::vector<LinkWord> &words);

    const std::vector<LinkWord> &output() const { return output_; }
    const std::vector<uint64_t> &trace() const { return trace_; }
    const std::vector<TuResult> &results() const { return results_; }
    uint64_t records() const { return index_; }
    int epoch() const { return epoch_; }

private:
    void finish_tu(bool damaged);
    void apply_schedule(bool tu_start);

    EngineConfig config_;
    Tables tables_;
    int epoch_ = 0;
    bool raster_ = false;
    uint64_t index_ = 0;
    size_t next_commit_ = 0;
    size_t next_order_ = 0;
    bool open_ = false;
    TuDesc desc_;
    std::vector<uint64_t> words_;
    std::vector<LinkWord> output_;
    std::vector<uint64_t> trace_;
    std::vector<TuResult> results_;
};

// whole-stream helpers
std::vector<uint64_t> transmit(const std::vector<LinkWord> &candidate0,
                               const std::vector<LinkWord> &candidate1, const TxConfig &config);

struct Received {
    std::vector<LinkWord> candidate[2];
    RxCounters counters;
};

Received receive(const std::vector<uint64_t> &link, Payload payload = Payload::Descriptor);

}  // namespace rdoq
