#include "lm/qr.hpp"

#include <algorithm>
#include <cmath>
#include <cstdarg>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <map>
#include <string>
#include <vector>

using namespace lm;

namespace {

int failures = 0;

void check(bool good, const char *name, const std::string &detail)
{
    std::printf("%s %s: %s\n", good ? "PASS" : "FAIL", name, detail.c_str());
    if (!good) ++failures;
}

std::string format_text(const char *pattern, ...) __attribute__((format(printf, 1, 2)));
std::string format_text(const char *pattern, ...)
{
    char text[512];
    va_list args;
    va_start(args, pattern);
    std::vsnprintf(text, sizeof text, pattern, args);
    va_end(args);
    return text;
}

const qr_channel all_channels[] = {qr_channel::rayleigh, qr_channel::correlated,
                                   qr_channel::rank_two, qr_channel::streams};
const double all_snrs[] = {0.0, 10.0, 20.0, 30.0, 40.0};

struct fixed_run {
    cdouble reference[4][4];
    cdouble weights[4][4];
    double sqnr = 0.0;
    double stream_sqnr = 0.0;
    double gram_error = 0.0;
    std::vector<double> sinr_loss;
    qr_counts counts;
    bool zero_rows = true;
};

// output sinr of stream s through weights w, in db
double stream_sinr_db(const cdouble h[4][4], double noise, const cdouble w[4][4], int s)
{
    double wanted = 0.0, unwanted = 0.0;
    for (int k = 0; k < 4; ++k) {
        cdouble gain = 0.0;
        for (int r = 0; r < 4; ++r) gain += w[s][r] * h[r][k];
        if (k == s) wanted = std::norm(gain);
        else unwanted += std::norm(gain);
    }
    for (int r = 0; r < 4; ++r) unwanted += noise * std::norm(w[s][r]);
    if (wanted == 0.0) return -200.0;
    return 10.0 * std::log10(wanted / unwanted);
}

// one tone through the fixed-point engine against the direct reference
fixed_run run_fixed(const qr_format &format, const cdouble channel[4][4], double noise)
{
    fixed_run run;
    qr_fixed_tone tone;
    int64_t noise_word = 0;
    qr_quantize(format, channel, noise, tone.h, noise_word);
    tone.sigma = qr_sigma(format, noise_word);
    qr_fixed(format, tone);
    run.counts = tone.counts;

    cdouble h[4][4];
    for (int r = 0; r < 4; ++r)
        for (int s = 0; s < 4; ++s)
            h[r][s] = {std::ldexp(double(tone.h[r][s].re), -format.h_frac),
                       std::ldexp(double(tone.h[r][s].im), -format.h_frac)};
    const double noise_value = std::ldexp(double(noise_word), -format.noise_frac);
    mmse_direct(h, noise_value, run.reference);

    for (int s = 0; s < 4; ++s)
        for (int r = 0; r < 4; ++r)
            run.weights[s][r] = {std::ldexp(double(tone.w[s][r].re), -format.w_frac),
                                 std::ldexp(double(tone.w[s][r].im), -format.w_frac)};
    run.sqnr = qr_sqnr_db(run.reference, run.weights);

    run.stream_sqnr = 200.0;
    for (int s = 0; s < 4; ++s) {
        double signal = 0.0, error = 0.0;
        for (int r = 0; r < 4; ++r) {
            signal += std::norm(run.reference[s][r]);
            error += std::norm(run.weights[s][r] - run.reference[s][r]);
        }
        if (signal == 0.0) {
            if (error != 0.0) run.zero_rows = false;
            continue;
        }
        if (error > 0.0) run.stream_sqnr = std::min(run.stream_sqnr, 10.0 * std::log10(signal / error));
    }

    for (int s = 0; s < 4; ++s) {
        double column = 0.0;
        for (int r = 0; r < 4; ++r) column += std::norm(h[r][s]);
        if (column == 0.0) continue;
        run.sinr_loss.push_back(stream_sinr_db(h, noise_value, run.reference, s) -
                                stream_sinr_db(h, noise_value, run.weights, s));
    }

    // r^H r against h^H h + noise I
    double scale = 0.0, error = 0.0;
    for (int i = 0; i < 4; ++i)
        for (int j = 0; j < 4; ++j) {
            cdouble expected = i == j ? noise_value : 0.0;
            for (int r = 0; r < 4; ++r) expected += std::conj(h[r][i]) * h[r][j];
            cdouble actual = 0.0;
            for (int k = 0; k <= std::min(i, j); ++k) {
                const cdouble a = {std::ldexp(double(tone.r_cordic[k][i].re), -format.state_frac()),
                                   std::ldexp(double(tone.r_cordic[k][i].im), -format.state_frac())};
                const cdouble b = {std::ldexp(double(tone.r_cordic[k][j].re), -format.state_frac()),
                                   std::ldexp(double(tone.r_cordic[k][j].im), -format.state_frac())};
                actual += std::conj(a) * b;
            }
            scale += std::norm(expected);
            error += std::norm(actual - expected);
        }
    run.gram_error = std::sqrt(error / scale);
    return run;
}

struct cell {
    std::vector<double> sqnr;
    std::vector<double> stream_sqnr;
    std::vector<double> sinr_loss;
    double gram_error = 0.0;
    qr_counts counts;
    bool zero_rows = true;
};

double percentile(std::vector<double> values, double fraction)
{
    std::sort(values.begin(), values.end());
    const size_t index = std::min(values.size() - 1, size_t(fraction * double(values.size())));
    return values[index];
}

cell run_cell(const qr_format &format, qr_channel kind, double snr_db, int count, uint64_t seed)
{
    std::mt19937_64 rng(seed ^ (uint64_t(kind) << 40) ^ uint64_t(snr_db * 1000.0));
    cell result;
    const double noise = std::pow(10.0, -snr_db / 10.0);
    for (int n = 0; n < count; ++n) {
        cdouble h[4][4];
        qr_random_channel(rng, kind, h);
        const fixed_run run = run_fixed(format, h, noise);
        result.sqnr.push_back(run.sqnr);
        result.stream_sqnr.push_back(run.stream_sqnr);
        result.gram_error = std::max(result.gram_error, run.gram_error);
        result.sinr_loss.insert(result.sinr_loss.end(), run.sinr_loss.begin(), run.sinr_loss.end());
        result.counts.add(run.counts);
        result.zero_rows = result.zero_rows && run.zero_rows;
    }
    return result;
}

// word lengths given on the command line as name=value
bool set_field(qr_format &format, const std::string &assignment)
{
    std::map<std::string, int *> fields = {
        {"cordic_iterations", &format.cordic_iterations}, {"cordic_frac", &format.cordic_frac},
        {"cordic_width", &format.cordic_width}, {"gain_frac", &format.gain_frac},
        {"r_frac", &format.r_frac}, {"r_width", &format.r_width},
        {"mantissa_frac", &format.mantissa_frac}, {"num_frac", &format.num_frac},
        {"z_frac", &format.z_frac}, {"back_frac", &format.back_frac},
        {"wint_frac", &format.wint_frac}, {"w_frac", &format.w_frac},
        {"sigma_frac", &format.sigma_frac}, {"sigma_width", &format.sigma_width},
        {"drop_iteration", &format.drop_iteration}, {"givens", &format.givens},
        {"array_frac", &format.array_frac}, {"array_width", &format.array_width},
        {"coef_frac", &format.coef_frac}, {"drop_slope", &format.drop_slope}};
    const size_t equals = assignment.find('=');
    if (equals == std::string::npos) return false;
    const auto field = fields.find(assignment.substr(0, equals));
    if (field == fields.end()) return false;
    *field->second = std::atoi(assignment.c_str() + equals + 1);
    return true;
}

int table(const qr_format &format, int count, uint64_t seed)
{
    std::printf("%-10s %6s %8s %8s %8s %8s %10s %9s %9s %8s %s\n", "channel", "snr", "median", "p1",
                "worst", "stream1", "gram", "loss", "loss99", "sat",
                "sat detail (cordic array r mant num z back wint w)");
    for (qr_channel kind : all_channels)
        for (double snr : all_snrs) {
            const cell c = run_cell(format, kind, snr, count, seed);
            double loss = 0.0;
            for (double value : c.sinr_loss) loss += value;
            loss /= double(c.sinr_loss.size());
            std::printf("%-10s %6.0f %8.1f %8.1f %8.1f %8.1f %10.2e %9.4f %9.4f %8llu  %llu %llu %llu %llu %llu "
                        "%llu %llu %llu %llu\n",
                        qr_channel_name(kind), snr, percentile(c.sqnr, 0.5),
                        percentile(c.sqnr, 0.01), percentile(c.sqnr, 0.0),
                        percentile(c.stream_sqnr, 0.01), c.gram_error, loss,
                        percentile(c.sinr_loss, 0.99),
                        (unsigned long long)c.counts.total(), (unsigned long long)c.counts.cordic,
                        (unsigned long long)c.counts.array, (unsigned long long)c.counts.r, (unsigned long long)c.counts.mantissa,
                        (unsigned long long)c.counts.num, (unsigned long long)c.counts.z,
                        (unsigned long long)c.counts.back, (unsigned long long)c.counts.wint,
                        (unsigned long long)c.counts.w);
        }
    return 0;
}

struct bar_result {
    bool met = true;
    std::string detail;
};

// the fixed-point bars, judged against the direct double reference
bar_result judge(const qr_format &format, int count, uint64_t seed)
{
    bar_result result;
    double worst_median = 200.0, worst_loss = 0.0, worst_gram = 0.0;
    double rayleigh_median = 0.0, rayleigh_p1 = 0.0;
    uint64_t saturations = 0;
    for (qr_channel kind : all_channels)
        for (double snr : all_snrs) {
            if (snr > 30.0) continue;
            const cell c = run_cell(format, kind, snr, count, seed);
            double loss = 0.0;
            for (double value : c.sinr_loss) loss += value;
            loss /= double(c.sinr_loss.size());
            worst_median = std::min(worst_median, percentile(c.sqnr, 0.5));
            worst_loss = std::max(worst_loss, loss);
            worst_gram = std::max(worst_gram, c.gram_error);
            saturations += c.counts.total();
            if (kind == qr_channel::rayleigh && snr == 30.0) {
                rayleigh_median = percentile(c.sqnr, 0.5);
                rayleigh_p1 = percentile(c.sqnr, 0.01);
            }
        }
    result.met = rayleigh_median >= 55.0 && rayleigh_p1 >= 45.0 && worst_median >= 48.0 &&
                 worst_loss <= 0.1 && worst_gram <= 5e-4 && saturations == 0;
    result.detail = format_text("rayleigh 30 dB median %.1f dB (bar 55), 1st percentile %.1f dB "
                                "(bar 45); every class to 30 dB median %.1f dB (bar 48), mean sinr "
                                "loss %.4f dB (bar 0.1), gram error %.2e (bar 5e-4), %llu "
                                "saturations (bar 0)",
                                rayleigh_median, rayleigh_p1, worst_median, worst_loss, worst_gram,
                                (unsigned long long)saturations);
    return result;
}

void test_isqrt()
{
    std::mt19937_64 rng(7);
    bool good = true;
    std::vector<int64_t> values = {0, 1, 2, 3, 4, 15, 16, 17, (int64_t(1) << 32) - 1,
                                   int64_t(1) << 32, INT64_MAX};
    for (int n = 0; n < 200000; ++n) values.push_back(int64_t(rng() >> (1 + rng() % 63)));
    for (int64_t value : values) {
        const int64_t root = isqrt(value);
        const __int128 low = __int128(root) * root;
        const __int128 high = __int128(root + 1) * (root + 1);
        if (low > value || high <= value) good = false;
    }
    check(good, "isqrt", format_text("floor square root exact on %zu values", values.size()));
}

void test_mantissa(const qr_format &format)
{
    double worst = 0.0;
    bool in_range = true;
    const int msb = format.r_width - 2;
    for (int64_t diagonal = 1; diagonal < (int64_t(1) << (msb + 1)); ++diagonal) {
        const int exponent = leading_shift(diagonal, msb);
        const int64_t normalized = diagonal << exponent;
        if (normalized >> msb != 1) in_range = false;
        const int64_t mantissa = recip(normalized, msb, format.mantissa_frac, format.mantissa_width);
        if (mantissa < (int64_t(1) << (format.mantissa_frac - 1)) ||
            mantissa > (int64_t(1) << format.mantissa_frac))
            in_range = false;
        const double value = std::ldexp(double(mantissa),
                                        format.r_frac + exponent - format.mantissa_frac - msb);
        const double exact = 1.0 / std::ldexp(double(diagonal), -format.r_frac);
        worst = std::max(worst, std::abs(value - exact) / exact);
    }
    check(in_range && worst < std::ldexp(1.0, 1 - format.mantissa_frac), "reciprocal mantissa",
          format_text("every s18.14 diagonal: mantissa in range %s, worst relative error %.2e",
                      in_range ? "yes" : "no", worst));
}

// full-scale inputs give the same r with a 40-bit cordic, so the 24-bit one never wrapped
void test_no_wrap(const qr_format &format, int count)
{
    qr_format wide = format;
    wide.cordic_width = 40;
    std::mt19937_64 rng(11);
    const int64_t top = (int64_t(1) << (format.h_width - 1)) - 1;
    int differ = 0;
    uint64_t saturations = 0;
    for (int n = 0; n < count; ++n) {
        qr_fixed_tone narrow_tone;
        for (int r = 0; r < 4; ++r)
            for (int s = 0; s < 4; ++s) {
                const int64_t re = (rng() & 1) ? top : -top - 1;
                const int64_t im = (rng() & 1) ? top : -top - 1;
                narrow_tone.h[r][s] = n % 3 == 0 ? cplx{re, im} : cplx{re, int64_t(rng() % (2 * top)) - top};
            }
        narrow_tone.sigma = n % 2 ? (int64_t(1) << format.sigma_width) - 1 : 0;
        qr_fixed_tone wide_tone = narrow_tone;
        qr_fixed(format, narrow_tone);
        qr_fixed(wide, wide_tone);
        saturations += narrow_tone.counts.cordic + wide_tone.counts.cordic;
        for (int i = 0; i < 4; ++i)
            for (int j = 0; j < 4; ++j)
                if (narrow_tone.r_cordic[i][j] != wide_tone.r_cordic[i][j]) ++differ;
    }
    check(differ == 0 && saturations == 0, "cordic range",
          format_text("%d full-scale tones: %d words differ from a 40-bit cordic, %llu s23.17 "
                      "saturations", count, differ, (unsigned long long)saturations));
}

// rotation tables: every entry within its operand width, interpolation against double
void test_tables(const qr_format &format)
{
    bool in_range = true;
    for (int n = qr_table_first; n < qr_table_size; ++n) {
        const int64_t limit = int64_t(1) << qr_table_frac_bits;
        if (qr_rsqrt_base(n) < 1 || qr_rsqrt_base(n) >= limit) in_range = false;
        if (qr_rsqrt_slope(n) < 0 || qr_rsqrt_slope(n) >= limit) in_range = false;
        if (qr_sqrt_base(n) < limit / 2 || qr_sqrt_base(n) >= 2 * limit) in_range = false;
        if (qr_sqrt_slope(n) < 0 || qr_sqrt_slope(n) >= limit) in_range = false;
    }

    // y = 2^33 / sqrt(x) and root = sqrt(x) for x in [2^32, 3 2^34): every entry and every
    // coarse fraction, at both ends of the bits of x that the interpolation drops
    double worst_y = 0.0, worst_root = 0.0;
    const int64_t dropped = int64_t(1) << (7 + qr_slope_drop);
    for (int64_t start = int64_t(1) << 32; start < 3 * (int64_t(1) << 34); start += dropped)
        for (const int64_t x : {start, start + dropped - 1}) {
            const qr_table_read read = qr_interpolate(x, !format.drop_slope);
            const double exact = std::sqrt(double(x));
            worst_y = std::max(worst_y, std::abs(double(read.y) - std::ldexp(1.0, 33) / exact));
            worst_root = std::max(worst_root, std::abs(double(read.root) - exact));
        }
    check(in_range && worst_y <= 2.0 && worst_root <= 2.0, "rotation tables",
          format_text("entries within their widths %s, worst error of y %.3f lsb, of the root %.3f lsb "
                      "(bar 2)", in_range ? "yes" : "no", worst_y, worst_root));
}

// boundary rotations against double: c^2 + |s|^2 near one, d near the norm
void test_boundary(const qr_format &format)
{
    std::mt19937_64 rng(9);
    const int64_t top = (int64_t(1) << (format.array_width - 1)) - 1;
    double worst_norm = 0.0, worst_d = 0.0, worst_c = 0.0;
    uint64_t saturations = 0;
    for (int k = 0; k < 1000000; ++k) {
        // magnitudes spread over the whole range, small ones included
        const int bits = 1 + int(rng() % uint64_t(format.array_width - 2));
        const int64_t span = int64_t(1) << bits;
        const int64_t diagonal = int64_t(rng() % uint64_t(span));
        const cplx v = {int64_t(rng() % uint64_t(2 * span)) - span, int64_t(rng() % uint64_t(2 * span)) - span};
        if (v.re == 0 && v.im == 0) continue;
        const double norm = std::sqrt(double(diagonal) * diagonal + double(v.re) * v.re + double(v.im) * v.im);
        if (norm > double(top)) continue;
        const qr_rotation rotation = qr_boundary(format, diagonal, v, saturations);
        const double one = std::ldexp(1.0, format.coef_frac);
        const double c = rotation.c / one, s_re = rotation.s.re / one, s_im = rotation.s.im / one;
        worst_norm = std::max(worst_norm, std::abs(c * c + s_re * s_re + s_im * s_im - 1.0));
        worst_c = std::max(worst_c, std::abs(c - diagonal / norm));
        worst_d = std::max(worst_d, std::abs(double(rotation.d) - norm));
    }
    check(saturations == 0 && worst_norm <= std::ldexp(1.0, -13) && worst_c <= std::ldexp(1.0, -15) &&
              worst_d <= 1.25,
          "boundary rotations",
          format_text("worst |c^2 + |s|^2 - 1| %.2e (bar 2^-13), worst c error %.2e (bar 2^-15), worst d "
                      "error %.3f lsb (bar 1.25), %llu saturations", worst_norm, worst_c, worst_d,
                      (unsigned long long)saturations));
}

// tones whose every column norm stays below the array range never saturate an array word
void test_array_range(const qr_format &format, int count)
{
    std::mt19937_64 rng(13);
    std::normal_distribution<double> normal(0.0, 1.0);
    // the range of the s18.14 input, which the array words must carry
    const double limit = std::ldexp(1.0, format.h_width - 1 - format.h_frac) * 0.999;
    uint64_t saturations = 0;
    for (int n = 0; n < count; ++n) {
        qr_fixed_tone tone;
        tone.sigma = int64_t(rng() % (uint64_t(1) << format.sigma_width));
        const double sigma = std::ldexp(double(tone.sigma), -format.sigma_frac);
        const double room = std::sqrt(limit * limit - sigma * sigma) * double(rng() % 1001) / 1000.0;
        for (int s = 0; s < 4; ++s) {
            double part[8], sum = 0.0;
            for (double &p : part) {
                p = normal(rng);
                sum += p * p;
            }
            for (int r = 0; r < 4; ++r)
                tone.h[r][s] = {std::llround(std::ldexp(part[2 * r] * room / std::sqrt(sum), format.h_frac)),
                                std::llround(std::ldexp(part[2 * r + 1] * room / std::sqrt(sum), format.h_frac))};
        }
        qr_fixed(format, tone);
        saturations += tone.counts.array;
    }
    check(saturations == 0, "array range",
          format_text("%d tones with column norms up to %.3f: %llu array saturations", count, limit,
                      (unsigned long long)saturations));
}

// corner tones of the Weights chapter: a column of H below 8 whose norm with sigma_d is not,
// and a full-scale H whose array saturates into wrong but model-exact words
void test_array_corners(const qr_format &format)
{
    const int64_t top = (int64_t(1) << (format.array_width - 1)) - 1;
    const int64_t full_noise = (int64_t(1) << format.noise_width) - 1;

    qr_fixed_tone seeded;
    seeded.h[0][0] = {130253, 0};
    seeded.sigma = qr_sigma(format, full_noise);
    qr_fixed(format, seeded);

    qr_fixed_tone corner;
    for (auto &row : corner.h)
        for (cplx &part : row) part = {-(top + 1), -(top + 1)};
    qr_fixed(format, corner);

    const bool good = seeded.r[0][0].re == top && seeded.counts.array == 1 && corner.r[0][1].re == top &&
                      corner.r[1][1].re == 2 && corner.counts.array > 0;
    check(good, "array corners",
          format_text("H[0][0] 7.95 with full noise: R_00 %lld, %llu saturations (expected %lld, 1); "
                      "H at -2^17, no noise: R_01 %lld, R_11 %lld (expected %lld, 2)",
                      (long long)seeded.r[0][0].re, (unsigned long long)seeded.counts.array, (long long)top,
                      (long long)corner.r[0][1].re, (long long)corner.r[1][1].re, (long long)top));
}

void test_float(int count, uint64_t seed)
{
    double worst_w = 0.0, worst_gram = 0.0;
    for (qr_channel kind : all_channels)
        for (double snr : all_snrs) {
            std::mt19937_64 rng(seed + uint64_t(kind) * 131 + uint64_t(snr));
            const double noise = std::pow(10.0, -snr / 10.0);
            for (int n = 0; n < count; ++n) {
                qr_float_tone tone;
                qr_random_channel(rng, kind, tone.h);
                tone.noise = noise;
                qr_float(tone);
                cdouble direct[4][4];
                mmse_direct(tone.h, noise, direct);
                worst_w = std::max(worst_w, std::pow(10.0, -qr_sqnr_db(direct, tone.w) / 20.0));

                double scale = 0.0, error = 0.0;
                for (int i = 0; i < 4; ++i)
                    for (int j = 0; j < 4; ++j) {
                        cdouble expected = i == j ? noise : 0.0;
                        for (int r = 0; r < 4; ++r) expected += std::conj(tone.h[r][i]) * tone.h[r][j];
                        cdouble actual = 0.0;
                        for (int k = 0; k <= std::min(i, j); ++k)
                            actual += std::conj(tone.r[k][i]) * tone.r[k][j];
                        scale += std::norm(expected);
                        error += std::norm(actual - expected);
                    }
                worst_gram = std::max(worst_gram, std::sqrt(error / scale));
            }
        }
    check(worst_w <= 1e-9, "float givens against direct",
          format_text("worst relative weight error %.2e (bar 1e-9)", worst_w));
    check(worst_gram <= 1e-12, "float r^H r",
          format_text("worst relative error against h^H h + noise I %.2e (bar 1e-12)", worst_gram));
}

// the checks of one arithmetic, its planted fault included
void run_checks(const qr_format &format, uint64_t seed)
{
    const char *name = format.givens == qr_givens_multiply ? "multiply" : "cordic";
    std::printf("== %s rotations\n", name);
    if (format.givens == qr_givens_multiply) {
        test_tables(format);
        test_boundary(format);
        test_array_range(format, 20000);
        test_array_corners(format);
    } else {
        test_no_wrap(format, 3000);
    }

    const bar_result fixed = judge(format, 300, seed);
    check(fixed.met, "fixed weights against direct", fixed.detail);

    const cell streams = run_cell(format, qr_channel::streams, 20.0, 300, seed);
    check(streams.zero_rows, "absent streams", "weight rows of zero columns are exactly zero");

    qr_format faulty = format;
    if (format.givens == qr_givens_multiply) faulty.drop_slope = 1;
    else faulty.drop_iteration = 6;
    const bar_result planted = judge(faulty, 300, seed);
    check(!planted.met, "planted fault caught",
          std::string(format.givens == qr_givens_multiply ? "table slopes dropped: "
                                                          : "micro-rotation 6 dropped: ") +
              planted.detail);
}

}

