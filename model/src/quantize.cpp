#include "rdoq/model.h"

#include <algorithm>
#include <stdexcept>

namespace rdoq {

namespace {

const uint32_t kScale[6] = {26214, 23302, 20560, 18396, 16384, 14564};
const int64_t kCostFactor[6] = {100, 127, 163, 203, 256, 324};

// positions of a square block of the given side in one scan, as x + y * side
std::vector<int> block_scan(int side, int scan) {
    std::vector<int> order;
    order.reserve(side * side);
    if (scan == 1) {
        for (int y = 0; y < side; y++)
            for (int x = 0; x < side; x++)
                order.push_back(x + y * side);
    } else if (scan == 2) {
        for (int x = 0; x < side; x++)
            for (int y = 0; y < side; y++)
                order.push_back(x + y * side);
    } else {
        for (int diagonal = 0; diagonal < 2 * side - 1; diagonal++)
            for (int y = std::min(diagonal, side - 1); y >= 0; y--) {
                int x = diagonal - y;
                if (x < side)
                    order.push_back(x + y * side);
            }
    }
    return order;
}

struct ScanTables {
    std::vector<int> raster[4][3];

    ScanTables() {
        std::vector<int> inner[3];
        for (int scan = 0; scan < 3; scan++)
            inner[scan] = block_scan(4, scan);
        for (int log2_size = 2; log2_size <= 5; log2_size++) {
            int size = 1 << log2_size;
            int grid = size / 4;
            for (int scan = 0; scan < 3; scan++) {
                std::vector<int> outer = block_scan(grid, scan);
                std::vector<int> &table = raster[log2_size - 2][scan];
                for (int group : outer)
                    for (int position : inner[scan]) {
                        int x = (group % grid) * 4 + position % 4;
                        int y = (group / grid) * 4 + position / 4;
                        table.push_back(y * size + x);
                    }
            }
        }
    }
};

const ScanTables &scan_tables() {
    static const ScanTables tables;
    return tables;
}

const std::vector<int> &scan_table(int log2_size, int scan) {
    if (log2_size < 2 || log2_size > 5)
        throw std::invalid_argument("TU size");
    return scan_tables().raster[log2_size - 2][scan == 3 ? 0 : scan];
}

struct Lane {
    int lmax = 0;
    int64_t wg = 0;
    int64_t wd = 0;
    int64_t w = 0;
    int level = 0;    // l*, unsigned
    int64_t cost = 0; // J*
    bool negative = false;
};

Lane lane_decide(int16_t coefficient, uint32_t scale, uint32_t weight, int shift,
                 const RateTable &table) {
    Lane lane;
    int64_t magnitude = coefficient < 0 ? -int64_t(coefficient) : int64_t(coefficient);
    lane.negative = coefficient < 0;
    lane.w = weight;

    // hard product P1 and the level in Q8
    int64_t y = magnitude * int64_t(scale);
    int64_t u = std::min<int64_t>(y >> shift, (1 << 23) - 1);
    int64_t lmax = std::min<int64_t>((u + 128) >> 8, kMaxLevel);
    int64_t f = u - 256 * lmax;
    int64_t dlt = 2 * f + 256;
    int64_t g = lmax < 32 ? lmax * (256 * lmax + 2 * f) : (1 << 17) - 1;
    int64_t gs = std::min<int64_t>(g, (1 << 17) - 1);
    lane.lmax = int(lmax);
    lane.wg = (int64_t(weight) * gs) >> 8;
    lane.wd = (int64_t(weight) * dlt) >> 8;

    // candidates in rising level order, so a tie keeps the smaller level
    lane.level = 0;
    lane.cost = table.sig[0];
    if (lmax >= 2) {
        int64_t cost = -(lane.wg - lane.wd) + table.rate(int(lmax - 1));
        if (cost < lane.cost) {
            lane.cost = cost;
            lane.level = int(lmax - 1);
        }
    }
    if (lmax >= 1) {
        int64_t cost = -lane.wg + table.rate(int(lmax));
        if (cost < lane.cost) {
            lane.cost = cost;
            lane.level = int(lmax);
        }
    }
    return lane;
}

// weighted distortion change of a one-step move
int64_t distortion_step(const Lane &lane, int from, int to) {
    int64_t w = lane.w;
    if (to == from + 1) {
        if (from == 0) {
            if (lane.lmax == 0)
                return 2 * w - lane.wd;
            if (lane.lmax == 1)
                return -lane.wg;
            return -(lane.wg - lane.wd);
        }
        if (from == lane.lmax)
            return 2 * w - lane.wd;
        return -lane.wd;
    }
    if (from == lane.lmax)
        return to == 0 ? lane.wg : lane.wd;
    return to == 0 ? lane.wg - lane.wd : lane.wd + 2 * w;
}

}  // namespace

int scan_to_raster(int log2_size, int scan, int k) {
    return scan_table(log2_size, scan).at(k);
}

uint64_t encode_descriptor(const TuDesc &desc) {
    return uint64_t(desc.tag) << 48 | uint64_t((desc.log2_size - 2) & 3) << 46 |
           uint64_t(desc.component & 1) << 45 | uint64_t(desc.scan & 3) << 43 |
           uint64_t(desc.qp & 63) << 37 | uint64_t(desc.sign_hiding ? 1 : 0) << 36;
}

TuDesc decode_descriptor(uint64_t word) {
    TuDesc desc;
    desc.tag = uint16_t(word >> 48);
    desc.log2_size = int(word >> 46 & 3) + 2;
    desc.component = int(word >> 45 & 1);
    desc.scan = int(word >> 43 & 3);
    desc.qp = int(word >> 37 & 63);
    desc.sign_hiding = (word >> 36 & 1) != 0;
    return desc;
}

std::vector<LaneOperands> flat_operands(const TuDesc &desc) {
    int qp = std::min(desc.qp, kMaxQp);
    std::vector<LaneOperands> operands(size_t(1) << (2 * desc.log2_size));
    for (auto &operand : operands)
        operand = {kScale[qp % 6], 256};
    return operands;
}

int32_t cost_mantissa(int64_t cost, int qp) {
    qp = std::min(qp, kMaxQp);
    int64_t scaled = (cost * kCostFactor[qp % 6]) >> 12;
    const int64_t limit = int64_t(1) << 25;
    return int32_t(std::clamp(scaled, -limit, limit - 1));
}

int cost_exponent(int qp) {
    return std::min(qp, kMaxQp) / 6;
}

TuResult quantize_tu(const TuDesc &desc, const std::vector<int16_t> &coeff_raster,
                     const Tables &tables, const std::vector<LaneOperands> &operands) {
    const int log2_size = desc.log2_size;
    const int size = 1 << log2_size;
    const int area = size * size;
    if (log2_size < 2 || log2_size > 5)
        throw std::invalid_argument("TU size");
    if (int(coeff_raster.size()) != area)
        throw std::invalid_argument("coefficient count");
    if (!operands.empty() && int(operands.size()) != area)
        throw std::invalid_argument("operand count");

    const int qp = std::min(desc.qp, kMaxQp);
    const int shift = 21 + qp / 6 - log2_size - 8;
    const RateTable &table = tables.component[desc.component & 1];
    const std::vector<int> &order = scan_table(log2_size, desc.scan);
    const int group_count = area / 16;

    TuResult result;
    result.desc = desc;
    result.levels.assign(area, 0);
    result.groups.reserve(group_count);

    std::vector<Lane> lanes(area);
    std::vector<bool> kept(group_count, false);

    // group stage, highest group first
    int64_t running = 0;
    bool have_best = false;
    int64_t best_value = 0;
    int best_position = 0;
    for (int group = group_count - 1; group >= 0; group--) {
        GroupTrace trace;
        trace.group = group;
        std::array<int16_t, 16> input{};
        int64_t group_sum = 0;
        int nonzero = 0;
        int abs_sum = 0;
        for (int j = 0; j < 16; j++) {
            int k = group * 16 + j;
            int raster = order[k];
            input[j] = coeff_raster[raster];
            uint32_t scale = operands.empty() ? kScale[qp % 6] : operands[raster].scale;
            uint32_t weight = operands.empty() ? 256 : operands[raster].weight;
            Lane &lane = lanes[k];
            lane = lane_decide(coeff_raster[raster], scale, weight, shift, table);
            group_sum += lane.cost;
            if (lane.level) {
                nonzero++;
                abs_sum += lane.level;
            }
        }
        trace.nonzero = nonzero;
        trace.abs_sum = std::min(abs_sum, 4095);
        trace.input_crc = crc16_group(input);

        // zeroing compare
        int64_t group_cost;
        if (group != 0 && (nonzero == 0 || table.csbf[0] <= group_sum + table.csbf[1])) {
            trace.zeroed = true;
            group_cost = table.csbf[0];
        } else {
            group_cost = group == 0 ? group_sum : group_sum + table.csbf[1];
            kept[group] = true;
        }

        // last position candidate of a kept group
        if (kept[group]) {
            int64_t prefix = 0;
            bool found = false;
            int64_t group_best = 0;
            int group_pos = 0;
            for (int j = 0; j < 16; j++) {
                const Lane &lane = lanes[group * 16 + j];
                if (lane.level) {
                    int raster = order[group * 16 + j];
                    int64_t last_cost = lane.cost - table.sig[1] +
                                        table.last(log2_size, raster % size) +
                                        table.last(log2_size, raster / size);
                    int64_t value = prefix + last_cost - group_cost;
                    if (!found || value < group_best) {
                        found = true;
                        group_best = value;
                        group_pos = j;
                    }
                }
                prefix += lane.cost;
            }
            if (found) {
                trace.has_candidate = true;
                trace.candidate_pos = group_pos;
                int64_t value = group_best - running;
                if (!have_best || value <= best_value) {
                    have_best = true;
                    best_value = value;
                    best_position = group * 16 + group_pos;
                }
            }
        }
        running += group_cost;
        result.groups.push_back(trace);
    }

    // TU decision
    int64_t coded_cost = best_value + running + tables.component[desc.component & 1].cbf[1];
    int64_t uncoded_cost = table.cbf[0];
    if (!have_best || coded_cost >= uncoded_cost) {
        result.coded = false;
        result.last_pos = 0;
        result.cost = uncoded_cost;
        result.cost_mantissa = cost_mantissa(result.cost, qp);
        result.cost_exponent = cost_exponent(qp);
        return result;
    }

    // truncation after K
    std::vector<int> levels(area, 0);
    for (int k = 0; k <= best_position; k++)
        if (kept[k / 16])
            levels[k] = lanes[k].level;

    // sign hiding, group by group up to K's group
    int64_t cost = coded_cost;
    if (desc.sign_hiding) {
        for (int group = 0; group <= best_position / 16; group++) {
            int base = group * 16;
            int first = -1;
            int last = -1;
            int parity = 0;
            for (int j = 0; j < 16; j++)
                if (levels[base + j]) {
                    if (first < 0)
                        first = j;
                    last = j;
                    parity ^= levels[base + j] & 1;
                }
            if (first < 0 || last - first < 4)
                continue;
            int wanted = lanes[base + first].negative ? 1 : 0;
            if (parity == wanted)
                continue;

            bool found = false;
            int64_t best_change = 0;
            int move_pos = 0;
            int move_to = 0;
            auto consider = [&](int j, int from, int to) {
                const Lane &lane = lanes[base + j];
                int64_t change = distortion_step(lane, from, to) + table.rate(to) - table.rate(from);
                if (!found || change < best_change) {
                    found = true;
                    best_change = change;
                    move_pos = j;
                    move_to = to;
                }
            };
            for (int j = first; j <= last; j++) {
                int level = levels[base + j];
                const Lane &lane = lanes[base + j];
                if (level >= 1) {
                    if (!(level == 1 && (j == first || j == last)))
                        consider(j, level, level - 1);
                    if (level < kMaxLevel)
                        consider(j, level, level + 1);
                } else if (j > first && j < last && lane.lmax <= 2) {
                    consider(j, 0, 1);
                }
            }
            if (found) {
                levels[base + move_pos] = move_to;
                cost += best_change;
            }
        }
    }

    for (int k = 0; k <= best_position; k++) {
        int level = levels[k];
        result.levels[order[k]] = int16_t(lanes[k].negative ? -level : level);
    }
    result.coded = true;
    result.last_pos = best_position;
    result.cost = cost;
    result.cost_mantissa = cost_mantissa(cost, qp);
    result.cost_exponent = cost_exponent(qp);
    return result;
}

}  // namespace rdoq
