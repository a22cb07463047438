#include "rdoq/stimulus.h"

#include <algorithm>
#include <cmath>
#include <random>
#include <stdexcept>

namespace rdoq {

std::vector<uint64_t> tu_payload(const Tu &tu) {
    std::vector<uint64_t> words{encode_descriptor(tu.desc)};
    for (size_t index = 0; index < tu.coeff.size(); index += 4) {
        uint64_t word = 0;
        for (int lane = 0; lane < 4; lane++)
            word |= uint64_t(uint16_t(tu.coeff[index + lane])) << (16 * lane);
        words.push_back(word);
    }
    return words;
}

std::vector<LinkWord> stream_words(const std::vector<Tu> &tus) {
    std::vector<LinkWord> words;
    for (const Tu &tu : tus) {
        std::vector<LinkWord> part = tu_words(tu_payload(tu));
        words.insert(words.end(), part.begin(), part.end());
    }
    return words;
}

int Plane::at(int x, int y) const {
    x = std::clamp(x, 0, width - 1);
    y = std::clamp(y, 0, height - 1);
    return sample[size_t(y) * width + x];
}

Plane synthetic_plane(int width, int height, uint32_t seed) {
    Plane plane;
    plane.width = width;
    plane.height = height;
    plane.sample.resize(size_t(width) * height);
    std::mt19937 random(seed);
    // library distributions differ between standard libraries, so draw directly
    auto uniform = [](std::mt19937 &source) { return source() / 4294967296.0; };

    // smooth background, a few textured discs and hard edges, and noise
    double fx = 0.01 + 0.05 * uniform(random);
    double fy = 0.01 + 0.05 * uniform(random);
    struct Disc {
        double x, y, radius, frequency, level;
    };
    std::vector<Disc> discs;
    for (int index = 0; index < 12; index++)
        discs.push_back({uniform(random) * width, uniform(random) * height,
                         (0.05 + 0.2 * uniform(random)) * std::min(width, height),
                         0.2 + 1.2 * uniform(random), 40 + 80 * uniform(random)});
    int edge_x = int(uniform(random) * width);
    uint32_t noise = seed * 2654435761u + 1;
    for (int y = 0; y < height; y++)
        for (int x = 0; x < width; x++) {
            double value = 110 + 50 * std::sin(x * fx + 0.7 * std::cos(y * fy)) + 0.02 * (x - y);
            for (const Disc &disc : discs) {
                double dx = x - disc.x, dy = y - disc.y;
                if (dx * dx + dy * dy < disc.radius * disc.radius)
                    value += disc.level * std::sin(disc.frequency * (dx + 0.5 * dy)) * 0.5;
            }
            if (x > edge_x && (y / 64) % 2 == 0)
                value += 60;
            noise = noise * 1664525u + 1013904223u;
            value += int(noise >> 28) - 8;
            plane.sample[size_t(y) * width + x] =
                uint8_t(std::clamp(int(std::lround(value)), 0, 255));
        }
    return plane;
}

std::vector<int> block_residual(const Plane &plane, int x0, int y0, int size, int mode) {
    std::vector<int> above(size), left(size);
    for (int index = 0; index < size; index++) {
        above[index] = y0 > 0 ? plane.at(x0 + index, y0 - 1) : 128;
        left[index] = x0 > 0 ? plane.at(x0 - 1, y0 + index) : 128;
    }
    int dc = 0;
    for (int index = 0; index < size; index++) dc += above[index] + left[index];
    dc = (dc + size) / (2 * size);

    std::vector<int> residual(size * size);
    for (int y = 0; y < size; y++)
        for (int x = 0; x < size; x++) {
            int prediction;
            switch (mode & 3) {
            case 0: prediction = dc; break;
            case 1: prediction = left[y]; break;
            case 2: prediction = above[x]; break;
            default: prediction = (left[y] + above[x] + 1) / 2; break;
            }
            residual[y * size + x] = plane.at(x0 + x, y0 + y) - prediction;
        }
    return residual;
}

StimulusKind parse_kind(const std::string &text) {
    if (text == "mixed")
        return StimulusKind::Mixed;
    if (text == "edge")
        return StimulusKind::Edge;
    if (text == "small")
        return StimulusKind::Small;
    if (text == "frame")
        return StimulusKind::Frame;
    throw std::invalid_argument("unknown stimulus kind " + text);
}

namespace {

const uint32_t kScale[6] = {26214, 23302, 20560, 18396, 16384, 14564};

Tu picture_tu(const Plane &plane, std::mt19937 &random, TuDesc desc) {
    int size = 1 << desc.log2_size;
    int x0 = int(random() % uint32_t(plane.width / size)) * size;
    int y0 = int(random() % uint32_t(plane.height / size)) * size;
    Tu tu;
    tu.desc = desc;
    tu.coeff =
        forward_transform(block_residual(plane, x0, y0, size, int(random() % 4)), desc.log2_size);
    return tu;
}

// candidate streams of picture TUs that step through every size, component, scan and QP
std::array<std::vector<Tu>, 2> picture_streams(const StimulusConfig &config, bool small) {
    Plane luma = synthetic_plane(256, 128, config.seed);
    Plane chroma = synthetic_plane(128, 64, config.seed + 7);
    std::array<std::vector<Tu>, 2> streams;
    for (int candidate = 0; candidate < 2; candidate++) {
        std::mt19937 random(config.seed * 31 + candidate);
        for (int index = 0; index < config.tus; index++) {
            int step = index + 3 * candidate;
            TuDesc desc;
            desc.tag = uint16_t(index);
            desc.log2_size = small ? 2 : 2 + step % 4;
            desc.component = step / 4 % 2;
            desc.scan = step / 8 % 4;
            desc.sign_hiding = step / 32 % 2 != 0;
            desc.qp = int((step * 7 + config.seed) % 52);
            if (random() % 16 == 0)
                desc.qp = 52 + int(random() % 12);
            streams[candidate].push_back(picture_tu(desc.component ? chroma : luma, random, desc));
        }
    }
    return streams;
}

// a magnitude that quantizes to about `level` at this QP and size
int16_t magnitude_for(int level, int qp, int log2_size) {
    int shift = 21 + qp / 6 - log2_size;
    int64_t value = ((int64_t(level) << shift) + kScale[qp % 6] / 2) / kScale[qp % 6];
    return int16_t(std::min<int64_t>(value, 32767));
}

std::vector<Tu> edge_tus(uint32_t seed, int candidate) {
    std::vector<Tu> tus;
    std::mt19937 random(seed * 131 + candidate);
    auto add = [&](int log2_size, int qp, bool sign_hiding, int scan, auto fill) {
        Tu tu;
        tu.desc.tag = uint16_t(tus.size());
        tu.desc.log2_size = log2_size;
        tu.desc.qp = qp;
        tu.desc.sign_hiding = sign_hiding;
        tu.desc.scan = scan;
        tu.desc.component = int(tus.size() % 2);
        tu.coeff.assign(size_t(1) << (2 * log2_size), 0);
        fill(tu);
        tus.push_back(tu);
    };
    for (int log2_size = 2; log2_size <= 5; log2_size++) {
        int area = 1 << (2 * log2_size);
        // candidate 1 leaves the large filled TUs to candidate 0 to keep the stream short
        bool fills = candidate == 0 || log2_size <= 3;
        for (int qp : {0, 22, 51, 63}) {
            if (!fills)
                break;
            add(log2_size, qp, true, 0,
                [](Tu &tu) { std::fill(tu.coeff.begin(), tu.coeff.end(), 32767); });
            add(log2_size, qp, true, 1,
                [](Tu &tu) { std::fill(tu.coeff.begin(), tu.coeff.end(), -32768); });
            add(log2_size, qp, false, 2, [&](Tu &tu) {
                for (int index = 0; index < area; index++)
                    tu.coeff[index] = index % 2 ? -32768 : 32767;
            });
        }
        add(log2_size, 30, true, 0, [](Tu &) {});
        add(log2_size, 0, false, 0, [](Tu &) {});

        // one coefficient at DC, at the far corner and at a random place
        for (int qp : {0, 27, 51}) {
            add(log2_size, qp, true, 0, [&](Tu &tu) { tu.coeff[0] = -32768; });
            add(log2_size, qp, true, 2, [&](Tu &tu) { tu.coeff[area - 1] = 32767; });
            add(log2_size, qp, false, 1,
                [&](Tu &tu) { tu.coeff[random() % area] = int16_t(int(random() % 2001) - 1000); });
        }
    }

    // sign hiding distances 3, 4 and 5 with both parities and signs, every size and scan
    for (int log2_size = 2; log2_size <= 5; log2_size++)
        for (int scan = 0; scan < 3; scan++)
            for (int distance = 3; distance <= 5; distance++)
                for (int variant = 0; variant < (log2_size <= 3 ? 4 : 2); variant++) {
                    int qp = 12 + 6 * variant;
                    add(log2_size, qp, true, scan, [&](Tu &tu) {
                        int first = variant;
                        int last = first + distance;
                        int sign = variant & 1 ? -1 : 1;
                        int first_level = 2 + variant % 2;
                        tu.coeff[scan_to_raster(log2_size, scan, first)] =
                            int16_t(sign * magnitude_for(first_level, qp, log2_size));
                        tu.coeff[scan_to_raster(log2_size, scan, last)] =
                            magnitude_for(2, qp, log2_size);
                        // small values between, so that 0 to 1 moves compete
                        for (int j = first + 1; j < last; j++)
                            tu.coeff[scan_to_raster(log2_size, scan, j)] = int16_t(
                                (j % 2 ? 1 : -1) * magnitude_for(1, qp, log2_size) * (j % 3) / 3);
                    });
                }

    // largest levels the first-release scales reach, 13107 at QP 0 in 32x32
    if (candidate == 1)
        return tus;
    add(5, 0, true, 0, [&](Tu &tu) {
        for (int index = 0; index < 1024; index++) tu.coeff[index] = index % 3 ? 32767 : -32768;
    });
    add(5, 5, true, 1, [&](Tu &tu) {
        for (int index = 0; index < 1024; index++)
            tu.coeff[index] = int16_t(int(random() % 65536) - 32768);
    });
    return tus;
}

// a 1080p 4:2:0 frame split into TUs, candidate 1 splitting finer than candidate 0
std::array<std::vector<Tu>, 2> frame_streams(uint32_t seed) {
    const Plane planes[3] = {synthetic_plane(1920, 1080, seed), synthetic_plane(960, 540, seed + 1),
                             synthetic_plane(960, 540, seed + 2)};
    std::array<std::vector<Tu>, 2> streams;
    for (int candidate = 0; candidate < 2; candidate++) {
        std::mt19937 random(seed * 977 + candidate);
        int threshold = candidate ? 60 : 400;
        uint16_t tag = 0;
        for (int component = 0; component < 3; component++) {
            const Plane &plane = planes[component];
            for (int top = 0; top < plane.height; top += 32)
                for (int left = 0; left < plane.width; left += 32) {
                    std::vector<std::array<int, 3>> blocks{{left, top, 32}};
                    while (!blocks.empty()) {
                        auto [x0, y0, size] = blocks.back();
                        blocks.pop_back();
                        if (x0 >= plane.width || y0 >= plane.height)
                            continue;
                        bool inside = x0 + size <= plane.width && y0 + size <= plane.height;
                        bool split = !inside;
                        if (inside && size > 4) {
                            int sum = 0, square = 0;
                            for (int y = y0; y < y0 + size; y += 2)
                                for (int x = x0; x < x0 + size; x += 2) {
                                    int value = plane.at(x, y);
                                    sum += value;
                                    square += value * value;
                                }
                            int count = size * size / 4;
                            int variance = square / count - (sum / count) * (sum / count);
                            split = variance > threshold * (size / 4);
                        }
                        if (split) {
                            int half = size / 2;
                            for (int quadrant = 3; quadrant >= 0; quadrant--)
                                blocks.push_back(
                                    {x0 + half * (quadrant % 2), y0 + half * (quadrant / 2), half});
                            continue;
                        }
                        Tu tu;
                        tu.desc.tag = tag++;
                        tu.desc.log2_size = size == 4 ? 2 : size == 8 ? 3 : size == 16 ? 4 : 5;
                        tu.desc.component = component ? 1 : 0;
                        tu.desc.scan = size <= 8 ? int(random() % 3) : 0;
                        tu.desc.qp = 22 + 5 * candidate + (component ? 1 : 0);
                        tu.desc.sign_hiding = true;
                        tu.coeff = forward_transform(
                            block_residual(plane, x0, y0, size, int(random() % 4)),
                            tu.desc.log2_size);
                        streams[candidate].push_back(std::move(tu));
                    }
                }
        }
    }
    return streams;
}

}  // namespace

std::array<std::vector<Tu>, 2> generate(const StimulusConfig &config) {
    switch (config.kind) {
    case StimulusKind::Mixed: return picture_streams(config, false);
    case StimulusKind::Small: return picture_streams(config, true);
    case StimulusKind::Edge: return {edge_tus(config.seed, 0), edge_tus(config.seed, 1)};
    default: return frame_streams(config.seed);
    }
}

}  // namespace rdoq
