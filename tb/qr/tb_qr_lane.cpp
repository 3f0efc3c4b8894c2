#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlm_qr_lane.h"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

struct tone {
    long number = 0;
    unsigned index = 0;
    uint32_t sigma = 0;
    uint32_t h[32] = {};
    uint32_t w[32] = {};
    uint64_t sent_cycle = 0;
    uint64_t due_cycle = 0;
};

// frames start at the first cycle with rst_n high; a tone offered at phase p starts
// 12 - p cycles later and its out_valid is high in cycle 123 after that start
constexpr uint64_t frame_cycles = 12;
constexpr uint64_t release_cycle = 123;

bool read_words(std::istringstream &line, uint32_t *words, int count, int width)
{
    const uint32_t mask = width >= 32 ? 0xffffffffu : (uint32_t(1) << width) - 1;
    for (int k = 0; k < count; ++k) {
        std::string text;
        if (!(line >> text)) return false;
        char *end = nullptr;
        const unsigned long value = std::strtoul(text.c_str(), &end, 16);
        if (*end != '\0' || text.size() != size_t((width + 3) / 4) || (value & ~mask)) return false;
        words[k] = uint32_t(value);
    }
    std::string rest;
    return !(line >> rest);
}

// every line of the file must parse, and every tone must carry all its lines
bool read_vectors(const char *path, std::vector<tone> &tones)
{
    std::ifstream file(path);
    if (!file) {
        std::printf("FAIL cannot open %s\n", path);
        return false;
    }
    std::string text;
    int line_number = 0;
    unsigned seen = 0;
    const unsigned all = 0xff;
    while (std::getline(file, text)) {
        ++line_number;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream line(text);
        std::string tag;
        line >> tag;
        bool good = true;
        if (tag == "tone") {
            if (!tones.empty() && seen != all) good = false;
            tones.emplace_back();
            seen = 1;
            good = good && (line >> tones.back().number >> tones.back().index) &&
                   tones.back().index < 64;
        } else if (tones.empty()) {
            good = false;
        } else if (tag == "noise") {
            uint32_t noise;
            good = read_words(line, &noise, 1, 32);
            seen |= 2;
        } else if (tag == "sigma") {
            good = read_words(line, &tones.back().sigma, 1, 16);
            seen |= 4;
        } else if (tag == "h") {
            good = read_words(line, tones.back().h, 32, 18);
            seen |= 8;
        } else if (tag == "r" || tag == "z") {
            uint32_t words[32];
            good = read_words(line, words, 32, 18);
            seen |= tag == "r" ? 16 : 32;
        } else if (tag == "recip") {
            std::string field;
            int fields = 0;
            while (line >> field) ++fields;
            good = fields == 8;
            seen |= 128;
        } else if (tag == "w") {
            good = read_words(line, tones.back().w, 32, 16);
            seen |= 64;
        } else {
            good = false;
        }
        if (!good) {
            std::printf("FAIL %s:%d: cannot parse '%s'\n", path, line_number, text.c_str());
            return false;
        }
    }
    if (tones.empty() || seen != all) {
        std::printf("FAIL %s: no tones or an incomplete last tone\n", path);
        return false;
    }
    return true;
}

template <size_t words>
void put_field(VlWide<words> &bus, int low, int width, uint32_t value)
{
    for (int b = 0; b < width; ++b) {
        const int bit = low + b;
        const uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> b) & 1) bus[bit / 32] |= mask;
        else bus[bit / 32] &= ~mask;
    }
}

template <size_t words>
uint32_t get_field(const VlWide<words> &bus, int low, int width)
{
    uint32_t value = 0;
    for (int b = 0; b < width; ++b) {
        const int bit = low + b;
        value |= ((bus[bit / 32] >> (bit % 32)) & 1u) << b;
    }
    return value;
}

const char *part_name(int word) { return word % 2 ? "imag" : "real"; }

}

