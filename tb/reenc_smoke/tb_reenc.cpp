#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlm_reenc.h"
#include "lm/modes.hpp"
#include "lm/reenc.hpp"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

struct options {
    unsigned seed = 1;
    int symbols = 6;
    bool gaps = false;
    bool planted = false;
    bool wide = false;
    bool busy_reads = false;
    bool skip_release = false;
    bool resets = false;
    int only_mode = -1;
};

// read_x answers three cycles after read_enable
constexpr uint64_t read_latency = 3;

struct pending_read {
    uint64_t due = 0;
    int half = 0;
    int index = 0;
    std::vector<int64_t> expected;
};

class bench {
public:
    explicit bench(const options &settings) : settings_(settings), rng_(settings.seed)
    {
        top_ = std::make_unique<Vlm_reenc>();
        top_->clk = 0;
        top_->rst_n = 0;
        clear_inputs();
        top_->eval();
        for (int n = 0; n < 4; ++n) tick();
        top_->rst_n = 1;
        tick();
    }

    ~bench()
    {
        top_->final();
        write_coverage(*top_);
    }

    int errors = 0;
    int checked = 0;
    int worst_complete = 0;
    int worst_mode = -1;
    int resets = 0;

    // one packet of the mode, symbol by symbol, halves alternating; with resets, a reset
    // in the middle of the third slot drops the packet and a new one starts
    void run_mode(const lm::mode_params &mode)
    {
        lm::reencoder model(mode);
        model.stream_block_offset = settings_.planted ? 1 : 0;
        bool reset_done = !settings_.resets;
        for (int symbol = 1; symbol <= settings_.symbols; ++symbol) {
            std::vector<uint8_t> data(size_t(mode.n_dbps));
            for (auto &bit : data) bit = uint8_t(rng_() & 1);
            lm::reenc_symbol expected;
            model.encode_symbol(data.data(), expected);
            const bool abort = !reset_done && symbol == 3;
            run_slot(mode, symbol, data, expected, abort);
            if (abort) {
                reset_done = true;
                model.start_packet();
                symbol = 0;
            }
        }
        drain_reads();
        release_half(0);
        release_half(1);
    }

    // a mode that the table does not enable must be refused and read as zero
    void run_refused(int index)
    {
        const int half = next_half_;
        release_if_held(half);
        wait_ready();
        top_->slot_start = 1;
        top_->slot_mode = unsigned(index);
        top_->slot_packet_start = 1;
        top_->slot_symbol = 1;
        top_->slot_half = unsigned(half);
        tick();
        top_->slot_start = 0;
        if (!top_->slot_mode_error) fail("mode %d was not refused", index);
        for (int beat = 0; beat < 16; ++beat) {
            top_->beat_valid = 1;
            tick();
        }
        top_->beat_valid = 0;
        std::vector<int64_t> zero(8, 0);
        for (int n = 0; n < 56; ++n) queue_read(half, n, zero);
        drain_reads();
        next_half_ ^= 1;
    }

private:
    options settings_;
    std::mt19937 rng_;
    std::unique_ptr<Vlm_reenc> top_;
    uint64_t cycle_ = 0;
    std::deque<pending_read> reads_;
    int next_half_ = 0;
    std::vector<int64_t> previous_[2];
    bool previous_valid_[2] = {false, false};

    template <typename... Args>
    void fail(const char *format, Args... args)
    {
        if (errors < 20) {
            std::printf("FAIL cycle %llu: ", static_cast<unsigned long long>(cycle_));
            std::printf(format, args...);
            std::printf("\n");
        }
        ++errors;
    }

    void clear_inputs()
    {
        top_->slot_start = 0;
        top_->slot_mode = 0;
        top_->slot_packet_start = 0;
        top_->slot_symbol = 0;
        top_->slot_half = 0;
        top_->beat_valid = 0;
        for (int w = 0; w < 4; ++w) top_->beat_data[w] = 0;
        top_->read_enable = 0;
        top_->read_half = 0;
        top_->read_index = 0;
        top_->release_valid = 0;
        top_->release_half = 0;
    }

    static int64_t field(const VlWide<4> &x, int bit, int width)
    {
        int64_t value = 0;
        for (int b = 0; b < width; ++b) {
            const int position = bit + b;
            value |= int64_t((x[position / 32] >> (position % 32)) & 1) << b;
        }
        if (value & (int64_t(1) << (width - 1))) value -= int64_t(1) << width;
        return value;
    }

