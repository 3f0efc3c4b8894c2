#include "lm/qr.hpp"

#include <algorithm>
#include <cmath>
#include <stdexcept>
#include <utility>
#include <vector>

namespace lm {

int64_t qr_format::gain_const() const
{
    double gain = 1.0;
    for (int i = 0; i < cordic_iterations; ++i) gain *= std::sqrt(1.0 + std::ldexp(1.0, -2 * i));
    return std::llround(std::ldexp(1.0 / gain, gain_frac));
}

namespace {

void check_index(int index)
{
    if (index < qr_table_first || index >= qr_table_size)
        throw std::out_of_range("qr rotation table index");
}

}

int64_t qr_rsqrt_base(int index)
{
    check_index(index);
    // 2^17 sqrt(256 / index) = sqrt(2^42 / index), and isqrt(floor(a)) = floor(sqrt(a))
    const int64_t value = (isqrt((int64_t(1) << 44) / index) + 1) >> 1;
    return std::min<int64_t>(value, (int64_t(1) << qr_table_frac_bits) - 1);
}

int64_t qr_rsqrt_slope(int index)
{
    check_index(index);
    auto fine = [](int i) { return (isqrt((int64_t(1) << 62) / i) + 1) >> 1; };
    return fine(index) - fine(index + 1);
}

int64_t qr_sqrt_base(int index)
{
    check_index(index);
    return round_sqrt(int64_t(index) << 24);
}

int64_t qr_sqrt_slope(int index)
{
    check_index(index);
    auto fine = [](int i) { return round_sqrt(int64_t(i) << 42); };
    return fine(index + 1) - fine(index);
}

qr_table_read qr_interpolate(int64_t x, bool slope)
{
    struct entry {
        int64_t rsqrt_base, rsqrt_slope, sqrt_base, sqrt_slope;
    };
    static const std::vector<entry> table = [] {
        std::vector<entry> entries(qr_table_size);
        for (int n = qr_table_first; n < qr_table_size; ++n)
            entries[n] = {qr_rsqrt_base(n), qr_rsqrt_slope(n), qr_sqrt_base(n), qr_sqrt_slope(n)};
        return entries;
    }();

    const int index = int(x >> 24);
    check_index(index);
    const entry &e = table[index];
    const int64_t fraction = (x >> 7) & ((int64_t(1) << qr_table_frac_bits) - 1);
    qr_table_read read;
    read.y = e.rsqrt_base;
    read.root = e.sqrt_base;
    if (slope) {
        const int64_t coarse = fraction >> qr_slope_drop;
        read.y -= round_shift((e.rsqrt_slope >> qr_slope_drop) * coarse, qr_slope_shift);
        read.root += round_shift((e.sqrt_slope >> qr_slope_drop) * coarse, qr_slope_shift);
    }
    return read;
}

void qr_counts::add(const qr_counts &other)
{
    tones += other.tones;
    cordic += other.cordic;
    array += other.array;
    r += other.r;
    mantissa += other.mantissa;
    num += other.num;
    z += other.z;
    back += other.back;
    wint += other.wint;
    w += other.w;
}

int64_t qr_sigma(const qr_format &format, int64_t noise)
{
    const int shift = 2 * format.sigma_frac - format.noise_frac;
    const int64_t aligned = shift >= 0 ? noise << shift : noise >> -shift;
    return sat_unsigned(isqrt(aligned), format.sigma_width);
}

namespace {

cordic_result vector_pass(const qr_format &format, cordic_pair p)
{
    if (format.drop_iteration < 0)
        return cordic_vector(p, format.cordic_iterations, format.cordic_width);

    cordic_result r;
    const unsigned q = cordic_quadrant(p);
    r.dirs = q;
    p = cordic_prerotate(p, q);
    for (int i = 0; i < format.cordic_iterations; ++i) {
        const bool cw = p.y >= 0;
        if (cw) r.dirs |= uint64_t(1) << (2 + i);
        if (i != format.drop_iteration) p = cordic_step(p, i, cw, format.cordic_width);
    }
    r.pair = p;
    return r;
}

cordic_pair rotate_pass(const qr_format &format, cordic_pair p, uint64_t dirs)
{
    if (format.drop_iteration < 0)
        return cordic_rotate(p, dirs, format.cordic_iterations, format.cordic_width);

    p = cordic_prerotate(p, unsigned(dirs & 3));
    for (int i = 0; i < format.cordic_iterations; ++i)
        if (i != format.drop_iteration)
            p = cordic_step(p, i, (dirs >> (2 + i)) & 1, format.cordic_width);
    return p;
}

// one internal cell: r' = c r + conj(s) v and v' = c v - s r, each part from the exact sum
void rotate_cell(const qr_format &format, const qr_rotation &rotation, cplx &r, cplx &v,
                 uint64_t &saturations)
{
    const int64_t c = rotation.c;
    const int64_t s_re = rotation.s.re;
    const int64_t s_im = rotation.s.im;
    auto word = [&](int64_t sum) {
        const int64_t rounded = round_shift(sum, format.coef_frac);
        if (overflows(rounded, format.array_width)) ++saturations;
        return sat(rounded, format.array_width);
    };
    const cplx r_new = {word(c * r.re + s_re * v.re + s_im * v.im),
                        word(c * r.im + s_re * v.im - s_im * v.re)};
    const cplx v_new = {word(c * v.re - s_re * r.re + s_im * r.im),
                        word(c * v.im - s_re * r.im - s_im * r.re)};
    r = r_new;
    v = v_new;
}

int64_t counted_requant(int64_t value, int frac_in, int frac_out, int width, uint64_t &count)
{
    const int64_t rounded = round_shift(value, frac_in - frac_out);
    if (overflows(rounded, width)) ++count;
    return sat(rounded, width);
}

cplx counted_crequant(cplx value, int frac_in, int frac_out, int width, uint64_t &count)
{
    return {counted_requant(value.re, frac_in, frac_out, width, count),
            counted_requant(value.im, frac_in, frac_out, width, count)};
}

}

qr_rotation qr_boundary(const qr_format &format, int64_t diagonal, cplx v, uint64_t &saturations)
{
    qr_rotation rotation;
    const int64_t one = int64_t(1) << format.coef_frac;
    if (v.re == 0 && v.im == 0) {
        rotation.c = one;
        rotation.d = diagonal;
        return rotation;
    }

    // common left shift that brings the largest part to bit msb; ~a stands for a negative a
    const int msb = format.array_width - 2;
    auto ones = [](int64_t a) { return a < 0 ? ~a : a; };
    const int64_t any = ones(diagonal) | ones(v.re) | ones(v.im);
    const int shift = leading_shift(any, msb);
    const int64_t r_n = diagonal << shift;
    const int64_t re_n = v.re << shift;
    const int64_t im_n = v.im << shift;

    // x in [2^(2 msb), 3 2^(2 msb + 2)), the range of the tables for msb = 16
    const int64_t x = r_n * r_n + re_n * re_n + im_n * im_n;
    if (msb != 16) throw std::invalid_argument("qr rotation tables need 18-bit array words");
    const qr_table_read read = qr_interpolate(x, !format.drop_slope);
    const int64_t y = read.y;
    const int64_t root = read.root;

    // 1 / sqrt(x) = y 2^-(17 + msb) and sqrt(x) = root 2^(msb - 16)
    const int coef_shift = qr_table_frac_bits + msb - format.coef_frac;
    rotation.c = round_shift(r_n * y, coef_shift);
    rotation.s = {round_shift(re_n * y, coef_shift), round_shift(im_n * y, coef_shift)};
    const int64_t d = round_shift(root, shift + 16 - msb);
    if (overflows(d, format.array_width)) ++saturations;
    rotation.d = sat(d, format.array_width);
    rotation.shift = shift;
    return rotation;
}

namespace {

// the array of the multiplier arithmetic, R in array_frac
void givens_multiply(const qr_format &format, qr_fixed_tone &tone, cplx rc[4][4])
{
    uint64_t &saturations = tone.counts.array;
    const int64_t seed = sat(round_shift(tone.sigma, format.sigma_frac - format.array_frac), format.array_width);
    for (int i = 0; i < 3; ++i) rc[i][i].re = seed;

    // the last diagonal from the exact sum of squares it would collect
    int64_t last = seed * seed;

    for (int row = 0; row < 4; ++row) {
        // h is an array word as it stands, the conversion only serves other formats
        auto enter = [&](int64_t part) {
            const int64_t value = round_shift(part, format.h_frac - format.array_frac);
            if (overflows(value, format.array_width)) ++saturations;
            return sat(value, format.array_width);
        };
        cplx v[4];
        for (int s = 0; s < 4; ++s) v[s] = {enter(tone.h[row][s].re), enter(tone.h[row][s].im)};

        for (int i = 0; i < 3; ++i) {
            const qr_rotation rotation = qr_boundary(format, rc[i][i].re, v[i], saturations);
            rc[i][i].re = rotation.d;
            for (int j = i + 1; j < 4; ++j) rotate_cell(format, rotation, rc[i][j], v[j], saturations);
        }
        last += v[3].re * v[3].re + v[3].im * v[3].im;
    }

    const int64_t diagonal = round_sqrt(last);
    if (overflows(diagonal, format.array_width)) ++saturations;
    rc[3][3].re = sat(diagonal, format.array_width);
}

}

void qr_fixed(const qr_format &format, qr_fixed_tone &tone)
{
    qr_counts &counts = tone.counts;
    counts = qr_counts();
    counts.tones = 1;

    const int fc = format.state_frac();
    const int store_width = format.cordic_width - 1;
    const int64_t gain_const = format.gain_const();
    cplx rc[4][4];

    // gain correction, held one bit narrower than the cordic for its growth
    auto gain = [&](int64_t value) {
        const int64_t corrected = cordic_gain(value, gain_const, format.gain_frac);
        if (overflows(corrected, store_width)) ++counts.cordic;
        return sat(corrected, store_width);
    };

    if (format.givens == qr_givens_multiply) givens_multiply(format, tone, rc);

    // seed
    for (int i = 0; i < 4 && format.givens == qr_givens_cordic; ++i)
        rc[i][i].re = sat(round_shift(tone.sigma, format.sigma_frac - fc), store_width);

    // rows of h rotated in, row 0 first
    for (int row = 0; row < 4 && format.givens == qr_givens_cordic; ++row) {
        cplx v[4];
        for (int s = 0; s < 4; ++s) {
            v[s].re = round_shift(tone.h[row][s].re, format.h_frac - fc);
            v[s].im = round_shift(tone.h[row][s].im, format.h_frac - fc);
        }

        for (int i = 0; i < 4; ++i) {
            const cordic_result phi = vector_pass(format, {v[i].re, v[i].im});
            const int64_t magnitude = gain(phi.pair.x);
            const cordic_result theta = vector_pass(format, {rc[i][i].re, magnitude});
            rc[i][i].re = gain(theta.pair.x);

            for (int j = i + 1; j < 4; ++j) {
                const cordic_pair turned = rotate_pass(format, {v[j].re, v[j].im}, phi.dirs);
                const int64_t a = gain(turned.x);
                const int64_t b = gain(turned.y);
                const cordic_pair real_part = rotate_pass(format, {rc[i][j].re, a}, theta.dirs);
                const cordic_pair imag_part = rotate_pass(format, {rc[i][j].im, b}, theta.dirs);
                rc[i][j] = {gain(real_part.x), gain(imag_part.x)};
                v[j] = {gain(real_part.y), gain(imag_part.y)};
            }
        }
    }

    for (int i = 0; i < 4; ++i)
        for (int j = 0; j < 4; ++j) {
            tone.r_cordic[i][j] = rc[i][j];
            tone.r[i][j] = j < i ? cplx()
                                 : counted_crequant(rc[i][j], fc, format.r_frac, format.r_width,
                                                    counts.r);
        }

    // normalized reciprocals of the diagonal
    const int msb = format.r_width - 2;
    int recip_frac[4];
    for (int i = 0; i < 4; ++i) {
        int64_t diagonal = tone.r[i][i].re;
        if (diagonal < 1) {
            diagonal = 1;
            ++counts.mantissa;
        }
        tone.exponent[i] = leading_shift(diagonal, msb);
        tone.mantissa[i] = recip(diagonal << tone.exponent[i], msb, format.mantissa_frac,
                                 format.mantissa_width);
        recip_frac[i] = format.mantissa_frac + msb - format.r_frac - tone.exponent[i];
    }

    // forward substitution, r^H z = h^H
    const int forward_frac = format.r_frac + format.z_frac;
    for (int i = 0; i < 4; ++i)
        for (int c = 0; c < 4; ++c) {
            const cplx h = cconj(tone.h[c][i]);
            cplx acc = {h.re << (forward_frac - format.h_frac), h.im << (forward_frac - format.h_frac)};
            for (int j = 0; j < i; ++j) acc = csub(acc, cmul_conj(tone.z[j][c], tone.r[j][i]));
            const cplx num = counted_crequant(acc, forward_frac, format.num_frac, format.num_width,
                                              counts.num);
            tone.z[i][c] = counted_crequant(cscale(num, tone.mantissa[i]),
                                            format.num_frac + recip_frac[i], format.z_frac,
                                            format.z_width, counts.z);
        }

    // back substitution, r w = z
    cplx wint[4][4];
    const int back_frac = format.r_frac + format.wint_frac;
    for (int i = 3; i >= 0; --i)
        for (int c = 0; c < 4; ++c) {
            const cplx z = tone.z[i][c];
            cplx acc = {z.re << (back_frac - format.z_frac), z.im << (back_frac - format.z_frac)};
            for (int j = i + 1; j < 4; ++j) acc = csub(acc, cmul(tone.r[i][j], wint[j][c]));
            const cplx num = counted_crequant(acc, back_frac, format.back_frac, format.back_width,
                                              counts.back);
            const cplx product = cscale(num, tone.mantissa[i]);
            const int product_frac = format.back_frac + recip_frac[i];
            wint[i][c] = counted_crequant(product, product_frac, format.wint_frac,
                                          format.wint_width, counts.wint);
            tone.w[i][c] = counted_crequant(product, product_frac, format.w_frac, format.w_width,
                                            counts.w);
        }
}

void qr_float(qr_float_tone &tone)
{
    cdouble (&r)[4][4] = tone.r;
    for (int i = 0; i < 4; ++i)
        for (int j = 0; j < 4; ++j) r[i][j] = i == j ? std::sqrt(tone.noise) : 0.0;

    for (int row = 0; row < 4; ++row) {
        cdouble v[4];
        for (int s = 0; s < 4; ++s) v[s] = tone.h[row][s];

        for (int i = 0; i < 4; ++i) {
            const double magnitude = std::abs(v[i]);
            const cdouble phase = magnitude > 0 ? std::conj(v[i]) / magnitude : 1.0;
            const double diagonal = std::hypot(r[i][i].real(), magnitude);
            const double c = diagonal > 0 ? r[i][i].real() / diagonal : 1.0;
            const double s = diagonal > 0 ? magnitude / diagonal : 0.0;
            r[i][i] = diagonal;

            for (int j = i + 1; j < 4; ++j) {
                const cdouble turned = v[j] * phase;
                const cdouble upper = c * r[i][j] + s * turned;
                v[j] = -s * r[i][j] + c * turned;
                r[i][j] = upper;
            }
        }
    }

    cdouble z[4][4];
    for (int i = 0; i < 4; ++i)
        for (int c = 0; c < 4; ++c) {
            cdouble acc = std::conj(tone.h[c][i]);
            for (int j = 0; j < i; ++j) acc -= std::conj(r[j][i]) * z[j][c];
            z[i][c] = acc / r[i][i].real();
        }

    for (int i = 3; i >= 0; --i)
        for (int c = 0; c < 4; ++c) {
            cdouble acc = z[i][c];
            for (int j = i + 1; j < 4; ++j) acc -= r[i][j] * tone.w[j][c];
            tone.w[i][c] = acc / r[i][i].real();
        }
}

void mmse_direct(const cdouble h[4][4], double noise, cdouble w[4][4])
{
    cdouble a[4][8];
    for (int i = 0; i < 4; ++i) {
        for (int j = 0; j < 4; ++j) {
            cdouble sum = i == j ? noise : 0.0;
            for (int r = 0; r < 4; ++r) sum += std::conj(h[r][i]) * h[r][j];
            a[i][j] = sum;
        }
        for (int r = 0; r < 4; ++r) a[i][4 + r] = std::conj(h[r][i]);
    }

    for (int col = 0; col < 4; ++col) {
        int pivot = col;
        for (int i = col + 1; i < 4; ++i)
            if (std::abs(a[i][col]) > std::abs(a[pivot][col])) pivot = i;
        for (int k = 0; k < 8; ++k) std::swap(a[col][k], a[pivot][k]);
        const cdouble inverse = 1.0 / a[col][col];
        for (int k = 0; k < 8; ++k) a[col][k] *= inverse;
        for (int i = 0; i < 4; ++i) {
            if (i == col) continue;
            const cdouble factor = a[i][col];
            for (int k = 0; k < 8; ++k) a[i][k] -= factor * a[col][k];
        }
    }

    for (int i = 0; i < 4; ++i)
        for (int r = 0; r < 4; ++r) w[i][r] = a[i][4 + r];
}

const char *qr_channel_name(qr_channel kind)
{
    switch (kind) {
    case qr_channel::rayleigh: return "rayleigh";
    case qr_channel::correlated: return "correlated";
    case qr_channel::rank_two: return "rank_two";
    case qr_channel::streams: return "streams";
    }
    return "?";
}

void qr_random_channel(std::mt19937_64 &rng, qr_channel kind, cdouble h[4][4])
{
    std::normal_distribution<double> normal(0.0, std::sqrt(0.5));
    cdouble g[4][4];
    for (int r = 0; r < 4; ++r)
        for (int s = 0; s < 4; ++s) g[r][s] = {normal(rng), normal(rng)};

    switch (kind) {
    case qr_channel::rayleigh:
        for (int r = 0; r < 4; ++r)
            for (int s = 0; s < 4; ++s) h[r][s] = g[r][s];
        break;

    case qr_channel::correlated: {
        // exponential correlation 0.9 at both ends, lower cholesky factor applied each side
        const double rho = 0.9;
        double corr[4][4];
        double low[4][4] = {};
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j < 4; ++j) corr[i][j] = std::pow(rho, std::abs(i - j));
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j <= i; ++j) {
                double sum = corr[i][j];
                for (int k = 0; k < j; ++k) sum -= low[i][k] * low[j][k];
                low[i][j] = i == j ? std::sqrt(sum) : sum / low[j][j];
            }
        for (int r = 0; r < 4; ++r)
            for (int s = 0; s < 4; ++s) {
                cdouble sum = 0.0;
                for (int a = 0; a < 4; ++a)
                    for (int b = 0; b < 4; ++b) sum += low[r][a] * g[a][b] * low[s][b];
                h[r][s] = sum;
            }
        break;
    }

