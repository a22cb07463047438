#include "rdoq/stimulus.h"

#include <algorithm>
#include <cmath>
#include <stdexcept>

namespace rdoq {

namespace {

// coefficient for cos(m * pi / 64), m from 1 to 31, as the HEVC core transform rounds it
const int kCosine[32] = {64, 90, 90, 90, 89, 88, 87, 85, 83, 82, 80, 78, 75, 73, 70, 67,
                         64, 61, 57, 54, 50, 46, 43, 38, 36, 31, 25, 22, 18, 13, 9,  4};

struct Matrix {
    int entry[32][32];

    Matrix() {
        for (int k = 0; k < 32; k++)
            for (int n = 0; n < 32; n++) {
                if (k == 0) {
                    entry[k][n] = 64;
                    continue;
                }
                int m = (2 * n + 1) * k % 128;
                if (m <= 32)
                    entry[k][n] = kCosine[m];
                else if (m <= 64)
                    entry[k][n] = -kCosine[64 - m];
                else if (m <= 96)
                    entry[k][n] = -kCosine[m - 64];
                else
                    entry[k][n] = kCosine[128 - m];
            }
    }
};

const Matrix &matrix() {
    static const Matrix table;
    return table;
}

}  // namespace

std::vector<int16_t> forward_transform(const std::vector<int> &residual, int log2_size) {
    const int size = 1 << log2_size;
    const int step = 32 / size;
    if (int(residual.size()) != size * size)
        throw std::invalid_argument("residual size");
    const Matrix &table = matrix();

    // rows first, then columns
    const int shift1 = log2_size - 1;
    const int shift2 = log2_size + 6;
    std::vector<int> middle(size * size);
    for (int y = 0; y < size; y++)
        for (int k = 0; k < size; k++) {
            int64_t sum = 0;
            for (int n = 0; n < size; n++)
                sum += int64_t(table.entry[k * step][n]) * residual[y * size + n];
            middle[k * size + y] = int((sum + (int64_t(1) << (shift1 - 1))) >> shift1);
        }
    std::vector<int16_t> coeff(size * size);
    for (int x = 0; x < size; x++)
        for (int k = 0; k < size; k++) {
            int64_t sum = 0;
            for (int n = 0; n < size; n++)
                sum += int64_t(table.entry[k * step][n]) * middle[x * size + n];
            int64_t value = (sum + (int64_t(1) << (shift2 - 1))) >> shift2;
            coeff[k * size + x] = int16_t(std::clamp<int64_t>(value, -32768, 32767));
        }
    return coeff;
}

}  // namespace rdoq