int main(int argc, char **argv)
{
    qr_format format;
    bool givens_set = false;
    int table_count = 0;
    uint64_t seed = 1;
    for (int a = 1; a < argc; ++a) {
        if (!std::strcmp(argv[a], "--table") && a + 1 < argc) {
            table_count = std::atoi(argv[++a]);
        } else if (!std::strcmp(argv[a], "--seed") && a + 1 < argc) {
            seed = std::strtoull(argv[++a], nullptr, 0);
        } else if (!std::strcmp(argv[a], "--set") && a + 1 < argc) {
            if (!std::strncmp(argv[a + 1], "givens=", 7)) givens_set = true;
            if (!set_field(format, argv[++a])) {
                std::fprintf(stderr, "unknown field in %s\n", argv[a]);
                return 2;
            }
        } else {
            std::fprintf(stderr, "usage: test_qr [--table count] [--seed n] [--set field=value]\n");
            return 2;
        }
    }
    if (table_count > 0) return table(format, table_count, seed);

    test_isqrt();
    test_mantissa(format);
    test_float(100, seed);

    // both arithmetics unless one was chosen on the command line
    run_checks(format, seed);
    if (!givens_set) {
        qr_format other = format;
        other.givens = format.givens == qr_givens_cordic ? qr_givens_multiply : qr_givens_cordic;
        run_checks(other, seed);
    }

    return failures ? 1 : 0;
}
