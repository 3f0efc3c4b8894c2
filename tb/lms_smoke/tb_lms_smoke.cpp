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

#include "Vlms_tracker_smoke.h"
#include "verilated.h"
#include "../common/coverage.hpp"

namespace {

struct tone_vector {
    int n = 0;
    int mode = 0;
    int record = 0;
    uint64_t y[8] = {};
    uint64_t x[8] = {};
    uint64_t h[32] = {};
    uint64_t error[8] = {};
    uint64_t power_error = 0;
    uint64_t power_signal = 0;
};

struct power_vector {
    uint64_t error_mean = 0;
    uint64_t signal_mean = 0;
    uint64_t error_power = 0;
    uint64_t signal_power = 0;
    int step = 0;
    uint64_t sigma = 0;
};

struct slot_vector {
    int mode = 0;
    int record = 0;
    int step = 0;
    bool finishes = false;
    std::vector<tone_vector> tones;
};

struct packet_vector {
    int n_ss = 1;
    uint64_t header = 0;
    std::vector<power_vector> powers;
    std::vector<slot_vector> slots;
};

bool read_hex(std::istringstream &line, uint64_t *words, int count, int width)
{
    for (int k = 0; k < count; ++k) {
        std::string text;
        if (!(line >> text) || text.size() != size_t((width + 3) / 4)) return false;
        char *end = nullptr;
        words[k] = std::strtoull(text.c_str(), &end, 16);
        if (*end != '\0' || (width < 64 && (words[k] >> width) != 0)) return false;
    }
    return true;
}

bool read_vectors(const char *path, std::vector<packet_vector> &packets)
{
    std::ifstream file(path);
    if (!file) {
        std::printf("FAIL cannot open %s\n", path);
        return false;
    }
    std::string text;
    int number = 0;
    bool ended = false;
    while (std::getline(file, text)) {
        ++number;
        if (text.empty() || text[0] == '#') continue;
        std::istringstream line(text);
        std::string tag;
        line >> tag;
        bool good = true;
        if (tag == "packet") {
            packets.emplace_back();
            good = bool(line >> packets.back().n_ss) && read_hex(line, &packets.back().header, 1, 16);
        } else if (tag == "end") {
            ended = true;
        } else if (packets.empty()) {
            good = false;
        } else if (tag == "power") {
            power_vector p;
            good = read_hex(line, &p.error_mean, 1, 32) && read_hex(line, &p.signal_mean, 1, 32) &&
                   read_hex(line, &p.error_power, 1, 32) && read_hex(line, &p.signal_power, 1, 32) &&
                   bool(line >> p.step) && read_hex(line, &p.sigma, 1, 16);
            packets.back().powers.push_back(p);
        } else if (tag == "slot") {
            slot_vector s;
            std::string kind;
            line >> kind;
            if (kind == "ltf") {
                s.mode = 0;
                good = bool(line >> s.record);
                s.finishes = s.record == 3;
            } else if (kind == "pass") {
                s.mode = 1;
            } else if (kind == "update") {
                s.mode = 2;
                good = bool(line >> s.step);
                s.finishes = true;
            } else {
                good = false;
            }
            packets.back().slots.push_back(s);
        } else if (tag == "tone") {
            if (packets.back().slots.empty()) {
                good = false;
            } else {
                tone_vector t;
                good = bool(line >> t.n >> t.mode >> t.record) && read_hex(line, t.y, 8, 16) &&
                       read_hex(line, t.x, 8, 14);
                packets.back().slots.back().tones.push_back(t);
            }
        } else if (tag == "expect") {
            if (packets.back().slots.empty() || packets.back().slots.back().tones.empty()) {
                good = false;
            } else {
                tone_vector &t = packets.back().slots.back().tones.back();
                good = read_hex(line, t.h, 32, 18) && read_hex(line, t.error, 8, 16) &&
                       read_hex(line, &t.power_error, 1, 34) && read_hex(line, &t.power_signal, 1, 34);
            }
        } else {
            good = false;
        }
        std::string rest;
        if (good && (line >> rest)) good = false;
        if (!good) {
            std::printf("FAIL %s:%d: line does not parse\n", path, number);
            return false;
        }
    }
    if (!ended) {
        std::printf("FAIL %s: no end line, the file is incomplete\n", path);
        return false;
    }
    for (const packet_vector &p : packets)
        for (const slot_vector &s : p.slots)
            if (s.tones.size() != 56) {
                std::printf("FAIL %s: a slot has %zu tones\n", path, s.tones.size());
                return false;
            }
    return true;
}

template <size_t N> void put_bits(VlWide<N> &wide, int lsb, int width, uint64_t value)
{
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        const uint32_t mask = uint32_t(1) << (bit % 32);
        if ((value >> b) & 1)
            wide[bit / 32] |= mask;
        else
            wide[bit / 32] &= ~mask;
    }
}

