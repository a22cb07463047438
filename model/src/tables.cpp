#include "rdoq/model.h"

#include <cmath>
#include <stdexcept>

namespace rdoq {

namespace {

struct Field {
    int offset;
    int count;
};

const Field kFields[] = {{0, 2},  {2, 8},  {10, 15}, {25, 1},  {26, 2},
                         {28, 2}, {30, 4}, {34, 8},  {42, 16}, {58, 32}};

uint16_t *field_pointer(RateTable &table, int field) {
    switch (field) {
    case 0: return table.sig;
    case 1: return table.level;
    case 2: return table.escape;
    case 3: return &table.sign;
    case 4: return table.csbf;
    case 5: return table.cbf;
    case 6: return table.last4;
    case 7: return table.last8;
    case 8: return table.last16;
    default: return table.last32;
    }
}

int field_of(int index) {
    if (index < 0 || index >= kTableEntries)
        throw std::out_of_range("rate table index");
    int field = 0;
    while (field < 9 && index >= kFields[field + 1].offset)
        field++;
    return field;
}

// last_sig_coeff prefix group of a coordinate
int last_prefix(int coordinate) {
    static const int group[32] = {0, 1, 2, 3, 4, 4, 5, 5, 6, 6, 6, 6, 7, 7, 7, 7,
                                  8, 8, 8, 8, 8, 8, 8, 8, 9, 9, 9, 9, 9, 9, 9, 9};
    return group[coordinate];
}

double last_bits(int log2_size, int coordinate, double prefix_bin) {
    int prefix = last_prefix(coordinate);
    int max_prefix = 2 * log2_size - 1;
    int bins = prefix < max_prefix ? prefix + 1 : prefix;
    int suffix = prefix > 3 ? (prefix >> 1) - 1 : 0;
    return bins * prefix_bin + suffix;
}

}  // namespace

uint16_t RateTable::entry(int index) const {
    int field = field_of(index);
    return field_pointer(const_cast<RateTable &>(*this), field)[index - kFields[field].offset];
}

void RateTable::set_entry(int index, uint16_t value) {
    int field = field_of(index);
    field_pointer(*this, field)[index - kFields[field].offset] = value;
}

uint16_t RateTable::last(int log2_size, int coordinate) const {
    switch (log2_size) {
    case 2: return last4[coordinate];
    case 3: return last8[coordinate];
    case 4: return last16[coordinate];
    default: return last32[coordinate];
    }
}

int64_t RateTable::rate(int value) const {
    if (value == 0)
        return sig[0];
    int64_t rate = int64_t(sig[1]) + sign;
    if (value <= 8)
        return rate + level[value - 1];
    unsigned excess = unsigned(value - 8);
    int octave = 31 - __builtin_clz(excess);
    return rate + level[7] + escape[octave];
}

double default_bits(int component, int index) {
    int field = field_of(index);
    int item = index - kFields[field].offset;
    bool chroma = component == 1;
    static const double level_bits[8] = {0.6, 1.9, 4.1, 5.1, 6.1, 7.1, 8.1, 9.1};

    switch (field) {
    case 0: return item == 0 ? (chroma ? 0.5 : 0.6) : (chroma ? 1.9 : 1.6);
    case 1: return level_bits[item];
    case 2: return 2.0 * item + 1.0;
    case 3: return 1.0;
    case 4: return item == 0 ? (chroma ? 0.4 : 0.6) : (chroma ? 1.8 : 1.4);
    case 5: return item == 0 ? (chroma ? 0.6 : 1.2) : (chroma ? 1.5 : 0.7);
    default: return last_bits(field - 4, item, chroma ? 0.8 : 0.9);
    }
}

Tables default_tables() {
    Tables tables{};
    for (int component = 0; component < 2; component++)
        for (int index = 0; index < kTableEntries; index++)
            tables.component[component].set_entry(
                index, uint16_t(std::lround(23.0 * default_bits(component, index))));
    return tables;
}

}  // namespace rdoq
