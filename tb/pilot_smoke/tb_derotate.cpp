#include <cstdint>
#include <cstdio>
#include <vector>
#include <memory>
#include <random>
#include <string>

#include "Vlm_pilot_derotate.h"
#include "verilated.h"

#include "lm/pilot.hpp"
#include "../common/coverage.hpp"

namespace {

constexpr int latency = 7;
constexpr int y_lag = 3;

struct request {
    uint32_t theta = 0;
    uint32_t offset = 0;
    bool negative = false;
    lm::cplx y;
    lm::cplx expected;
};

uint32_t field(int64_t value, int width)
{
    return uint32_t(uint64_t(value) & ((uint64_t(1) << width) - 1));
}

}

// the derotator alone: random phases and values, and phases placed on the two
// rounding boundaries (t sigma at 32 modulo 64, and the phase at half a table step)
int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    const uint32_t seed = argc > 1 ? uint32_t(std::stoul(argv[1])) : 1;
    std::mt19937_64 random(seed);
    lm::pilot_format format;
    lm::sine_table table(format);
    auto top = std::make_unique<Vlm_pilot_derotate>();

    const int total = 200000;
    std::vector<request> sent(static_cast<size_t>(total));
    int errors = 0;
    int boundary = 0;

    for (int i = 0; i < total; ++i) {
        request &next = sent[size_t(i)];
        const int t = int(random() % 57) - 28;
        int64_t sigma = lm::wrap(int64_t(random()), 24);
        int64_t theta = lm::wrap(int64_t(random()), 24);
        if (i % 2 == 1 && t % 2 != 0) {
            // t sigma at 32 modulo 64, and the phase at an index rounding boundary
            sigma = lm::wrap((sigma & ~int64_t(63)) | 32, 24);
            const int64_t offset = lm::round_shift(t * sigma, 6);
            const int64_t edge = (int64_t(random() % 1024) << 14) + 8192 - int64_t(random() % 2);
            theta = lm::wrap(edge - offset, 24);
            ++boundary;
        }
        lm::pilot_state_fixed state;
        state.phase[0] = theta;
        state.slope[0] = sigma;
        const int64_t corners[4] = {-(1 << 15), (1 << 15) - 1, 0, 1};
        next.y = random() % 4 == 0 ? lm::cplx{corners[random() % 4], corners[random() % 4]}
                                   : lm::cplx{lm::wrap(int64_t(random()), 16), lm::wrap(int64_t(random()), 16)};
        next.expected = lm::derotate_fixed(format, table, next.y, lm::tone_phase_fixed(format, state, 0, t));
        next.theta = field(theta, 24);
        next.negative = random() % 2 == 0 && t < 0;
        next.offset = field(next.negative ? -t * sigma : t * sigma, 30);
    }

    for (int cycle = 0; cycle < total + latency; ++cycle) {
        if (cycle < total) {
            top->theta = sent[size_t(cycle)].theta;
            top->offset = sent[size_t(cycle)].offset;
            top->offset_negative = sent[size_t(cycle)].negative;
        }
        if (cycle >= y_lag && cycle - y_lag < total) {
            const lm::cplx y = sent[size_t(cycle - y_lag)].y;
            top->y = (field(y.re, 16) << 16) | field(y.im, 16);
        }
        top->clk = 0;
        top->eval();
        if (cycle >= latency) {
            const request &want = sent[size_t(cycle - latency)];
            const lm::cplx got = {lm::wrap(int64_t(top->corrected >> 16), 16),
                                  lm::wrap(int64_t(top->corrected & 0xffff), 16)};
            if (got != want.expected) {
                if (errors < 10)
                    std::printf("FAIL derotation %d: (%lld, %lld), model (%lld, %lld)\n", cycle - latency,
                                (long long)got.re, (long long)got.im, (long long)want.expected.re,
                                (long long)want.expected.im);
                ++errors;
            }
        }
        top->clk = 1;
        top->eval();
    }
    top->final();
    write_coverage(*top);
    std::printf("derotations %d, of which %d on rounding boundaries, %d mismatches\n", total, boundary, errors);
    const bool ok = errors == 0;
    std::printf("%s lm_pilot_derotate, seed %u\n", ok ? "PASS" : "FAIL", seed);
    return ok ? 0 : 1;
}