    // clock edge, with the read port checked read_latency edges after each request
    void tick()
    {
        top_->clk = 1;
        top_->eval();
        ++cycle_;
        while (!reads_.empty() && reads_.front().due == cycle_) {
            const pending_read read = reads_.front();
            reads_.pop_front();
            for (int s = 0; s < 4; ++s) {
                const int64_t re = field(top_->read_x, 28 * s + 14, 14);
                const int64_t im = field(top_->read_x, 28 * s, 14);
                ++checked;
                if (re != read.expected[size_t(2 * s)] || im != read.expected[size_t(2 * s + 1)])
                    fail("half %d index %d stream %d: x %lld %lld, expected %lld %lld", read.half, read.index, s,
                         static_cast<long long>(re), static_cast<long long>(im),
                         static_cast<long long>(read.expected[size_t(2 * s)]),
                         static_cast<long long>(read.expected[size_t(2 * s + 1)]));
            }
            if (!top_->read_ready) fail("half %d index %d read before it was ready", read.half, read.index);
        }
        top_->clk = 0;
        top_->eval();
        top_->read_enable = 0;
    }

    void queue_read(int half, int index, const std::vector<int64_t> &expected)
    {
        top_->read_enable = 1;
        top_->read_half = unsigned(half);
        top_->read_index = unsigned(index);
        pending_read read;
        read.due = cycle_ + read_latency;
        read.half = half;
        read.index = index;
        read.expected = expected;
        reads_.push_back(read);
        tick();
    }

    void drain_reads()
    {
        while (!reads_.empty()) tick();
    }

    void release_half(int half)
    {
        if (!((top_->half_held >> half) & 1)) return;
        previous_valid_[half] = false;
        top_->release_valid = 1;
        top_->release_half = unsigned(half);
        tick();
        top_->release_valid = 0;
    }

    void release_if_held(int half)
    {
        if ((top_->half_held >> half) & 1) release_half(half);
    }

    // reset for three cycles in mid-slot, then a read in the first cycle after it must not be ready
    void reset_in_slot()
    {
        drain_reads();
        top_->beat_valid = 0;
        top_->rst_n = 0;
        for (int n = 0; n < 3; ++n) tick();
        top_->rst_n = 1;
        top_->read_enable = 1;
        top_->read_half = 0;
        top_->read_index = 0;
        for (uint64_t n = 0; n < read_latency; ++n) tick();
        if (top_->read_ready) fail("read ready in the first cycle after reset");
        if (top_->half_held || top_->half_complete || !top_->slot_ready) fail("half state not cleared by reset");
        previous_valid_[0] = previous_valid_[1] = false;
        next_half_ = 0;
        ++resets;
    }

    void wait_ready()
    {
        for (int n = 0; n < 1000 && !top_->slot_ready; ++n) tick();
        if (!top_->slot_ready) fail("slot_ready never rose");
    }

    // decision block bit d of the symbol at its place in the record's replay beats
    static void place_bit(std::vector<uint32_t> &beats, int d)
    {
        const int lane_word = d / 16;
        const int stored_word = lane_word / 4;
        const int stored_bit = (3 - lane_word % 4) * 16 + (15 - d % 16);
        const int beat = stored_word / 2;
        const int beat_bit = (stored_word % 2) * 64 + stored_bit;
        beats[size_t(beat * 4 + beat_bit / 32)] |= uint32_t(1) << (beat_bit % 32);
    }

    static std::vector<int64_t> expected_tone(const lm::mode_params &mode, const lm::reenc_symbol &symbol, int index)
    {
        std::vector<int64_t> x(8, 0);
        for (int s = 0; s < mode.n_ss; ++s) {
            const lm::cplx value = index < 4 ? symbol.pilot_x[size_t(index)][size_t(s)]
                                             : symbol.x[size_t(index - 4)][size_t(s)];
            x[size_t(2 * s)] = value.re;
            x[size_t(2 * s + 1)] = value.im;
        }
        return x;
    }

