#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cmath>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlm_pilot.h"
#include "verilated.h"
#if VM_TRACE
#include "verilated_vcd_c.h"
#endif

#include "lm/lms.hpp"
#include "lm/modes.hpp"
#include "lm/pilot.hpp"
#include "../common/coverage.hpp"

namespace {

constexpr int update_cycles = 39;
constexpr int correct_cycles = 12;
constexpr int loop_valid_cycles = 4;
constexpr int kind_header = 0;
constexpr int kind_data = 6;

struct options {
    uint32_t seed = 1;
    int packets = 12;
    int symbols = 8;
    int store_latency = 1;
    int spacing = 6;
    bool same_half = false;
    bool tight_tones = false;
    bool snoop_in_update = false;
    std::string table;
};

template <typename W>
void put(W &word, int lsb, int width, uint64_t value)
{
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        const uint32_t mask = 1u << (bit % 32);
        if ((value >> b) & 1) word[bit / 32] |= mask;
        else word[bit / 32] &= ~mask;
    }
}

template <typename T>
void put_scalar(T &word, int lsb, int width, uint64_t value)
{
    const uint64_t mask = ((uint64_t(1) << width) - 1) << lsb;
    word = T((uint64_t(word) & ~mask) | ((value << lsb) & mask));
}

template <typename W>
int64_t get_signed(const W &word, int lsb, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; ++b)
        if ((word[(lsb + b) / 32] >> ((lsb + b) % 32)) & 1) value |= uint64_t(1) << b;
    return lm::wrap(int64_t(value), width);
}

uint64_t field(int64_t value, int width)
{
    return uint64_t(value) & ((uint64_t(1) << width) - 1);
}

struct pending_tone {
    int index = 0;
    int half = 0;
    lm::cplx y[lm::rx_chains];
    lm::cplx expected[lm::rx_chains];
};

struct expectation {
    uint64_t due = 0;
    pending_tone tone;
};

class bench {
public:
    explicit bench(const options &opts) : opts_(opts), random_(opts.seed), table_(format_)
    {
        top_ = std::make_unique<Vlm_pilot>();
#if VM_TRACE
        if (const char *path = std::getenv("LM_PILOT_VCD")) {
            Verilated::traceEverOn(true);
            trace_ = std::make_unique<VerilatedVcdC>();
            top_->trace(trace_.get(), 99);
            trace_->open(path);
        }
#endif
        clear_inputs();
        top_->rst_n = 0;
        for (int i = 0; i < 4; ++i) cycle();
        top_->rst_n = 1;
        for (int i = 0; i < 2; ++i) cycle();
    }

    ~bench()
    {
        top_->final();
        write_coverage(*top_);
#if VM_TRACE
        if (trace_) trace_->close();
#endif
    }

    bool table_matches_model()
    {
        std::ifstream in(opts_.table);
        if (!in) {
            std::printf("FAIL cannot read %s\n", opts_.table.c_str());
            return false;
        }
        std::vector<uint64_t> words;
        std::string line;
        while (std::getline(in, line)) {
            if (line.empty() || line.rfind("//", 0) == 0) continue;
            words.push_back(std::stoull(line, nullptr, 16));
        }
        if (words.size() != 256) {
            std::printf("FAIL table has %zu entries, not 256\n", words.size());
            return false;
        }
        for (int i = 0; i < table_.size(); ++i) {
            const uint64_t word = words[size_t(i % 256)];
            const int64_t c = lm::wrap(int64_t(word >> 18), 18);
            const int64_t s = lm::wrap(int64_t(word & 0x3ffff), 18);
            const lm::cplx turned[4] = {{c, s}, {-s, c}, {-c, -s}, {s, -c}};
            if (turned[i / 256] != table_.at(i)) {
                std::printf("FAIL table entry %d differs from the model\n", i);
                return false;
            }
        }
        std::printf("table: 1024 entries match the model\n");
        return true;
    }

    bool run()
    {
        for (int packet = 0; packet < opts_.packets && errors_ == 0; ++packet) run_packet(packet);
        drain(200);
        std::printf("packets %d, loop updates %d, tones corrected %d, update latency %d to %d cycles, %d mismatches\n",
                    opts_.packets, updates_, corrected_, latency_min_, latency_max_, errors_);
        return errors_ == 0 && updates_ > 0 && corrected_ > 0;
    }

private:
    enum class style { random, tracking, extreme, silent };

    void clear_inputs()
    {
        top_->slot_start = 0;
        top_->snoop_valid = 0;
        top_->tone_valid = 0;
    }