int main(int argc, char **argv)
{
    const char *vectors = nullptr;
    int spacing = 12;
    uint64_t gap_seed = 0;
    int max_latency = 2000;
    long reset_tone = -1;
    long idles = 0;
    for (int a = 1; a < argc; ++a) {
        if (!std::strcmp(argv[a], "--spacing") && a + 1 < argc) spacing = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--gaps") && a + 1 < argc) gap_seed = std::strtoull(argv[++a], nullptr, 0);
        else if (!std::strcmp(argv[a], "--max-latency") && a + 1 < argc) max_latency = std::atoi(argv[++a]);
        else if (!std::strcmp(argv[a], "--reset-at") && a + 1 < argc) reset_tone = std::atol(argv[++a]);
        else if (!std::strcmp(argv[a], "--idles") && a + 1 < argc) idles = std::atol(argv[++a]);
        else if (argv[a][0] != '-' && !vectors) vectors = argv[a];
        else if (argv[a][0] != '+') {
            std::printf("usage: tb_qr_lane <vector file> [--spacing n] [--gaps seed] [--max-latency n] [--reset-at tone] [--idles n]\n");
            return 2;
        }
    }
    if (!vectors) {
        std::printf("FAIL no vector file given\n");
        return 2;
    }
    if (spacing < 12) {
        std::printf("FAIL spacing %d is below the lane's 12 cycles\n", spacing);
        return 2;
    }

    std::vector<tone> tones;
    if (!read_vectors(vectors, tones)) return 1;

    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto lane = std::make_unique<Vlm_qr_lane>(context.get());

    uint64_t cycle = 0;
    auto step = [&]() {
        lane->clk = 0;
        lane->eval();
        lane->clk = 1;
        lane->eval();
        ++cycle;
    };

    // reset
    lane->clk = 0;
    lane->rst_n = 0;
    lane->in_valid = 0;
    lane->in_index = 0;
    lane->in_sigma = 0;
    for (size_t k = 0; k < sizeof lane->in_h / sizeof lane->in_h[0]; ++k) lane->in_h[k] = 0;
    int errors = 0;
    int printed = 0;
    for (int k = 0; k < 16; ++k) {
        step();
        if (lane->out_valid) {
            std::printf("FAIL out_valid asserted in reset at cycle %llu\n", (unsigned long long)cycle);
            ++errors;
            break;
        }
    }
    lane->rst_n = 1;
    uint64_t frame_origin = cycle;

    std::mt19937_64 gaps(gap_seed);
    std::mt19937_64 idle_lengths(7);
    std::deque<size_t> pending;
    size_t next_in = 0;
    size_t received = 0;
    uint64_t next_send = cycle + 1;
    uint64_t last_activity = cycle;
    uint64_t latency_min = UINT64_MAX, latency_max = 0;
    int mismatched_tones = 0;
    size_t dropped = 0;

    while (received + dropped < tones.size()) {
        // reset in mid-traffic, half way to the next tone, with a tone offered during the reset
        if (long(next_in) == reset_tone && cycle + 1 + uint64_t(spacing / 2) >= next_send) {
            reset_tone = -1;
            lane->rst_n = 0;
            lane->in_valid = 1;
            for (int k = 0; k < 6; ++k) {
                step();
                if (lane->out_valid) {
                    std::printf("FAIL cycle %llu: out_valid asserted in reset\n",
                                (unsigned long long)cycle);
                    ++errors;
                }
            }
            dropped += pending.size();
            std::printf("reset at cycle %llu drops %zu tones in flight; tone %ld follows in the "
                        "first cycle after it\n",
                        (unsigned long long)cycle, pending.size(), tones[next_in].number);
            pending.clear();
            lane->rst_n = 1;
            frame_origin = cycle;
            next_send = cycle + 1;
            last_activity = cycle;
        }

        // drive
        const bool send = next_in < tones.size() && cycle + 1 >= next_send;
        lane->in_valid = send;
        if (send) {
            tone &t = tones[next_in];
            lane->in_index = t.index & 63;
            lane->in_sigma = t.sigma;
            for (int e = 0; e < 16; ++e) {
                put_field(lane->in_h, 36 * e + 18, 18, t.h[2 * e]);
                put_field(lane->in_h, 36 * e, 18, t.h[2 * e + 1]);
            }
            t.sent_cycle = cycle + 1;
            t.due_cycle = cycle + frame_cycles - (cycle - frame_origin) % frame_cycles + release_cycle;
            pending.push_back(next_in++);
            next_send = cycle + 1 + uint64_t(spacing) + (gap_seed ? gaps() % 5 : 0);
            // the lane runs empty before each of the first tones, for random lengths modulo 256
            if (long(next_in) < idles) next_send += 200 + idle_lengths() % 256;
            last_activity = cycle + 1;
        } else {
            // noise on the inputs between tones shows up a lane that samples without in_valid
            lane->in_index = unsigned(cycle * 7) & 63;
            lane->in_sigma = uint32_t(cycle * 2654435761u);
            for (size_t k = 0; k < sizeof lane->in_h / sizeof lane->in_h[0]; ++k)
                lane->in_h[k] = uint32_t((cycle + k) * 2246822519u);
        }
        step();

        // compare
        if (lane->out_valid) {
            last_activity = cycle;
            if (pending.empty()) {
                std::printf("FAIL cycle %llu: out_valid with no tone outstanding\n",
                            (unsigned long long)cycle);
                ++errors;
                break;
            }
            const tone &t = tones[pending.front()];
            pending.pop_front();
            ++received;
            const uint64_t latency = cycle - t.sent_cycle;
            latency_min = std::min(latency_min, latency);
            latency_max = std::max(latency_max, latency);
            if (cycle != t.due_cycle) {
                ++errors;
                if (printed++ < 20)
                    std::printf("LATE tone %ld: out_valid in cycle %llu, due in cycle %llu\n", t.number,
                                (unsigned long long)cycle, (unsigned long long)t.due_cycle);
            }

            int differ = 0, first = -1;
            uint32_t got[32];
            for (int e = 0; e < 16; ++e) {
                got[2 * e] = get_field(lane->out_w, 32 * e + 16, 16);
                got[2 * e + 1] = get_field(lane->out_w, 32 * e, 16);
            }
            for (int k = 0; k < 32; ++k)
                if (got[k] != t.w[k]) {
                    ++differ;
                    if (first < 0) first = k;
                }
            const bool index_good = lane->out_index == (t.index & 63);
            if (differ || !index_good) {
                ++mismatched_tones;
                ++errors;
                if (printed++ < 20) {
                    std::printf("MISMATCH tone %ld index %u at cycle %llu:", t.number, t.index,
                                (unsigned long long)cycle);
                    if (!index_good) std::printf(" out_index %u,", unsigned(lane->out_index));
                    if (differ)
                        std::printf(" %d of 32 words differ, first W[%d][%d] %s expected %04x got %04x",
                                    differ, first / 8, (first / 2) % 4, part_name(first),
                                    t.w[first], got[first]);
                    std::printf("\n");
                }
            }
        }

        if (cycle - last_activity > uint64_t(max_latency)) {
            std::printf("FAIL no output for %d cycles, %zu of %zu tones received\n", max_latency,
                        received, tones.size() - dropped);
            ++errors;
            break;
        }
    }

    // a few more cycles to catch extra outputs
    for (int k = 0; k < 4 * spacing && errors == 0; ++k) {
        lane->in_valid = 0;
        step();
        if (lane->out_valid) {
            std::printf("FAIL cycle %llu: extra out_valid after the last tone\n",
                        (unsigned long long)cycle);
            ++errors;
        }
    }

    // with random gaps tones meet every frame phase, so both ends of the latency range show
    if (gap_seed && errors == 0 &&
        (latency_min != release_cycle || latency_max != release_cycle + frame_cycles - 1)) {
        std::printf("FAIL latency %llu to %llu cycles with random gaps, expected %llu to %llu\n",
                    (unsigned long long)latency_min, (unsigned long long)latency_max,
                    (unsigned long long)release_cycle, (unsigned long long)(release_cycle + frame_cycles - 1));
        ++errors;
    }

    lane->final();
    write_coverage(*lane);
    if (errors) {
        std::printf("FAIL lm_qr_lane: %d mismatched tones, %zu of %zu received, %d errors\n",
                    mismatched_tones, received, tones.size() - dropped, errors);
        return 1;
    }
    std::printf("PASS lm_qr_lane: %zu tones bit-exact at one tone every %d cycles%s%s%s, latency "
                "%llu to %llu cycles\n",
                received, spacing, gap_seed ? " plus random gaps" : "", idles ? " after idle periods" : "",
                dropped ? " and a reset in mid-traffic" : "",
                (unsigned long long)latency_min, (unsigned long long)latency_max);
    return 0;
}