    case qr_channel::rank_two: {
        // two strong paths and a weak full-rank rest, power still near one per entry
        cdouble a[4][2], b[2][4];
        for (int r = 0; r < 4; ++r)
            for (int k = 0; k < 2; ++k) a[r][k] = {normal(rng), normal(rng)};
        for (int k = 0; k < 2; ++k)
            for (int s = 0; s < 4; ++s) b[k][s] = {normal(rng), normal(rng)};
        for (int r = 0; r < 4; ++r)
            for (int s = 0; s < 4; ++s) {
                const cdouble strong = (a[r][0] * b[0][s] + a[r][1] * b[1][s]) / std::sqrt(2.0);
                h[r][s] = std::sqrt(0.99) * strong + 0.1 * g[r][s];
            }
        break;
    }

    case qr_channel::streams: {
        const int streams = 1 + int(rng() % 3);
        for (int r = 0; r < 4; ++r)
            for (int s = 0; s < 4; ++s) h[r][s] = s < streams ? g[r][s] : 0.0;
        break;
    }
    }
}

void qr_quantize(const qr_format &format, const cdouble h[4][4], double noise, cplx hq[4][4],
                 int64_t &noise_word)
{
    for (int r = 0; r < 4; ++r)
        for (int s = 0; s < 4; ++s) {
            hq[r][s].re = sat(std::llround(std::ldexp(h[r][s].real(), format.h_frac)), format.h_width);
            hq[r][s].im = sat(std::llround(std::ldexp(h[r][s].imag(), format.h_frac)), format.h_width);
        }
    noise_word = sat_unsigned(std::llround(std::ldexp(noise, format.noise_frac)), format.noise_width);
}

double qr_sqnr_db(const cdouble reference[4][4], const cdouble actual[4][4])
{
    double signal = 0.0;
    double error = 0.0;
    for (int i = 0; i < 4; ++i)
        for (int j = 0; j < 4; ++j) {
            signal += std::norm(reference[i][j]);
            error += std::norm(actual[i][j] - reference[i][j]);
        }
    if (error == 0.0) return 200.0;
    return 10.0 * std::log10(signal / error);
}

}