    void fail(const char *what)
    {
        if (errors_ < max_printed_) std::printf("FAIL cycle %llu: %s\n", (unsigned long long)now_, what);
        ++errors_;
    }

    // one clock: store answer, checks, then the edge
    void cycle()
    {
        auto answer = store_answers_.find(now_);
        if (answer != store_answers_.end()) {
            for (int r = 0; r < lm::rx_chains; ++r) {
                put(top_->pilot_read_data, 32 * r + 16, 16, field(answer->second[r].re, 16));
                put(top_->pilot_read_data, 32 * r, 16, field(answer->second[r].im, 16));
            }
            store_answers_.erase(answer);
        }
        top_->clk = 0;
        top_->eval();
#if VM_TRACE
        if (trace_) trace_->dump(2 * now_);
#endif

        if (top_->rst_n && top_->pilot_read_enable) {
            if (int(top_->pilot_read_buffer) != store_buffer_) fail("pilot read from the wrong store buffer");
            std::vector<lm::cplx> data(store_y_[top_->pilot_read_pilot], store_y_[top_->pilot_read_pilot] + 4);
            store_answers_[now_ + uint64_t(opts_.store_latency)] = data;
        }
        if (top_->rst_n && top_->corrected_valid) check_corrected();
        else if (!expected_.empty() && expected_.front().due <= now_) {
            fail("corrected tone missing");
            expected_.pop_front();
        }
        if (top_->rst_n && top_->loop_valid && !loop_seen_) {
            loop_seen_ = true;
            valid_at_ = now_;
        }
        if (top_->loop_ready && waiting_since_ && !ready_at_) ready_at_ = now_;

        top_->clk = 1;
        top_->eval();
#if VM_TRACE
        if (trace_) trace_->dump(2 * now_ + 1);
#endif
        ++now_;
        issue_tone();
    }

    void check_corrected()
    {
        if (expected_.empty()) {
            fail("unexpected corrected tone");
            return;
        }
        const expectation want = expected_.front();
        expected_.pop_front();
        if (want.due != now_) fail("corrected tone at the wrong cycle");
        if (int(top_->corrected_index) != want.tone.index || int(top_->corrected_half) != want.tone.half)
            fail("corrected tone carries the wrong index or half");
        for (int r = 0; r < lm::rx_chains; ++r) {
            const lm::cplx got = {get_signed(top_->corrected_y, 32 * r + 16, 16),
                                  get_signed(top_->corrected_y, 32 * r, 16)};
            if (got != want.tone.expected[r]) {
                char text[200];
                std::snprintf(text, sizeof text, "tone %d chain %d corrected (%lld, %lld), model (%lld, %lld)",
                              want.tone.index, r, (long long)got.re, (long long)got.im,
                              (long long)want.tone.expected[r].re, (long long)want.tone.expected[r].im);
                fail(text);
            }
        }
        ++corrected_;
    }

    // tones leave the queue at the spacing, each to be checked correct_cycles later
    void issue_tone()
    {
        top_->tone_valid = 0;
        if (tones_.empty() || now_ < next_tone_) return;
        const pending_tone tone = tones_.front();
        tones_.pop_front();
        top_->tone_valid = 1;
        top_->tone_half = tone.half;
        top_->tone_index = tone.index;
        for (int r = 0; r < lm::rx_chains; ++r) {
            put(top_->tone_y, 32 * r + 16, 16, field(tone.y[r].re, 16));
            put(top_->tone_y, 32 * r, 16, field(tone.y[r].im, 16));
        }
        expected_.push_back({now_ + correct_cycles, tone});
        const int spacing = opts_.tight_tones ? 3 : opts_.spacing + int(random_() % 3);
        next_tone_ = now_ + uint64_t(spacing);
    }

    void drain(int cycles)
    {
        for (int i = 0; i < cycles; ++i) cycle();
        if (!tones_.empty() || !expected_.empty()) fail("tones left over");
    }

    int64_t uniform(int64_t low, int64_t high)
    {
        return low + int64_t(random_() % uint64_t(high - low + 1));
    }

    int64_t gauss(double sigma)
    {
        std::normal_distribution<double> normal(0.0, sigma);
        return std::llround(normal(random_));
    }

