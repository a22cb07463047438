#include "rdoq/model.h"

#include <algorithm>

namespace rdoq {

namespace {

uint8_t crc8_byte(uint8_t crc, uint8_t byte) {
    crc ^= byte;
    for (int bit = 0; bit < 8; bit++)
        crc = uint8_t(crc & 0x80 ? crc << 1 ^ 0x07 : crc << 1);
    return crc;
}

uint32_t crc32_byte(uint32_t crc, uint8_t byte) {
    crc ^= uint32_t(byte) << 24;
    for (int bit = 0; bit < 8; bit++)
        crc = crc & 0x80000000u ? crc << 1 ^ 0x04C11DB7u : crc << 1;
    return crc;
}

uint16_t crc16_byte(uint16_t crc, uint8_t byte) {
    crc ^= uint16_t(byte << 8);
    for (int bit = 0; bit < 8; bit++)
        crc = uint16_t(crc & 0x8000 ? crc << 1 ^ 0x1021 : crc << 1);
    return crc;
}

struct Crc32Table {
    uint32_t entry[256];
    Crc32Table() {
        for (int byte = 0; byte < 256; byte++)
            entry[byte] = crc32_byte(0, uint8_t(byte));
    }
};

}  // namespace

uint8_t crc8_header(uint64_t header) {
    uint8_t crc = 0;
    for (int shift = 56; shift >= 8; shift -= 8)
        crc = crc8_byte(crc, uint8_t(header >> shift));
    return crc;
}

uint32_t crc32_block(const std::vector<uint64_t> &payload, uint32_t trailer_flags) {
    static const Crc32Table table;
    uint32_t crc = 0xFFFFFFFFu;
    auto feed = [&](uint8_t byte) { crc = crc << 8 ^ table.entry[(crc >> 24 ^ byte) & 0xFF]; };
    for (uint64_t word : payload)
        for (int shift = 56; shift >= 0; shift -= 8)
            feed(uint8_t(word >> shift));
    for (int shift = 24; shift >= 0; shift -= 8)
        feed(uint8_t(trailer_flags >> shift));
    return crc ^ 0xFFFFFFFFu;
}

uint16_t crc16_group(const std::array<int16_t, 16> &coeff_scan) {
    uint16_t crc = 0xFFFF;
    for (int16_t value : coeff_scan) {
        crc = crc16_byte(crc, uint8_t(uint16_t(value) >> 8));
        crc = crc16_byte(crc, uint8_t(uint16_t(value)));
    }
    return crc;
}

uint64_t encode_record(const RecordFields &record) {
    return uint64_t(record.tag) << 48 | uint64_t(record.last_pos & 0x3FF) << 38 |
           uint64_t((record.log2_size - 2) & 3) << 36 | uint64_t(record.raster) << 35 |
           uint64_t(record.coded) << 34 | uint64_t(record.damaged) << 33 |
           uint64_t(record.lost) << 32 | uint64_t(record.epoch & 3) << 30 |
           uint64_t(record.cost_exponent & 15) << 26 |
           uint64_t(uint32_t(record.cost_mantissa) & 0x3FFFFFFu);
}

RecordFields decode_record(uint64_t word) {
    RecordFields record;
    record.tag = uint16_t(word >> 48);
    record.last_pos = int(word >> 38 & 0x3FF);
    record.log2_size = int(word >> 36 & 3) + 2;
    record.raster = (word >> 35 & 1) != 0;
    record.coded = (word >> 34 & 1) != 0;
    record.damaged = (word >> 33 & 1) != 0;
    record.lost = (word >> 32 & 1) != 0;
    record.epoch = int(word >> 30 & 3);
    record.cost_exponent = int(word >> 26 & 15);
    int32_t mantissa = int32_t(word & 0x3FFFFFF);
    if (!record.lost && mantissa & 0x2000000)
        mantissa -= 0x4000000;
    record.cost_mantissa = mantissa;
    return record;
}

int level_word_count(const RecordFields &record) {
    if (record.lost || !record.coded)
        return 0;
    if (record.raster)
        return 1 << (2 * record.log2_size - 2);
    return record.last_pos / 4 + 1;
}

std::vector<uint64_t> output_words(const TuResult &result, bool raster, bool damaged,
                                   int epoch) {
    RecordFields record;
    record.tag = result.desc.tag;
    record.last_pos = result.coded ? result.last_pos : 0;
    record.log2_size = result.desc.log2_size;
    record.raster = raster;
    record.coded = result.coded;
    record.damaged = damaged;
    record.epoch = epoch;
    record.cost_exponent = result.cost_exponent;
    record.cost_mantissa = result.cost_mantissa;

    std::vector<uint64_t> words{encode_record(record)};
    int count = level_word_count(record);
    int log2_size = result.desc.log2_size;
    std::vector<bool> sent(size_t(1) << (2 * log2_size), false);
    if (raster)
        for (int position = 0; position <= result.last_pos && position < int(sent.size()); position++)
            sent[scan_to_raster(log2_size, result.desc.scan, position)] = true;
    for (int index = 0; index < count; index++) {
        uint64_t word = 0;
        for (int lane = 0; lane < 4; lane++) {
            int position = index * 4 + lane;
            int raster_index;
            if (raster) {
                raster_index = position;
                if (!sent[raster_index])
                    continue;
            } else {
                if (position > result.last_pos)
                    continue;
                raster_index = scan_to_raster(log2_size, result.desc.scan, position);
            }
            word |= uint64_t(uint16_t(result.levels[raster_index])) << (16 * lane);
        }
        words.push_back(word);
    }
    return words;
}

uint64_t lost_record(uint16_t first_tag, int count, bool raster, int epoch) {
    RecordFields record;
    record.tag = first_tag;
    record.raster = raster;
    record.lost = true;
    record.epoch = epoch;
    record.cost_mantissa = count;
    return encode_record(record);
}

uint64_t encode_trace(const TuResult &result, const GroupTrace &group, int engine, int epoch) {
    return uint64_t(result.desc.tag) << 48 | uint64_t(group.group & 63) << 42 |
           uint64_t(engine & 1) << 41 | uint64_t(epoch & 3) << 39 |
           uint64_t(group.zeroed) << 38 | uint64_t(group.has_candidate) << 37 |
           uint64_t(group.candidate_pos & 15) << 33 | uint64_t(group.nonzero & 31) << 28 |
           uint64_t(std::min(group.abs_sum, 4095) & 0xFFF) << 16 | group.input_crc;
}

TraceFields decode_trace(uint64_t word) {
    TraceFields trace;
    trace.tag = uint16_t(word >> 48);
    trace.group = int(word >> 42 & 63);
    trace.engine = int(word >> 41 & 1);
    trace.epoch = int(word >> 39 & 3);
    trace.zeroed = (word >> 38 & 1) != 0;
    trace.has_candidate = (word >> 37 & 1) != 0;
    trace.candidate_pos = int(word >> 33 & 15);
    trace.nonzero = int(word >> 28 & 31);
    trace.abs_sum = int(word >> 16 & 0xFFF);
    trace.input_crc = uint16_t(word);
    return trace;
}

}  // namespace rdoq
