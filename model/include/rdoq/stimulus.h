#pragma once

#include "rdoq/link.h"

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace rdoq {

struct Tu {
    TuDesc desc;
    std::vector<int16_t> coeff;  // raster order
};

// descriptor and coefficient words of a TU, and a whole candidate stream
std::vector<uint64_t> tu_payload(const Tu &tu);
std::vector<LinkWord> stream_words(const std::vector<Tu> &tus);

// HEVC-style integer forward DCT at bit depth 8, result clipped to 16 bits
std::vector<int16_t> forward_transform(const std::vector<int> &residual, int log2_size);

struct Plane {
    int width = 0;
    int height = 0;
    std::vector<uint8_t> sample;

    int at(int x, int y) const;
};

// a deterministic synthetic picture plane
Plane synthetic_plane(int width, int height, uint32_t seed);

// prediction residual of a block: 0 DC, 1 horizontal, 2 vertical, 3 planar-like
std::vector<int> block_residual(const Plane &plane, int x0, int y0, int size, int mode);

enum class StimulusKind { Mixed, Edge, Small, Frame };

StimulusKind parse_kind(const std::string &text);

struct StimulusConfig {
    StimulusKind kind = StimulusKind::Mixed;
    uint32_t seed = 1;
    int tus = 64;  // per candidate, unused for edge and frame
};

std::array<std::vector<Tu>, 2> generate(const StimulusConfig &config);

}  // namespace rdoq