    // operand estimates of the four pilots, streams from n_ss on zero unless asked otherwise
    void make_estimates(style kind, int n_ss)
    {
        for (int p = 0; p < lm::pilot_tones; ++p)
            for (int r = 0; r < lm::rx_chains; ++r)
                for (int s = 0; s < lm::max_streams; ++s) {
                    lm::cplx h;
                    if (kind == style::extreme) {
                        const int64_t corners[3] = {-(1 << 17), (1 << 17) - 1, 0};
                        h = {corners[random_() % 3], corners[random_() % 3]};
                    } else if (kind == style::tracking) {
                        const double scale = 16384.0 / std::sqrt(double(n_ss));
                        const double gain = (r == s ? 1.0 : 0.3);
                        h = {lm::sat(gauss(scale * gain), 18), lm::sat(gauss(scale * gain), 18)};
                    } else if (kind == style::silent) {
                        h = {0, 0};
                    } else {
                        h = {uniform(-(1 << 17), (1 << 17) - 1), uniform(-(1 << 17), (1 << 17) - 1)};
                    }
                    // the lanes keep unused columns at zero, random style checks the masking too
                    if (s >= n_ss && kind != style::random) h = {0, 0};
                    estimate_[p][r][s] = h;
                }
    }

    void snoop_estimates()
    {
        for (int p = 0; p < lm::pilot_tones; ++p) {
            const int lane = p % 2;
            top_->snoop_valid = uint8_t(1 << lane);
            put_scalar(top_->snoop_index, 6 * lane, 6, uint64_t(p));
            for (int r = 0; r < lm::rx_chains; ++r)
                for (int s = 0; s < lm::max_streams; ++s) {
                    const int element = 576 * lane + 36 * (4 * r + s);
                    put(top_->snoop_h, element + 18, 18, field(estimate_[p][r][s].re, 18));
                    put(top_->snoop_h, element, 18, field(estimate_[p][r][s].im, 18));
                }
            cycle();
            top_->snoop_valid = 0;
            // a data tone of the other lane in between
            if (p % 2 == 0) {
                top_->snoop_valid = uint8_t(1 << (1 - lane));
                put_scalar(top_->snoop_index, 6 * (1 - lane), 6, uint64_t(4 + p));
                cycle();
                top_->snoop_valid = 0;
            }
            for (int i = 0; i < 5; ++i) cycle();
        }
        // the last estimate is in the copy seven cycles after it was offered
        for (int i = 0; i < 4; ++i) cycle();
    }

    void make_store(style kind, int n_ss, int symbol)
    {
        for (int p = 0; p < lm::pilot_tones; ++p)
            for (int r = 0; r < lm::rx_chains; ++r) {
                lm::cplx y;
                if (kind == style::tracking) {
                    // H x_p turned by a drifting phase and slope, plus a little noise
                    double re = 0.0, im = 0.0;
                    for (int s = 0; s < n_ss; ++s) {
                        const double sign = (signs_ >> (4 * p + s)) & 1 ? -1.0 : 1.0;
                        re += sign * double(estimate_[p][r][s].re) / 4.0;
                        im += sign * double(estimate_[p][r][s].im) / 4.0;
                    }
                    const double turn = drift_phase_[r] + symbol * drift_rate_[r] +
                                        lm::pilot_subcarrier(p) * (drift_slope_[r] + symbol * drift_slope_rate_[r]);
                    const double c = std::cos(6.283185307179586 * turn);
                    const double s = std::sin(6.283185307179586 * turn);
                    y = {lm::sat(std::llround(re * c - im * s) + gauss(40.0), 16),
                         lm::sat(std::llround(re * s + im * c) + gauss(40.0), 16)};
                } else if (kind == style::extreme) {
                    const int64_t corners[3] = {-(1 << 15), (1 << 15) - 1, 0};
                    y = {corners[random_() % 3], corners[random_() % 3]};
                } else if (kind == style::silent) {
                    y = {0, 0};
                } else {
                    y = {uniform(-(1 << 15), (1 << 15) - 1), uniform(-(1 << 15), (1 << 15) - 1)};
                }
                store_y_[p][r] = y;
            }
    }