template <size_t N> uint64_t get_bits(const VlWide<N> &wide, int lsb, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        value |= uint64_t((wide[bit / 32] >> (bit % 32)) & 1) << b;
    }
    return value;
}

struct options {
    const char *path = nullptr;
    bool gaps = false;
    unsigned seed = 1;
    int stall = 5;
    // offers lane 0 the same tone again this many cycles later, which the lane must refuse
    int repeat = 0;
};

struct expected_tone {
    long slot = 0;
    tone_vector tone;
};

class bench {
public:
    explicit bench(const options &o) : options_(o), rng_(o.seed)
    {
        top_ = std::make_unique<Vlms_tracker_smoke>();
    }
    ~bench() { write_coverage(*top_); }

    int run(const std::vector<packet_vector> &packets);

private:
    void cycle();
    void randomize_idle();
    void issue(int lane, const tone_vector &t, bool last);
    void check_outputs();
    void fail(const std::string &what)
    {
        if (failures_ < 20) std::printf("FAIL cycle %llu: %s\n", (unsigned long long)cycle_, what.c_str());
        ++failures_;
    }

    options options_;
    std::mt19937_64 rng_;
    std::unique_ptr<Vlms_tracker_smoke> top_;
    uint64_t cycle_ = 0;
    long failures_ = 0;
    long tones_checked_ = 0;

    // step schedule: lane, cycle at which in_step is sampled, slot, pulses it needs
    struct step_due {
        uint64_t cycle;
        long slot;
        long pulses;
        int expected;
    };
    std::deque<step_due> step_due_[2];
    std::deque<expected_tone> outputs_[2];
    std::deque<tone_vector> powers_[2];
    std::deque<power_vector> step_checks_;
    std::deque<power_vector> sigma_checks_;
    std::vector<long> slot_pulses_;
    long step_pulses_ = 0;
    long sigma_pulses_ = 0;
    uint64_t last_step_cycle_ = 0;
    uint64_t last_sigma_cycle_ = 0;
    long smallest_step_margin_ = 1 << 30;
    long smallest_sigma_margin_ = 1 << 30;
    long current_slot_ = 0;
};

void bench::randomize_idle()
{
    for (int w = 0; w < 8; ++w) top_->in_y[w] = uint32_t(rng_());
    for (int w = 0; w < 7; ++w) top_->in_x[w] = uint32_t(rng_());
    top_->in_index = uint16_t(rng_() & 0xfff);
    top_->in_mode = uint8_t(rng_() & 0xf);
    top_->in_record = uint8_t(rng_() & 0xf);
    top_->in_last = uint8_t(rng_() & 3);
    top_->in_step = uint8_t(rng_() & 0x3f);
    top_->in_valid = 0;
    top_->start_valid = 0;
    top_->start_noise = uint16_t(rng_());
}