    void run_slot(const lm::mode_params &mode, int symbol, const std::vector<uint8_t> &data,
                  const lm::reenc_symbol &expected, bool abort)
    {
        const int half = next_half_;
        const int other = half ^ 1;

        // the half is released by the tone pipeline after its last read
        if (!(settings_.skip_release && symbol == 3)) release_if_held(half);
        wait_ready();

        std::vector<uint32_t> beats(64, 0);
        for (int d = 0; d < mode.n_dbps; ++d)
            if (data[size_t(d)]) place_bit(beats, d);

        top_->slot_start = 1;
        top_->slot_mode = unsigned(mode.index);
        top_->slot_packet_start = symbol == 1;
        top_->slot_symbol = unsigned(symbol);
        top_->slot_half = unsigned(half);
        int beat = 0;
        const bool beat_with_start = !settings_.gaps || (rng_() & 1);
        if (beat_with_start) {
            top_->beat_valid = 1;
            for (int w = 0; w < 4; ++w) top_->beat_data[w] = beats[size_t(w)];
            beat = 1;
        }
        const uint64_t start = cycle_;
        tick();
        top_->slot_start = 0;
        top_->beat_valid = 0;

        // pilots are readable at once, while the previous slot's tone pipeline may still read the other half
        int pilot = 0;
        bool complete = false;
        int guard = 0;
        while ((beat < 16 || !complete || pilot < 4) && guard++ < 2000) {
            if (abort && guard == 20) {
                reset_in_slot();
                return;
            }
            if (beat < 16 && (!settings_.gaps || rng_() % 4 != 0)) {
                top_->beat_valid = 1;
                for (int w = 0; w < 4; ++w) top_->beat_data[w] = beats[size_t(beat * 4 + w)];
                ++beat;
            }
            if (pilot < 4) {
                queue_read(half, pilot, expected_tone(mode, expected, pilot));
                ++pilot;
            } else if (settings_.busy_reads && previous_valid_[other] && rng_() % 3 == 0) {
                const int index = int(rng_() % 56);
                std::vector<int64_t> x(previous_[other].begin() + index * 8, previous_[other].begin() + index * 8 + 8);
                queue_read(other, index, x);
            } else {
                tick();
            }
            top_->beat_valid = 0;
            if (!complete && ((top_->half_complete >> half) & 1)) {
                complete = true;
                const int took = int(cycle_ - start);
                if (took > worst_complete && !settings_.gaps) {
                    worst_complete = took;
                    worst_mode = mode.index;
                }
            }
        }
        if (!complete) fail("mode %d symbol %d never completed", mode.index, symbol);

        previous_[half].assign(56 * 8, 0);
        for (int n = 0; n < 56; ++n) {
            const std::vector<int64_t> x = expected_tone(mode, expected, n);
            std::copy(x.begin(), x.end(), previous_[half].begin() + n * 8);
            queue_read(half, n, x);
        }
        previous_valid_[half] = true;
        drain_reads();
        next_half_ = other;
    }
};

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    options settings;
    for (int n = 1; n < argc; ++n) {
        const std::string arg = argv[n];
        if (arg == "--seed" && n + 1 < argc) settings.seed = unsigned(std::strtoul(argv[++n], nullptr, 10));
        else if (arg == "--symbols" && n + 1 < argc) settings.symbols = std::atoi(argv[++n]);
        else if (arg == "--gaps") settings.gaps = true;
        else if (arg == "--planted") settings.planted = true;
        else if (arg == "--wide") settings.wide = true;
        else if (arg == "--busy-reads") settings.busy_reads = true;
        else if (arg == "--skip-release") settings.skip_release = true;
        else if (arg == "--resets") settings.resets = true;
        else if (arg == "--mode" && n + 1 < argc) settings.only_mode = std::atoi(argv[++n]);
        else if (arg.rfind("+", 0) == 0) continue;
        else {
            std::printf("usage: tb_reenc [--seed n] [--symbols n] [--mode index] [--gaps] [--busy-reads] [--resets]\n"
                        "                [--planted] [--skip-release] [--wide]\n");
            return 2;
        }
    }

    bench test(settings);
    int modes = 0;
    for (const lm::mode_params &mode : lm::mode_table()) {
        if (!mode.enabled && !settings.wide) continue;
        if (settings.only_mode >= 0 && mode.index != settings.only_mode) continue;
        test.run_mode(mode);
        ++modes;
    }
    if (!settings.wide && settings.only_mode < 0) {
        test.run_refused(10);
        test.run_refused(63);
    }

    std::printf("%d modes, %d symbols each, %d resets, %d stream words checked, %d mismatches\n", modes,
                settings.symbols, test.resets, test.checked, test.errors);
    if (settings.resets && test.resets != modes) {
        std::printf("FAIL %d resets for %d modes\n", test.resets, modes);
        return 1;
    }
    if (test.worst_mode >= 0)
        std::printf("longest slot start to complete: %d cycles (mode %d)\n", test.worst_complete, test.worst_mode);
    if (modes == 0 || test.checked == 0) {
        std::printf("FAIL nothing was checked\n");
        return 1;
    }
    std::printf("%s\n", test.errors ? "FAIL" : "PASS");
    return test.errors ? 1 : 0;
}