    void expect_update(int n_ss)
    {
        lm::cplx y[lm::pilot_tones][lm::rx_chains];
        lm::cplx predicted[lm::pilot_tones][lm::rx_chains];
        for (int p = 0; p < lm::pilot_tones; ++p) {
            lm::cplx h[lm::rx_chains][lm::max_streams];
            lm::cplx x[lm::max_streams];
            for (int s = 0; s < lm::max_streams; ++s)
                x[s] = s < n_ss ? lm::cplx{(signs_ >> (4 * p + s)) & 1 ? -4096 : 4096, 0} : lm::cplx{0, 0};
            for (int r = 0; r < lm::rx_chains; ++r)
                for (int s = 0; s < lm::max_streams; ++s) h[r][s] = lm::lms_store(lms_, estimate_[p][r][s]);
            lm::cplx yhat[lm::rx_chains];
            lm::lms_predict_fixed(lms_, h, x, yhat);
            for (int r = 0; r < lm::rx_chains; ++r) {
                y[p][r] = store_y_[p][r];
                predicted[p][r] = yhat[r];
            }
        }
        lm::pilot_update_fixed(format_, table_, state_, y, predicted, errors_model_);
    }

    void check_loop_outputs()
    {
        for (int r = 0; r < lm::rx_chains; ++r) {
            const int64_t got[6] = {get_signed(top_->loop_theta, 24 * r, 24), get_signed(top_->loop_omega, 24 * r, 24),
                                    get_signed(top_->loop_sigma, 24 * r, 24), get_signed(top_->loop_nu, 24 * r, 24),
                                    get_signed(top_->loop_phase_error, 24 * r, 24),
                                    get_signed(top_->loop_slope_difference, 24 * r, 24)};
            const int64_t want[6] = {state_.phase[r], state_.rate[r], state_.slope[r], state_.slope_rate[r],
                                     errors_model_.phase[r], errors_model_.slope[r]};
            const char *names[6] = {"theta", "omega", "sigma", "nu", "e_theta", "D"};
            for (int w = 0; w < 6; ++w)
                if (got[w] != want[w]) {
                    char text[160];
                    std::snprintf(text, sizeof text, "chain %d %s %lld, model %lld", r, names[w], (long long)got[w],
                                  (long long)want[w]);
                    fail(text);
                }
        }
    }

    void queue_tones(int half)
    {
        for (int n = 0; n < lm::processed_tones; ++n) {
            pending_tone tone;
            tone.index = n;
            tone.half = half;
            const int subcarrier = lm::processing_subcarrier(n);
            for (int r = 0; r < lm::rx_chains; ++r) {
                if (random_() % 8 == 0) {
                    const int64_t corners[3] = {-(1 << 15), (1 << 15) - 1, 0};
                    tone.y[r] = {corners[random_() % 3], corners[random_() % 3]};
                } else {
                    tone.y[r] = {uniform(-(1 << 15), (1 << 15) - 1), uniform(-(1 << 15), (1 << 15) - 1)};
                }
                tone.expected[r] = lm::derotate_fixed(format_, table_, tone.y[r],
                                                      lm::tone_phase_fixed(format_, state_, r, subcarrier));
            }
            tones_.push_back(tone);
        }
    }

    void slot_start(int kind, int n_ss, int half)
    {
        top_->slot_start = 1;
        top_->slot_kind = uint8_t(kind);
        top_->slot_n_ss = uint8_t(n_ss);
        top_->slot_pilot_negative = uint16_t(signs_);
        top_->slot_store_buffer = uint8_t(store_buffer_);
        top_->slot_half = uint8_t(half);
        cycle();
        top_->slot_start = 0;
    }

