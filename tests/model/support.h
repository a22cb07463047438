#pragma once

#include "check.h"
#include "rdoq/model.h"

#include <map>

inline rdoq::Tables zero_tables()
{
    rdoq::Tables tables{};
    return tables;
}

inline rdoq::Tables same_tables(const rdoq::RateTable &table)
{
    rdoq::Tables tables{};
    tables.component[0] = table;
    tables.component[1] = table;
    return tables;
}

inline rdoq::TuDesc make_desc(int log2_size, int qp, bool sign_hiding = false, int scan = 0,
                              int component = 0)
{
    rdoq::TuDesc desc;
    desc.tag = 0x0101;
    desc.log2_size = log2_size;
    desc.qp = qp;
    desc.sign_hiding = sign_hiding;
    desc.scan = scan;
    desc.component = component;
    return desc;
}

// coefficients by raster index, all others zero
inline std::vector<int16_t> place(int log2_size, const std::map<int, int> &values)
{
    std::vector<int16_t> coeff(size_t(1) << (2 * log2_size), 0);
    for (const auto &[raster, value] : values)
        coeff.at(raster) = static_cast<int16_t>(value);
    return coeff;
}

inline rdoq::TuResult run(const rdoq::TuDesc &desc, const std::map<int, int> &values,
                          const rdoq::Tables &tables,
                          const std::vector<rdoq::LaneOperands> &operands = {})
{
    return rdoq::quantize_tu(desc, place(desc.log2_size, values), tables, operands);
}

inline std::vector<rdoq::LaneOperands> uniform_operands(int log2_size, uint32_t scale, uint32_t weight)
{
    return std::vector<rdoq::LaneOperands>(size_t(1) << (2 * log2_size), rdoq::LaneOperands{scale, weight});
}

inline void expect_levels(const rdoq::TuResult &result, const char *file, int line,
                          const std::map<int, int> &expected)
{
    size_t count = result.levels.size();
    size_t size = size_t(1) << (2 * result.desc.log2_size);
    if (count != size) {
        check::miss(file, line, "levels has " + std::to_string(count) + " entries, expected " +
                                    std::to_string(size));
        return;
    }
    for (size_t raster = 0; raster < count; ++raster) {
        auto found = expected.find(int(raster));
        int want = found == expected.end() ? 0 : found->second;
        if (result.levels[raster] != want)
            check::miss(file, line, "level at raster " + std::to_string(raster) + " is " +
                                        std::to_string(result.levels[raster]) + ", expected " +
                                        std::to_string(want));
    }
}

inline void expect_outcome(const rdoq::TuResult &result, const char *file, int line, bool coded,
                           int last_pos, int64_t cost, int32_t mantissa, int exponent)
{
    check::equal(result.coded, coded, "coded", file, line);
    check::equal(result.last_pos, last_pos, "last_pos", file, line);
    check::equal(result.cost, cost, "cost", file, line);
    check::equal(result.cost_mantissa, mantissa, "cost_mantissa", file, line);
    check::equal(result.cost_exponent, exponent, "cost_exponent", file, line);
}

#define EXPECT_LEVELS(result, ...) expect_levels((result), __FILE__, __LINE__, __VA_ARGS__)
#define EXPECT_OUTCOME(result, coded, last_pos, cost, mantissa, exponent) \
    expect_outcome((result), __FILE__, __LINE__, (coded), (last_pos), (cost), (mantissa), (exponent))