void bench::issue(int lane, const tone_vector &t, bool last)
{
    top_->in_valid |= uint8_t(1 << lane);
    top_->in_index = uint16_t((top_->in_index & ~(0x3f << (6 * lane))) | (t.n << (6 * lane)));
    top_->in_mode = uint8_t((top_->in_mode & ~(3 << (2 * lane))) | (t.mode << (2 * lane)));
    top_->in_record = uint8_t((top_->in_record & ~(3 << (2 * lane))) | (t.record << (2 * lane)));
    top_->in_last = uint8_t((top_->in_last & ~(1 << lane)) | (int(last) << lane));
    for (int r = 0; r < 4; ++r) {
        put_bits(top_->in_y, 128 * lane + 32 * r + 16, 16, t.y[2 * r]);
        put_bits(top_->in_y, 128 * lane + 32 * r, 16, t.y[2 * r + 1]);
    }
    for (int s = 0; s < 4; ++s) {
        put_bits(top_->in_x, 112 * lane + 28 * s + 14, 14, t.x[2 * s]);
        put_bits(top_->in_x, 112 * lane + 28 * s, 14, t.x[2 * s + 1]);
    }
}

void bench::cycle()
{
    // step inputs due this cycle, from the power unit's output as a slot controller would take it
    for (int lane = 0; lane < 2; ++lane) {
        if (step_due_[lane].empty() || step_due_[lane].front().cycle != cycle_) continue;
        const step_due due = step_due_[lane].front();
        step_due_[lane].pop_front();
        if (due.expected >= 0 && step_pulses_ < due.pulses) {
            fail("step exponent of slot " + std::to_string(due.slot) + " not ready when lane " +
                 std::to_string(lane) + " samples it");
        } else {
            const long margin = long(cycle_ - last_step_cycle_);
            if (due.expected >= 0 && due.pulses == step_pulses_ && margin < smallest_step_margin_)
                smallest_step_margin_ = margin;
        }
        if (due.expected >= 0 && int(top_->step) != due.expected)
            fail("step exponent " + std::to_string(top_->step) + ", model " + std::to_string(due.expected));
        top_->in_step = uint8_t((top_->in_step & ~(7 << (3 * lane))) | (top_->step << (3 * lane)));
    }

    top_->clk = 1;
    top_->eval();
    ++cycle_;
    check_outputs();
    top_->clk = 0;
    top_->eval();
    randomize_idle();
}