    void run_packet(int packet)
    {
        const style kinds[4] = {style::tracking, style::random, style::extreme, style::silent};
        const style kind = packet == 0 ? style::tracking : kinds[random_() % 4];
        const int n_ss = 1 + int(random_() % 4);
        for (int r = 0; r < lm::rx_chains; ++r) {
            drift_phase_[r] = double(random_() % 1000) / 1000.0;
            drift_rate_[r] = double(int(random_() % 200) - 100) / 4000.0;
            drift_slope_[r] = double(int(random_() % 200) - 100) / 40000.0;
            drift_slope_rate_[r] = double(int(random_() % 200) - 100) / 4000000.0;
        }

        // header and training slots; only the header touches the loops
        slot_start(kind_header, n_ss, 0);
        state_ = lm::pilot_state_fixed();
        for (int kind_code = 1; kind_code <= 5; ++kind_code) {
            for (int i = 0; i < 3; ++i) cycle();
            slot_start(kind_code, n_ss, 0);
            if (!top_->loop_ready) fail("loop_ready low after a slot that runs no loop");
        }
        make_estimates(kind, n_ss);
        snoop_estimates();

        for (int symbol = 1; symbol < opts_.symbols && errors_ == 0; ++symbol) {
            const int half = symbol & 1;
            signs_ = uint32_t(random_() & 0xffff);
            store_buffer_ = symbol % 3;
            make_store(kind, n_ss, symbol);

            slot_start(kind_data, n_ss, opts_.same_half ? 0 : half);
            const uint64_t started = now_ - 1;
            waiting_since_ = true;
            ready_at_ = 0;
            loop_seen_ = false;
            if (opts_.snoop_in_update) {
                for (int i = 0; i < 10; ++i) cycle();
                snoop_estimates();
            }
            while (!ready_at_ && now_ < started + 200) cycle();
            waiting_since_ = false;
            if (!ready_at_) {
                fail("loop update never finished");
                return;
            }
            while (!loop_seen_ && now_ < ready_at_ + loop_valid_cycles + 1) cycle();
            if (loop_seen_ && valid_at_ != ready_at_ + loop_valid_cycles)
                fail("loop_valid at the wrong cycle after loop_ready");
            const int latency = int(ready_at_ - started);
            latency_min_ = std::min(latency_min_, latency);
            latency_max_ = std::max(latency_max_, latency);
            if (latency != update_cycles) fail("loop update latency differs from the stated figure");
            if (!loop_seen_) fail("loop_valid did not pulse");

            expect_update(n_ss);
            check_loop_outputs();
            ++updates_;
            queue_tones(opts_.same_half ? 0 : half);

            // next estimates while this slot's tones flow, then the next slot opens under its last tones
            make_estimates(kind, n_ss);
            while (tones_.size() > 52) cycle();
            snoop_estimates();
            while (tones_.size() > 3) cycle();
        }
        drain(60);
    }

    options opts_;
    std::mt19937_64 random_;
    std::unique_ptr<Vlm_pilot> top_;
#if VM_TRACE
    std::unique_ptr<VerilatedVcdC> trace_;
#endif
    lm::pilot_format format_;
    lm::lms_format lms_;
    lm::sine_table table_;
    lm::pilot_state_fixed state_;
    lm::pilot_errors_fixed errors_model_;
    lm::cplx estimate_[lm::pilot_tones][lm::rx_chains][lm::max_streams];
    lm::cplx store_y_[lm::pilot_tones][lm::rx_chains];
    uint32_t signs_ = 0;
    int store_buffer_ = 0;
    double drift_phase_[lm::rx_chains] = {};
    double drift_rate_[lm::rx_chains] = {};
    double drift_slope_[lm::rx_chains] = {};
    double drift_slope_rate_[lm::rx_chains] = {};
    std::map<uint64_t, std::vector<lm::cplx>> store_answers_;
    std::deque<pending_tone> tones_;
    std::deque<expectation> expected_;
    uint64_t next_tone_ = 0;
    uint64_t now_ = 0;
    bool waiting_since_ = false;
    uint64_t ready_at_ = 0;
    bool loop_seen_ = false;
    uint64_t valid_at_ = 0;
    int errors_ = 0;
    int max_printed_ = std::getenv("LM_PILOT_ALL") ? 1 << 30 : 10;
    int updates_ = 0;
    int corrected_ = 0;
    int latency_min_ = 1 << 30;
    int latency_max_ = 0;
};

}

int main(int argc, char **argv)
{
    options opts;
    for (int i = 1; i < argc; ++i) {
        const std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) {
                std::fprintf(stderr, "%s needs a value\n", arg.c_str());
                std::exit(2);
            }
            return argv[++i];
        };
        if (arg == "--seed") opts.seed = uint32_t(std::stoul(value()));
        else if (arg == "--packets") opts.packets = std::stoi(value());
        else if (arg == "--symbols") opts.symbols = std::stoi(value());
        else if (arg == "--store-latency") opts.store_latency = std::stoi(value());
        else if (arg == "--spacing") opts.spacing = std::stoi(value());
        else if (arg == "--table") opts.table = value();
        else if (arg == "--same-half") opts.same_half = true;
        else if (arg == "--tight-tones") opts.tight_tones = true;
        else if (arg == "--snoop-in-update") opts.snoop_in_update = true;
        else if (arg.rfind("+verilator", 0) == 0) continue;
        else {
            std::fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    if (opts.table.empty()) {
        std::fprintf(stderr, "--table is required\n");
        return 2;
    }
    Verilated::commandArgs(argc, argv);
    bench b(opts);
    const bool table_ok = b.table_matches_model();
    const bool ok = b.run() && table_ok;
    std::printf("%s lm_pilot smoke, seed %u\n", ok ? "PASS" : "FAIL", opts.seed);
    return ok ? 0 : 1;
}
