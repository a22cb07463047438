#include "rdoq/link.h"
#include "rdoq/model.h"
#include "rdoq/stimulus.h"

#include <cstdio>
#include <cstring>
#include <random>
#include <string>

using namespace rdoq;

namespace {

int passed = 0;
int failed = 0;
bool plant = false;

void check(bool condition, const std::string &name) {
    if (condition) {
        passed++;
    } else {
        failed++;
        std::printf("FAIL %s\n", name.c_str());
    }
}

struct TuSpan {
    size_t begin;
    size_t end;  // one past eot
};

std::vector<TuSpan> spans(const std::vector<LinkWord> &words, bool *well_formed) {
    std::vector<TuSpan> result;
    *well_formed = true;
    size_t begin = 0;
    bool open = false;
    for (size_t index = 0; index < words.size(); index++) {
        if (words[index].sot) {
            if (open)
                *well_formed = false;
            open = true;
            begin = index;
        } else if (!open) {
            *well_formed = false;
        }
        if (words[index].eot) {
            if (!open)
                *well_formed = false;
            result.push_back({begin, index + 1});
            open = false;
        }
    }
    if (open)
        *well_formed = false;
    return result;
}

std::vector<LinkWord> last_tu(const std::vector<LinkWord> &words) {
    bool good;
    std::vector<TuSpan> all = spans(words, &good);
    if (all.empty())
        return {};
    return std::vector<LinkWord>(words.begin() + all.back().begin, words.begin() + all.back().end);
}

void check_fields() {
    std::mt19937 random(5);
    bool descriptors = true, records = true, traces = true;
    for (int trial = 0; trial < 20000; trial++) {
        TuDesc desc;
        desc.tag = uint16_t(random());
        desc.log2_size = 2 + int(random() % 4);
        desc.component = int(random() % 2);
        desc.scan = int(random() % 4);
        desc.qp = int(random() % 64);
        desc.sign_hiding = random() % 2;
        uint64_t word = encode_descriptor(desc);
        TuDesc back = decode_descriptor(plant && trial == 7 ? word ^ 1ull << 40 : word);
        descriptors &= back.tag == desc.tag && back.log2_size == desc.log2_size &&
                       back.component == desc.component && back.scan == desc.scan &&
                       back.qp == desc.qp && back.sign_hiding == desc.sign_hiding &&
                       (word & 0xFFFFFFFFFull) == 0;

        RecordFields record;
        record.tag = uint16_t(random());
        record.last_pos = int(random() % 1024);
        record.log2_size = 2 + int(random() % 4);
        record.raster = random() % 2;
        record.coded = random() % 2;
        record.damaged = random() % 2;
        record.lost = false;
        record.epoch = int(random() % 4);
        record.cost_exponent = int(random() % 9);
        record.cost_mantissa = int32_t(random() % (1u << 26)) - (1 << 25);
        RecordFields out = decode_record(encode_record(record));
        records &= out.tag == record.tag && out.last_pos == record.last_pos &&
                   out.log2_size == record.log2_size && out.raster == record.raster &&
                   out.coded == record.coded && out.damaged == record.damaged && !out.lost &&
                   out.epoch == record.epoch && out.cost_exponent == record.cost_exponent &&
                   out.cost_mantissa == record.cost_mantissa;

        uint64_t trace = random() | uint64_t(random()) << 32;
        TraceFields fields = decode_trace(trace);
        TuResult result;
        result.desc.tag = fields.tag;
        GroupTrace group{fields.group, fields.zeroed, fields.has_candidate, fields.candidate_pos,
                         fields.nonzero, fields.abs_sum, fields.input_crc};
        traces &= encode_trace(result, group, fields.engine, fields.epoch) == trace;
    }
    check(descriptors, "descriptor encode and decode");
    check(records, "record encode and decode");
    check(traces, "trace record encode and decode");

    RecordFields lost = decode_record(lost_record(0xFFF0, 40000, true, 2));
    check(lost.lost && lost.tag == 0xFFF0 && lost.cost_mantissa == 40000 && lost.raster &&
              lost.epoch == 2 && !lost.coded,
          "lost record fields");

    BlockHeader header;
    header.seq = 0xBEEF;
    header.candidate = 1;
    header.rst = true;
    header.perr = true;
    header.length = 256;
    header.first = kNoFirst;
    uint64_t word = encode_header(header);
    BlockHeader back = decode_header(word);
    check(back.seq == header.seq && back.candidate == 1 && back.rst && back.perr &&
              back.length == 256 && back.first == kNoFirst && uint8_t(word) == crc8_header(word) &&
              (word >> 48) == kHeaderSync && (word >> 8 & 7) == 0,
          "block header encode and decode");

    // check values from a bitwise implementation of each polynomial
    check(crc8_header(0x31323334353637ull << 8) == 0x78, "crc-8 check value");
    check(crc32_block({0x3132333435363738ull}, 0x39000000u) == 0x51DB1F62u, "crc-32 check value");
    std::array<int16_t, 16> group{};
    group[0] = 0x3132;
    group[1] = 0x3334;
    check(crc16_group(group) == 0x07E4, "crc-16 check value");
}

// properties that every model result must have
void check_results(const std::vector<Tu> &tus, const char *name) {
    Tables tables = default_tables();
    bool truncation = true, hiding = true, mantissa = true, groups = true;
    for (const Tu &tu : tus) {
        TuResult result = quantize_tu(tu.desc, tu.coeff, tables);
        if (plant && result.coded && tu.desc.sign_hiding && result.levels[0] > 1)
            result.levels[0]++;
        int size = 1 << tu.desc.log2_size;
        int area = size * size;
        groups &= int(result.groups.size()) == area / 16 && result.groups.front().group == area / 16 - 1;
        mantissa &= result.cost_mantissa == cost_mantissa(result.cost, tu.desc.qp);
        if (!result.coded) {
            for (int16_t level : result.levels)
                truncation &= level == 0;
            continue;
        }
        for (int k = 0; k < area; k++) {
            int16_t level = result.levels[scan_to_raster(tu.desc.log2_size, tu.desc.scan, k)];
            if (k > result.last_pos)
                truncation &= level == 0;
            if (k == result.last_pos)
                truncation &= level != 0;
            int16_t coefficient = tu.coeff[scan_to_raster(tu.desc.log2_size, tu.desc.scan, k)];
            if (level != 0 && coefficient != 0)
                truncation &= (level < 0) == (coefficient < 0);
        }
        if (!tu.desc.sign_hiding)
            continue;
        for (int group = 0; group <= result.last_pos / 16; group++) {
            int first = -1, last = -1, sum = 0;
            for (int j = 0; j < 16; j++) {
                int level = result.levels[scan_to_raster(tu.desc.log2_size, tu.desc.scan, group * 16 + j)];
                if (level) {
                    if (first < 0)
                        first = j;
                    last = j;
                    sum += level < 0 ? -level : level;
                }
            }
            if (first >= 0 && last - first >= 4) {
                int level = result.levels[scan_to_raster(tu.desc.log2_size, tu.desc.scan, group * 16 + first)];
                hiding &= (sum & 1) == (level < 0 ? 1 : 0);
            }
        }
    }
    check(truncation, std::string(name) + ": levels zero after K, nonzero at K, signs kept");
    check(hiding, std::string(name) + ": hidden sign parity");
    check(mantissa, std::string(name) + ": reported mantissa");
    check(groups, std::string(name) + ": one trace entry per group, highest first");
}

struct FaultCase {
    const char *fault;
    const char *outcome;
};

uint64_t counter(const RxCounters &counters, const std::string &name) {
    for (auto &entry : counter_list(counters))
        if (entry.first == name)
            return entry.second;
    return ~0ull;
}

void check_link(const std::vector<LinkWord> streams[2], const char *name) {
    for (const char *policy : {"fixed:256", "fixed:1", "random:1:256:9", "tu:256", "fixed:100:7"}) {
        TxConfig config;
        config.policy = parse_policy(policy);
        std::vector<uint64_t> link = transmit(streams[0], streams[1], config);
        Received received = receive(link);
        if (plant && std::strcmp(policy, "fixed:256") == 0 && !received.candidate[1].empty())
            received.candidate[1][received.candidate[1].size() / 2].data ^= 1;
        const RxCounters &counters = received.counters;
        bool clean = counters.header_errors == 0 && counters.missing_blocks == 0 &&
                     counters.dropped_blocks == 0 && counters.protocol_errors == 0 &&
                     counters.damaged_tus == 0 && counters.lost_tus == 0 && counters.restarts == 2;
        check(received.candidate[0] == streams[0] && received.candidate[1] == streams[1] && clean,
              std::string(name) + ": link round trip with " + policy);
    }
}

// each fault against its outcome: counters, the other candidate untouched, recovery by the end
void check_faults(const std::vector<LinkWord> streams[2]) {
    struct Expect {
        const char *fault;
        std::vector<std::pair<const char *, uint64_t>> counters;
        bool restart;
        bool isolated;
    };
    const Expect cases[] = {
        {"drop:0:3", {{"missing_blocks", 1}, {"dropped_blocks", 0}, {"header_errors", 0}}, false, true},
        {"header-bit:0:3:40", {{"header_errors", 1}, {"missing_blocks", 1}}, false, true},
        {"header-bit:0:3:0", {{"header_errors", 1}, {"missing_blocks", 1}}, false, true},
        {"payload-bit:0:3:2:17", {{"crc_errors", 1}, {"dropped_blocks", 1}, {"missing_blocks", 0}}, false, true},
        {"trailer-flag:0:3", {{"crc_errors", 1}, {"dropped_blocks", 1}, {"protocol_errors", 0}}, false, true},
        {"payload-error:0:3", {{"error_blocks", 1}, {"dropped_blocks", 1}, {"protocol_errors", 0}}, false, true},
        // the receiver reads the next block's header as payload, so candidate 1 loses a block too
        {"truncate:0:3:10", {{"crc_errors", 1}, {"missing_blocks", 1}}, false, false},
        {"skip-sequence:0:3:5", {{"missing_blocks", 5}, {"lost_tus", 0}, {"dropped_blocks", 0}}, false, true},
        {"restart:0:3", {{"restarts", 4}, {"missing_blocks", 0}}, true, false},
    };
    TxConfig clean_config;
    clean_config.policy = parse_policy("fixed:64");
    for (const Expect &expect : cases) {
        TxConfig config = clean_config;
        config.faults.push_back(parse_fault(expect.fault));
        Received received = receive(transmit(streams[0], streams[1], config));
        bool counters = true;
        for (auto &entry : expect.counters)
            counters &= counter(received.counters, entry.first) == entry.second + (plant ? 1 : 0);
        bool well_formed0, well_formed1;
        std::vector<TuSpan> tus0 = spans(received.candidate[0], &well_formed0);
        spans(received.candidate[1], &well_formed1);
        bool damaged = received.counters.damaged_tus + received.counters.lost_tus > 0;
        bool other = !expect.isolated || received.candidate[1] == streams[1];
        bool recovered = last_tu(received.candidate[0]) == last_tu(streams[0]) || expect.restart;
        if (expect.restart) {
            // tags restart from 0, so only the shape is compared
            std::vector<LinkWord> last = last_tu(received.candidate[0]);
            std::vector<LinkWord> sent = last_tu(streams[0]);
            recovered = last.size() == sent.size() &&
                        std::equal(last.begin() + 1, last.end(), sent.begin() + 1) &&
                        (last[0].data & 0xFFFFFFFFFFFFull) == (sent[0].data & 0xFFFFFFFFFFFFull);
        }
        check(counters && well_formed0 && well_formed1 && damaged && other && recovered,
              std::string("fault ") + expect.fault + " outcome");
        (void)tus0;
    }
}

void check_engine() {
    StimulusConfig config;
    config.kind = StimulusKind::Mixed;
    config.seed = 11;
    config.tus = 40;
    auto streams = generate(config);
    std::vector<LinkWord> words[2] = {stream_words(streams[0]), stream_words(streams[1])};

    // damaged and lost TUs through the engine stage
    TxConfig tx;
    tx.policy = parse_policy("fixed:32");
    tx.faults.push_back(parse_fault("drop:1:4"));
    tx.faults.push_back(parse_fault("drop:1:5"));
    Received received = receive(transmit(words[0], words[1], tx));
    EngineStage stage;
    stage.push(received.candidate[1]);
    int damaged = 0, lost_tus = 0, records = 0;
    for (const LinkWord &word : stage.output())
        if (word.sot) {
            RecordFields record = decode_record(word.data);
            records++;
            damaged += record.damaged;
            if (record.lost)
                lost_tus += record.cost_mantissa;
        }
    check(damaged == int(received.counters.damaged_tus) && damaged >= 1 &&
              lost_tus == int(received.counters.lost_tus) &&
              records - (lost_tus ? 1 : 0) + lost_tus == int(streams[1].size()),
          "engine stage flags damaged TUs and passes lost reports");

    // epochs and order switch at their TU index
    EngineConfig engine_config;
    engine_config.commits.push_back({10, default_tables()});
    engine_config.commits.push_back({10, default_tables()});
    engine_config.commits.push_back({25, default_tables()});
    engine_config.order_changes.push_back({20, true});
    EngineStage scheduled(engine_config);
    scheduled.push(words[0]);
    bool schedule = true;
    int index = 0;
    for (const LinkWord &word : scheduled.output())
        if (word.sot) {
            RecordFields record = decode_record(word.data);
            int epoch = index < (plant ? 11 : 10) ? 0 : index < 25 ? 1 : 2;
            schedule &= record.epoch == epoch && record.raster == (index >= 20);
            index++;
        }
    for (uint64_t trace : scheduled.trace()) {
        TraceFields fields = decode_trace(trace);
        schedule &= fields.epoch == (fields.tag < 10 ? 0 : fields.tag < 25 ? 1 : 2);
    }
    check(schedule && index == 40, "table epochs and output order switch at their TU index");

    // result words out over the link and back through the downstream decoder
    EngineStage plain[2] = {EngineStage(), EngineStage()};
    plain[0].push(words[0]);
    plain[1].push(words[1]);
    TxConfig out_config;
    out_config.stamp_tags = false;
    out_config.policy = parse_policy("random:1:256:3");
    std::vector<uint64_t> out_link = transmit(plain[0].output(), plain[1].output(), out_config);
    if (plant)
        out_link[out_link.size() - 20] ^= 1ull << 9;
    Received downstream = receive(out_link, Payload::Record);
    check(downstream.candidate[0] == plain[0].output() && downstream.candidate[1] == plain[1].output(),
          "output link round trip through the downstream decoder");
    Received damaged_downstream =
        receive(transmit(plain[0].output(), stage.output(), out_config), Payload::Record);
    check(damaged_downstream.candidate[1] == stage.output() && damaged > 0,
          "damaged and lost records through the downstream decoder");

    // raster words carry every position, scan words stop at K
    bool orders = true;
    for (const Tu &tu : streams[0]) {
        TuResult result = quantize_tu(tu.desc, tu.coeff, default_tables());
        std::vector<uint64_t> scan = output_words(result, false, false, 0);
        std::vector<uint64_t> raster = output_words(result, true, false, 0);
        int area = 1 << (2 * tu.desc.log2_size);
        if (!result.coded) {
            orders &= scan.size() == 1 && raster.size() == 1;
            continue;
        }
        orders &= int(scan.size()) == 1 + result.last_pos / 4 + 1 && int(raster.size()) == 1 + area / 4;
        for (int k = 0; k < area; k++) {
            int raster_index = scan_to_raster(tu.desc.log2_size, tu.desc.scan, k);
            int16_t from_raster = int16_t(raster[1 + raster_index / 4] >> (16 * (raster_index % 4)));
            orders &= from_raster == result.levels[raster_index];
            if (k <= result.last_pos)
                orders &= int16_t(scan[1 + k / 4] >> (16 * (k % 4))) == result.levels[raster_index];
        }
    }
    check(orders, "scan and raster level words");

    // lane operands reach the 15-bit level limit that flat scales cannot
    TuDesc desc;
    desc.log2_size = 5;
    desc.sign_hiding = true;
    std::vector<int16_t> coeff(1024, 0);
    coeff[0] = -32768;
    coeff[5] = 32767;
    std::vector<LaneOperands> operands(1024, LaneOperands{131071, 256});
    TuResult big = quantize_tu(desc, coeff, default_tables(), operands);
    TuResult flat = quantize_tu(desc, coeff, default_tables(), flat_operands(desc));
    TuResult plain_result = quantize_tu(desc, coeff, default_tables());
    check(big.coded && big.levels[0] <= -32766 && big.levels[5] >= 32766 &&
              flat.levels == plain_result.levels && flat.cost == plain_result.cost,
          "lane operands: saturated levels, and flat operands equal the default");

    EngineConfig matrix_config;
    matrix_config.operands = [](const TuDesc &tu) {
        std::vector<LaneOperands> result = flat_operands(tu);
        for (size_t index = 0; index < result.size(); index++)
            result[index].weight = 256 + uint32_t(index % 7) * 64;
        return result;
    };
    EngineStage weighted(matrix_config), flat_stage;
    weighted.push(words[0]);
    flat_stage.push(words[0]);
    check(weighted.output() != flat_stage.output() && weighted.records() == flat_stage.records(),
          "engine stage applies per-position operands");
}

}  // namespace

int main(int argc, char **argv) {
    plant = argc > 1 && std::strcmp(argv[1], "--plant") == 0;

    check_fields();

    StimulusConfig config;
    config.seed = 3;
    config.tus = 200;
    for (auto kind : {StimulusKind::Mixed, StimulusKind::Edge, StimulusKind::Small}) {
        config.kind = kind;
        const char *name = kind == StimulusKind::Mixed ? "mixed" : kind == StimulusKind::Edge ? "edge" : "small";
        auto streams = generate(config);
        check_results(streams[0], name);
        std::vector<LinkWord> words[2] = {stream_words(streams[0]), stream_words(streams[1])};
        check_link(words, name);
        if (kind == StimulusKind::Mixed)
            check_faults(words);
    }
    check_engine();

    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