void bench::check_outputs()
{
    if (top_->step_valid) {
        ++step_pulses_;
        last_step_cycle_ = cycle_;
        if (step_checks_.empty()) {
            fail("step_valid without a finish");
        } else {
            const power_vector p = step_checks_.front();
            step_checks_.pop_front();
            char text[256];
            std::snprintf(text, sizeof text, "means %08x %08x powers %08x %08x step %d, model %08llx %08llx %08llx "
                          "%08llx %d", top_->error_mean, top_->signal_mean, top_->error_power, top_->signal_power,
                          top_->step, (unsigned long long)p.error_mean, (unsigned long long)p.signal_mean,
                          (unsigned long long)p.error_power, (unsigned long long)p.signal_power, p.step);
            if (top_->error_mean != p.error_mean || top_->signal_mean != p.signal_mean ||
                top_->error_power != p.error_power || top_->signal_power != p.signal_power ||
                int(top_->step) != p.step)
                fail(text);
        }
    }
    if (top_->sigma_valid) {
        ++sigma_pulses_;
        last_sigma_cycle_ = cycle_;
        if (sigma_checks_.empty()) {
            fail("sigma_valid without a finish");
        } else {
            const power_vector p = sigma_checks_.front();
            sigma_checks_.pop_front();
            if (top_->sigma != p.sigma)
                fail("sigma " + std::to_string(top_->sigma) + ", model " + std::to_string(p.sigma));
        }
    }
    for (int lane = 0; lane < 2; ++lane) {
        if (top_->out_valid & (1 << lane)) {
            if (outputs_[lane].empty()) {
                fail("lane " + std::to_string(lane) + " gives a tone that was not sent");
                continue;
            }
            const expected_tone e = outputs_[lane].front();
            outputs_[lane].pop_front();
            const int index = (top_->out_index >> (6 * lane)) & 0x3f;
            int bad = 0;
            std::string first;
            for (int k = 0; k < 16; ++k) {
                const uint64_t re = get_bits(top_->out_h, 576 * lane + 36 * k + 18, 18);
                const uint64_t im = get_bits(top_->out_h, 576 * lane + 36 * k, 18);
                if (re != e.tone.h[2 * k] || im != e.tone.h[2 * k + 1]) {
                    if (!bad) {
                        char text[160];
                        std::snprintf(text, sizeof text, "h element %d is %05llx %05llx, model %05llx %05llx", k,
                                      (unsigned long long)re, (unsigned long long)im,
                                      (unsigned long long)e.tone.h[2 * k],
                                      (unsigned long long)e.tone.h[2 * k + 1]);
                        first = text;
                    }
                    ++bad;
                }
            }
            for (int r = 0; r < 4; ++r) {
                const uint64_t re = get_bits(top_->out_error, 128 * lane + 32 * r + 16, 16);
                const uint64_t im = get_bits(top_->out_error, 128 * lane + 32 * r, 16);
                if (re != e.tone.error[2 * r] || im != e.tone.error[2 * r + 1]) {
                    if (!bad) first = "error of chain " + std::to_string(r);
                    ++bad;
                }
            }
            if (index != e.tone.n) {
                first = "index " + std::to_string(index);
                ++bad;
            }
            if (bad)
                fail("slot " + std::to_string(e.slot) + " tone " + std::to_string(e.tone.n) + ": " +
                     std::to_string(bad) + " words differ, first " + first);
            ++tones_checked_;
            // the weight lane takes sigma with the first estimate of a slot
            if (lane == 0 && e.tone.n == 0 && e.slot < long(slot_pulses_.size()) && e.tone.mode == 2) {
                const long need = slot_pulses_[size_t(e.slot)];
                if (sigma_pulses_ < need) {
                    fail("sigma of slot " + std::to_string(e.slot) + " not ready at its first estimate");
                } else if (need == sigma_pulses_) {
                    const long margin = long(cycle_ - last_sigma_cycle_);
                    if (margin < smallest_sigma_margin_) smallest_sigma_margin_ = margin;
                }
            }
        }
        if (top_->power_valid & (1 << lane)) {
            if (powers_[lane].empty()) {
                fail("lane " + std::to_string(lane) + " gives power for a tone that was not sent");
                continue;
            }
            const tone_vector t = powers_[lane].front();
            powers_[lane].pop_front();
            const uint64_t error = get_bits(top_->power_error, 34 * lane, 34);
            const uint64_t signal = get_bits(top_->power_signal, 34 * lane, 34);
            if (error != t.power_error || signal != t.power_signal)
                fail("lane " + std::to_string(lane) + " tone " + std::to_string(t.n) + " power sums differ");
        }
    }
}

