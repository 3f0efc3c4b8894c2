#pragma once

#include <complex>
#include <cstdint>
#include <random>

#include "lm/fixed.hpp"

namespace lm {

// floor of the square root, the restoring bit-serial root of the rtl
inline int64_t isqrt(int64_t value)
{
    if (value <= 0) return 0;
    uint64_t remainder = uint64_t(value);
    uint64_t root = 0;
    uint64_t bit = uint64_t(1) << 62;
    while (bit > remainder) bit >>= 2;
    while (bit != 0) {
        if (remainder >= root + bit) {
            remainder -= root + bit;
            root = (root >> 1) + bit;
        } else {
            root >>= 1;
        }
        bit >>= 2;
    }
    return int64_t(root);
}

// square root rounded half up: floor((floor(2 sqrt(value)) + 1) / 2)
inline int64_t round_sqrt(int64_t value)
{
    return (isqrt(4 * value) + 1) >> 1;
}

// shift that brings a positive value's leading one to bit msb, msb + 1 for zero
inline int leading_shift(int64_t value, int msb)
{
    int shift = 0;
    while (shift <= msb && !((value << shift) >> msb)) ++shift;
    return shift;
}

// rotation arithmetic of the Givens update
enum : int { qr_givens_cordic = 0, qr_givens_multiply = 1 };

// rotation tables of the multiplier arithmetic, index 256 to 3071 stands for u = index / 256
constexpr int qr_table_first = 256;
constexpr int qr_table_size = 3072;
constexpr int qr_table_frac_bits = 17;
// the interpolation products take the slope and the fraction with their low 6 bits
// dropped (11 x 11 bits, built in luts), so the product is rounded by 26 - 2 x 6
constexpr int qr_slope_drop = 6;
constexpr int qr_slope_shift = 14;

// round(2^17 / sqrt(u)), at most 2^17 - 1
int64_t qr_rsqrt_base(int index);
// round(2^26 / sqrt(u)) - round(2^26 / sqrt(u + 1/256))
int64_t qr_rsqrt_slope(int index);
// round(2^16 sqrt(u))
int64_t qr_sqrt_base(int index);
// round(2^25 sqrt(u + 1/256)) - round(2^25 sqrt(u))
int64_t qr_sqrt_slope(int index);

// interpolated table read for a sum of squares x in [2^32, 3 2^34): y stands for
// 2^33 / sqrt(x) and root for sqrt(x); without the slopes the bases alone are read
struct qr_table_read {
    int64_t y = 0;
    int64_t root = 0;
};

qr_table_read qr_interpolate(int64_t x, bool slope = true);

struct qr_format {
    int h_frac = 14;
    int h_width = 18;
    int noise_frac = 32;
    int noise_width = 32;
    int sigma_frac = 16;
    int sigma_width = 16;

    // rotations by (c, s) on multipliers (the default, as the lane rtl) or cordic passes
    int givens = qr_givens_multiply;

    int cordic_iterations = 16;
    int cordic_frac = 17;
    int cordic_width = 24;
    int gain_frac = 18;

    int array_frac = 14;
    int array_width = 18;
    int coef_frac = 16;

    int r_frac = 14;
    int r_width = 18;
    int mantissa_frac = 16;
    int mantissa_width = 18;
    int num_frac = 14;
    int num_width = 18;
    int z_frac = 16;
    int z_width = 18;
    int back_frac = 11;
    int back_width = 18;
    int wint_frac = 12;
    int wint_width = 18;
    int w_frac = 10;
    int w_width = 16;

    // test only: the micro-rotation of this index is left out of every pass
    int drop_iteration = -1;
    // test only: the rotation tables are read without their slopes
    int drop_slope = 0;

    int64_t gain_const() const;

    // fraction bits of the words held in the array between rotations
    int state_frac() const { return givens == qr_givens_multiply ? array_frac : cordic_frac; }
};

struct qr_counts {
    uint64_t tones = 0;
    uint64_t cordic = 0;
    uint64_t array = 0;
    uint64_t r = 0;
    uint64_t mantissa = 0;
    uint64_t num = 0;
    uint64_t z = 0;
    uint64_t back = 0;
    uint64_t wint = 0;
    uint64_t w = 0;

    uint64_t total() const { return cordic + array + r + mantissa + num + z + back + wint + w; }
    void add(const qr_counts &other);
};

// one tone of the fixed-point engine; h[r][s] is chain r, stream s
struct qr_fixed_tone {
    cplx h[4][4];
    int64_t sigma = 0;

    // R as the array holds it, in state_frac()
    cplx r_cordic[4][4];
    cplx r[4][4];
    int64_t mantissa[4] = {};
    int exponent[4] = {};
    cplx z[4][4];
    cplx w[4][4];
    qr_counts counts;
};

void qr_fixed(const qr_format &format, qr_fixed_tone &tone);

// boundary cell of the multiplier arithmetic: the rotation that folds v into the real
// diagonal r, as c (real) and s (complex) in coef_frac, and the new diagonal d
struct qr_rotation {
    int64_t c = 0;
    cplx s;
    int64_t d = 0;
    int shift = 0;
};

qr_rotation qr_boundary(const qr_format &format, int64_t diagonal, cplx v, uint64_t &saturations);

int64_t qr_sigma(const qr_format &format, int64_t noise);

using cdouble = std::complex<double>;

struct qr_float_tone {
    cdouble h[4][4];
    double noise = 0;

    cdouble r[4][4];
    cdouble w[4][4];
};

// the same givens structure and substitutions in double
void qr_float(qr_float_tone &tone);

// w = (h^H h + noise I)^-1 h^H by gaussian elimination with pivoting
void mmse_direct(const cdouble h[4][4], double noise, cdouble w[4][4]);

// test channels, unit-variance entries as the tracker delivers them
enum class qr_channel { rayleigh, correlated, rank_two, streams };

const char *qr_channel_name(qr_channel kind);

// streams beyond the count drawn for qr_channel::streams are zero columns
void qr_random_channel(std::mt19937_64 &rng, qr_channel kind, cdouble h[4][4]);

// the input words of one tone: h in s18.14 per part, noise power in u32.32
void qr_quantize(const qr_format &format, const cdouble h[4][4], double noise, cplx hq[4][4],
                 int64_t &noise_word);

double qr_sqnr_db(const cdouble reference[4][4], const cdouble actual[4][4]);

}
