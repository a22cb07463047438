#pragma once

#include <array>
#include <cstdint>
#include <vector>

namespace rdoq {

constexpr int kTableEntries = 90;
constexpr int kMaxQp = 51;
constexpr int kMaxLevel = 32767;

struct RateTable {
    uint16_t sig[2];
    uint16_t level[8];
    uint16_t escape[15];
    uint16_t sign;
    uint16_t csbf[2];
    uint16_t cbf[2];
    uint16_t last4[4];
    uint16_t last8[8];
    uint16_t last16[16];
    uint16_t last32[32];

    uint16_t entry(int index) const;
    void set_entry(int index, uint16_t value);
    uint16_t last(int log2_size, int coordinate) const;

    // rate of a level, with R(0) = sig[0]
    int64_t rate(int level) const;
};

struct Tables {
    RateTable component[2];
};

Tables default_tables();

// bin estimate in bits behind each default entry, component 0 luma, 1 chroma
double default_bits(int component, int index);

struct TuDesc {
    uint16_t tag = 0;
    int log2_size = 2;
    int component = 0;
    int scan = 0;
    int qp = 0;
    bool sign_hiding = false;
};

uint64_t encode_descriptor(const TuDesc &desc);
TuDesc decode_descriptor(uint64_t word);

// scan position k of a TU to raster index y * N + x
int scan_to_raster(int log2_size, int scan, int k);

struct LaneOperands {
    uint32_t scale;
    uint32_t weight;
};

struct GroupTrace {
    int group = 0;
    bool zeroed = false;
    bool has_candidate = false;
    int candidate_pos = 0;
    int nonzero = 0;
    int abs_sum = 0;
    uint16_t input_crc = 0;
};

struct TuResult {
    TuDesc desc;
    std::vector<int16_t> levels;  // raster order, N * N
    bool coded = false;
    int last_pos = 0;             // scan position
    int64_t cost = 0;             // Q8 level units
    int32_t cost_mantissa = 0;
    int cost_exponent = 0;
    std::vector<GroupTrace> groups;  // in processing order
};

// weights and scales per raster position; empty means the first-release values
TuResult quantize_tu(const TuDesc &desc, const std::vector<int16_t> &coeff_raster,
                     const Tables &tables,
                     const std::vector<LaneOperands> &operands = {});

// first-release operands of a TU, one per raster position
std::vector<LaneOperands> flat_operands(const TuDesc &desc);

// m and e of the result record for a cost J at a QP
int32_t cost_mantissa(int64_t cost, int qp);
int cost_exponent(int qp);

struct RecordFields {
    uint16_t tag = 0;
    int last_pos = 0;
    int log2_size = 2;
    bool raster = false;
    bool coded = false;
    bool damaged = false;
    bool lost = false;
    int epoch = 0;
    int cost_exponent = 0;
    int32_t cost_mantissa = 0;
};

uint64_t encode_record(const RecordFields &record);
RecordFields decode_record(uint64_t word);

// result record followed by the level words in the selected order
std::vector<uint64_t> output_words(const TuResult &result, bool raster, bool damaged,
                                   int epoch);

// record of a lost report, count in the cost field
uint64_t lost_record(uint16_t first_tag, int count, bool raster, int epoch);

// level words that follow a record
int level_word_count(const RecordFields &record);

uint64_t encode_trace(const TuResult &result, const GroupTrace &group, int engine, int epoch);

struct TraceFields {
    uint16_t tag = 0;
    int group = 0;
    int engine = 0;
    int epoch = 0;
    bool zeroed = false;
    bool has_candidate = false;
    int candidate_pos = 0;
    int nonzero = 0;
    int abs_sum = 0;
    uint16_t input_crc = 0;
};

TraceFields decode_trace(uint64_t word);

uint8_t crc8_header(uint64_t header);
uint32_t crc32_block(const std::vector<uint64_t> &payload, uint32_t trailer_flags);
uint16_t crc16_group(const std::array<int16_t, 16> &coeff_scan);

}  // namespace rdoq