int bench::run(const std::vector<packet_vector> &packets)
{
    top_->clk = 0;
    top_->rst_n = 0;
    randomize_idle();
    for (int k = 0; k < 5; ++k) cycle();
    top_->rst_n = 1;
    for (int k = 0; k < 3; ++k) cycle();

    if (options_.repeat > 0) {
        tone_vector t;
        t.mode = 1;
        for (int k = 0; k < 2; ++k) {
            issue(0, t, false);
            cycle();
            for (int c = 1; c < options_.repeat; ++c) cycle();
        }
        for (int k = 0; k < 40; ++k) cycle();
        std::printf("FAIL the lane took tone 0 twice, %d cycles apart, without an assertion\n", options_.repeat);
        return 1;
    }

    long slot_number = 0;
    long pulses = 0;
    for (const packet_vector &packet : packets) {
        top_->n_ss = uint8_t(packet.n_ss);
        cycle();
        top_->start_valid = 1;
        top_->start_noise = uint16_t(packet.header);
        top_->n_ss = uint8_t(packet.n_ss);
        size_t power_line = 0;
        step_checks_.push_back(packet.powers.at(power_line));
        sigma_checks_.push_back(packet.powers.at(power_line));
        ++power_line;
        ++pulses;
        cycle();
        for (int k = 0; k < 2; ++k) cycle();

        for (size_t index = 0; index < packet.slots.size(); ++index) {
            const slot_vector &slot = packet.slots[index];
            const bool update_next = index + 1 < packet.slots.size() && packet.slots[index + 1].mode == 2;
            slot_pulses_.push_back(pulses);
            for (size_t n = 0; n < slot.tones.size(); ++n) {
                const tone_vector &t = slot.tones[n];
                const int lane = t.n & 1;
                top_->n_ss = uint8_t(packet.n_ss);
                issue(lane, t, n + 1 == slot.tones.size());
                step_due_[lane].push_back({cycle_ + 12, slot_number, pulses, slot.mode == 2 ? slot.step : -1});
                outputs_[lane].push_back({slot_number, t});
                powers_[lane].push_back(t);
                cycle();
                int wait = 5 + (options_.gaps ? int(rng_() % 5) : 0);
                if (n + 1 == slot.tones.size() && slot.finishes && update_next) wait += options_.stall;
                for (int k = 0; k < wait; ++k) {
                    top_->n_ss = uint8_t(packet.n_ss);
                    cycle();
                }
            }
            if (slot.finishes) {
                step_checks_.push_back(packet.powers.at(power_line));
                sigma_checks_.push_back(packet.powers.at(power_line));
                ++power_line;
                ++pulses;
            }
            ++slot_number;
        }
        // the next packet's start would cancel a finish in flight
        for (int k = 0; k < 80; ++k) {
            top_->n_ss = uint8_t(packet.n_ss);
            cycle();
        }
    }
    for (int k = 0; k < 200; ++k) cycle();

    for (int lane = 0; lane < 2; ++lane) {
        if (!outputs_[lane].empty()) fail("lane " + std::to_string(lane) + ": tones missing at the end");
        if (!powers_[lane].empty()) fail("lane " + std::to_string(lane) + ": power missing at the end");
    }
    if (!step_checks_.empty() || !sigma_checks_.empty()) fail("power results missing at the end");

    std::printf("%s %ld tones over %ld slots, %ld step and %ld sigma results, %ld failures\n",
                failures_ ? "FAIL" : "PASS", tones_checked_, slot_number, step_pulses_, sigma_pulses_, failures_);
    std::printf("stall %d cycles: smallest step margin %ld cycles, smallest sigma margin %ld cycles\n",
                options_.stall, smallest_step_margin_, smallest_sigma_margin_);
    return failures_ ? 1 : 0;
}

}

int main(int argc, char **argv)
{
    Verilated::commandArgs(argc, argv);
    options o;
    for (int k = 1; k < argc; ++k) {
        if (!std::strcmp(argv[k], "--gaps") && k + 1 < argc) {
            o.gaps = true;
            o.seed = unsigned(std::atoi(argv[++k]));
        } else if (!std::strcmp(argv[k], "--repeat") && k + 1 < argc) {
            o.repeat = std::atoi(argv[++k]);
        } else if (!std::strcmp(argv[k], "--stall") && k + 1 < argc) {
            o.stall = std::atoi(argv[++k]);
        } else if (argv[k][0] != '+' && !o.path) {
            o.path = argv[k];
        }
    }
    if (!o.path) {
        std::printf("FAIL usage: tb_lms_smoke <vectors> [--gaps seed] [--stall cycles] [--repeat cycles]\n");
        return 2;
    }
    std::vector<packet_vector> packets;
    if (!read_vectors(o.path, packets)) return 1;
    bench b(o);
    return b.run(packets);
}
