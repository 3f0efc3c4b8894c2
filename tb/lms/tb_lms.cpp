#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_lms_top.h"
#include "lm/channel.hpp"
#include "lm/core.hpp"
#include "lm/loss.hpp"
#include "lm/receiver.hpp"
#include "unit_bench.hpp"

using lm::cplx;

namespace {

constexpr int mode_accumulate = 0;
constexpr int mode_pass = 1;
constexpr int mode_update = 2;

struct options : unit::run_options {
    int symbols = 6;
    int stall = 5;
    bool extended = false;
};

[[noreturn]] void usage(const std::string &message)
{
    unit::usage("tb_lms", "[--seed S] [--symbols N] [--stall C] [--gaps] [--long] [--plant expected|step]", message);
}

// one packet as the model processed it: slot 0 is the fourth HT-LTF record, slot k data record k
struct packet_case {
    std::string name;
    int n_ss = 1;
    int64_t header_noise = 0;
    bool saturating = false;
    std::array<lm::received_fixed, lm::ht_ltf_count> ltf{};
    std::vector<std::unique_ptr<lm::slot_fixed>> slots;
};

const lm::core_format format{};

void generated_packet(packet_case &packet, int mode_index, int symbols, double snr, uint64_t seed, int number)
{
    const lm::mode_params *mode = lm::find_mode(mode_index);
    if (!mode || !mode->enabled) usage("mode not enabled");
    lm::channel_options channel;
    channel.snr_db = snr;
    lm::packet_air air;
    lm::make_packet(*mode, symbols, channel, lm::loss_seeds(seed, mode_index, number), air);

    packet.n_ss = mode->n_ss;
    packet.header_noise = lm::header_noise_word(air.noise_power);
    packet.slots.clear();
    packet.slots.resize(size_t(symbols) + 1);
    lm::run_fixed(format, *mode, air, [&](const lm::record_view<lm::received_fixed, lm::slot_fixed> &view) {
        if (!view.data) {
            packet.ltf[size_t(view.index)] = *view.y;
            if (view.slot) packet.slots[0] = std::make_unique<lm::slot_fixed>(*view.slot);
            return;
        }
        packet.slots[size_t(view.index)] = std::make_unique<lm::slot_fixed>(*view.slot);
    });
    char text[120];
    std::snprintf(text, sizeof text, "mode %d (%d streams), %d symbols, %.0f dB", mode_index, mode->n_ss, symbols, snr);
    packet.name = text;
}

// full-scale received words and the largest constellation points, so that the prediction,
// the error, the estimate and the error mean all reach their saturation limits
void saturating_packet(packet_case &packet, int n_ss, int symbols, int64_t header_noise, uint64_t seed)
{
    std::mt19937_64 rng(seed);
    auto extreme = [&]() -> int64_t {
        switch (rng() % 4) {
        case 0: return -32768;
        case 1: return 32767;
        default: return int64_t(rng() % 65536) - 32768;
        }
    };
    auto level = [&]() -> int64_t {
        static const int64_t levels[] = {4712, 4084, 3456, 314};
        const int64_t value = levels[rng() % 4];
        return (rng() & 1) ? value : -value;
    };

    packet.n_ss = n_ss;
    packet.header_noise = header_noise;
    packet.saturating = true;
    packet.slots.clear();
    packet.slots.resize(size_t(symbols) + 1);

    auto core = std::make_unique<lm::core_fixed>(format);
    core->start(n_ss, packet.header_noise);
    auto slot = std::make_unique<lm::slot_fixed>();
    for (int m = 0; m < lm::ht_ltf_count; ++m) {
        for (auto &position : packet.ltf[size_t(m)].y)
            for (cplx &value : position) value = {extreme(), extreme()};
        if (core->ltf(m, packet.ltf[size_t(m)], *slot)) packet.slots[0] = std::make_unique<lm::slot_fixed>(*slot);
    }

    lm::remod_fixed x{};
    for (int k = 1; k <= symbols; ++k) {
        lm::received_fixed y;
        for (auto &position : y.y)
            for (cplx &value : position) value = {extreme(), extreme()};
        core->data(k, y, x, *slot);
        packet.slots[size_t(k)] = std::make_unique<lm::slot_fixed>(*slot);

        x = lm::remod_fixed();
        for (int n = 0; n < lm::processed_tones; ++n)
            for (int s = 0; s < n_ss; ++s)
                x.x[n][s] = n < lm::pilot_tones ? cplx{(rng() & 1) ? 4096 : -4096, 0} : cplx{level(), level()};
    }
    packet.name = "saturating, " + std::to_string(n_ss) + " streams, " + std::to_string(symbols) +
                  " symbols, header noise " + std::to_string(header_noise);
}

struct tone_event {
    int64_t cycle = 0;
    int lane = 0;
    int index = 0;
    int mode = 0;
    int record = 0;
    int n_ss = 1;
    bool last = false;
    cplx y[lm::rx_chains];
    cplx x[lm::max_streams];
    int step = 0;
    int packet = 0;
    int slot = 0;
};

// what a lane must give for one tone
struct lane_expect {
    int packet = 0;
    int slot = 0;
    int index = 0;
    int mode = 0;
    int record = 0;
    bool last = false;
    bool check_h = false;
    bool check_error = false;
    std::string h_tag;
    int h_symbol = 0;
    cplx h[lm::rx_chains][lm::max_streams];
    cplx error[lm::rx_chains];
};

// what the power unit must give at the finish of a slot; a start checks only sigma
struct power_expect {
    int packet = 0;
    int slot = 0;
    bool start = false;
    bool seed = false;
    int step = 0;
    int64_t sigma = 0;
    int64_t error_mean = 0;
    int64_t signal_mean = 0;
    int64_t error_power = 0;
    int64_t signal_power = 0;
    int64_t needed_by = -1;
};

struct start_event {
    int64_t cycle = 0;
    int64_t noise = 0;
    int n_ss = 1;
};

uint32_t pack16(int64_t high, int64_t low) { return uint32_t((uint64_t(high) & 0xFFFF) << 16 | (uint64_t(low) & 0xFFFF)); }

using unit::get_bits;
using unit::put_bits;

class bench : unit::clocked_bench<Vtb_lms_top> {
public:
    explicit bench(const options &settings) : settings_(settings), rng_(settings.seed ^ 0x5eed)
    {
        idle_inputs();
        reset();
        cursor_ = cycle_ + 4;
    }

    // the slots of one packet as the slot controller issues them, with the model's values
    void schedule(const packet_case &packet)
    {
        const int number = int(packets_.size());
        packets_.push_back(&packet);
        const int symbols = int(packet.slots.size()) - 1;

        starts_.push_back({cursor_, packet.header_noise, packet.n_ss});
        power_expect start;
        start.packet = number;
        start.start = true;
        start.sigma = packet.slots[0]->sigma;
        power_.push_back(start);
        cursor_ += 20;

        // ht-ltf records, the fourth one's estimate being the initial one
        for (int m = 0; m < lm::ht_ltf_count; ++m) {
            issue_slot(packet, number, 0, mode_accumulate, m, false);
            if (m == lm::ht_ltf_count - 1) {
                const lm::slot_fixed &slot = *packet.slots[0];
                power_expect seed;
                seed.packet = number;
                seed.seed = true;
                seed.step = symbols >= 2 ? packet.slots[2]->step
                                         : lm::lms_step_fixed(format.lms, slot.error_power, slot.signal_power,
                                                              packet.n_ss);
                seed.sigma = symbols >= 2 ? packet.slots[2]->sigma : slot.sigma;
                seed.error_mean = 0;
                seed.signal_mean = slot.signal_mean;
                seed.error_power = slot.error_power;
                seed.signal_power = slot.signal_power;
                power_.push_back(seed);
            }
        }

        // the fourth ht-ltf slot and the data-first slot send the initial estimate on
        issue_slot(packet, number, 0, mode_pass, 0, false);
        if (symbols >= 1) issue_slot(packet, number, 1, mode_pass, 0, false);

        for (int k = 2; k <= symbols; ++k) {
            const lm::slot_fixed &slot = *packet.slots[size_t(k)];
            const int64_t first = issue_slot(packet, number, k, mode_update, 0, k >= 3);
            if (k >= 3) power_[power_.size() - 1].needed_by = first + 12;
            ++steps_seen_[slot.step];

            power_expect finish;
            finish.packet = number;
            finish.slot = k;
            finish.step = lm::lms_step_fixed(format.lms, slot.error_power, slot.signal_power, packet.n_ss);
            finish.sigma = lm::qr_sigma(format.qr, slot.error_power);
            if (k < symbols && (finish.step != packet.slots[size_t(k + 1)]->step ||
                                finish.sigma != packet.slots[size_t(k + 1)]->sigma)) {
                std::printf("FAIL the bench's step or sigma rule disagrees with the model's next slot\n");
                ++other_;
            }
            finish.error_mean = slot.error_mean;
            finish.signal_mean = slot.signal_mean;
            finish.error_power = slot.error_power;
            finish.signal_power = slot.signal_power;
            power_.push_back(finish);
        }
        cursor_ += 120;
    }

    void plant()
    {
        if (settings_.plant.empty()) return;
        if (settings_.plant == "expected") {
            for (lane_expect &expect : lane_expected_[1])
                if (expect.check_error && expect.slot == 3 && expect.index == 9) {
                    expect.error[2].im ^= 1;
                    std::printf("planted: bit 0 of the expected lms_e Q word of chain 2, slot 3, index 9 flipped\n");
                    return;
                }
            usage("no tone to plant the fault in");
        }
        if (settings_.plant == "step") {
            for (tone_event &tone : tones_)
                if (tone.packet == 0 && tone.slot == 3) tone.step = std::min(tone.step + 1, 7);
            std::printf("planted: the lanes take step m + 1 in slot 3 of packet 0\n");
            return;
        }
        usage("unknown fault " + settings_.plant);
    }

    void run()
    {
        for (const tone_event &tone : tones_) step_at_[tone.lane][tone.cycle + 12] = tone.step;
        size_t next_tone = 0, next_start = 0;
        const int64_t end = cursor_ + 200;
        while (cycle_ < end) {
            idle_inputs();
            while (next_start < starts_.size() && starts_[next_start].cycle == cycle_) {
                top_->start_valid = 1;
                top_->start_noise = uint16_t(starts_[next_start].noise);
                top_->start_n_ss = uint8_t(starts_[next_start].n_ss);
                ++next_start;
            }
            while (next_tone < tones_.size() && tones_[next_tone].cycle == cycle_) drive_tone(tones_[next_tone++]);
            for (int lane = 0; lane < 2; ++lane) {
                auto found = step_at_[lane].find(cycle_);
                if (found != step_at_[lane].end()) held_step_[lane] = found->second;
            }
            top_->lane0_in_step = uint8_t(held_step_[0]);
            top_->lane1_in_step = uint8_t(held_step_[1]);
            tick();
            check();
        }
    }

    int report()
    {
        std::printf("packets %zu, tones %zu, words compared %ld (estimates %ld, errors %ld, power %ld), cycles %ld\n",
                    packets_.size(), tones_.size(), long(words_), long(h_words_), long(error_words_),
                    long(power_words_), long(cycle_));
        std::printf("steps in the update slots:");
        for (int m = 1; m <= 5; ++m) std::printf(" m=%d %d", m, steps_seen_[m]);
        std::printf("\n");
        bool steps_covered = true;
        for (int m = 1; m <= 5; ++m) steps_covered = steps_covered && steps_seen_[m] > 0;
        bool ok = verdict(steps_covered, "every step exponent 1 to 5 driven");
        std::printf("saturated in the model: %d error words, %d stored estimate words, %d error means\n",
                    saturated_errors_, saturated_estimates_, saturated_means_);
        ok &= verdict(saturated_errors_ && saturated_estimates_ && saturated_means_,
                      "saturating inputs reach the error, estimate and mean limits");
        ok &= verdict(!lane_mismatches_ && !missing(), "lane outputs against the model: %ld mismatches, %zu missing",
                      long(lane_mismatches_), missing());
        ok &= verdict(!power_mismatches_ && power_.empty(),
                      "power unit against the model: %ld mismatches, %zu results missing", long(power_mismatches_),
                      power_.size());
        ok &= verdict(!late_steps_, "step ready in time with a stall of %d cycles: smallest margin %ld cycles",
                      settings_.stall, long(smallest_margin_));
        return conclude("tb_lms", ok);
    }

    void count_saturation(const packet_case &packet)
    {
        const int64_t h_max = (int64_t(1) << 23) - 1, h_min = -(int64_t(1) << 23);
        for (size_t k = 2; k < packet.slots.size(); ++k) {
            const lm::slot_fixed &slot = *packet.slots[k];
            for (int n = 0; n < lm::processed_tones; ++n)
                for (int r = 0; r < lm::rx_chains; ++r) {
                    for (int64_t v : {slot.error[n][r].re, slot.error[n][r].im})
                        saturated_errors_ += v == 32767 || v == -32768;
                    for (int s = 0; s < lm::max_streams; ++s)
                        for (int64_t v : {slot.stored.h[n][r][s].re, slot.stored.h[n][r][s].im})
                            saturated_estimates_ += v == h_max || v == h_min;
                }
            saturated_means_ += slot.error_mean == 0xFFFFFFFFll;
        }
    }

private:
    size_t missing() const { return lane_expected_[0].size() + lane_expected_[1].size(); }

    // 56 tones in processing order, one every six cycles over the two lanes, after a stall
    int64_t issue_slot(const packet_case &packet, int number, int k, int mode, int record, bool stall)
    {
        cursor_ += (stall ? settings_.stall : 0) + (settings_.gaps ? int64_t(rng_() % 24) : 0);
        const int64_t first = cursor_;
        int64_t lane_free[2] = {cursor_, cursor_};
        const lm::slot_fixed &slot = *packet.slots[size_t(k)];
        for (int n = 0; n < lm::processed_tones; ++n) {
            const int lane = n & 1;
            int64_t at = std::max(cursor_, lane_free[lane]);
            if (settings_.gaps) at += int64_t(rng_() % 4);
            tone_event tone;
            tone.cycle = at;
            tone.lane = lane;
            tone.index = n;
            tone.mode = mode;
            tone.record = record;
            tone.n_ss = packet.n_ss;
            tone.last = n == lm::processed_tones - 1;
            tone.packet = number;
            tone.slot = k;
            const int position = lm::tone_position(lm::processing_subcarrier(n));

            lane_expect expect;
            expect.packet = number;
            expect.slot = k;
            expect.index = n;
            expect.mode = mode;
            expect.record = record;
            expect.last = tone.last;
            if (mode == mode_accumulate) {
                for (int r = 0; r < lm::rx_chains; ++r) tone.y[r] = packet.ltf[size_t(record)].y[position][r];
                if (record == lm::ht_ltf_count - 1) {
                    expect.check_h = true;
                    expect.h_tag = "ltf_h";
                    std::copy(&slot.h.h[n][0][0], &slot.h.h[n][0][0] + 16, &expect.h[0][0]);
                }
            } else if (mode == mode_pass) {
                expect.check_h = true;
                expect.h_tag = "weight_h";
                expect.h_symbol = slot.tag;
                std::copy(&slot.h.h[n][0][0], &slot.h.h[n][0][0] + 16, &expect.h[0][0]);
            } else {
                for (int r = 0; r < lm::rx_chains; ++r) tone.y[r] = slot.corrected[n][r];
                for (int s = 0; s < lm::max_streams; ++s) tone.x[s] = slot.x.x[n][s];
                tone.step = slot.step;
                expect.check_h = true;
                expect.check_error = true;
                expect.h_tag = "weight_h";
                expect.h_symbol = slot.tag;
                std::copy(&slot.h.h[n][0][0], &slot.h.h[n][0][0] + 16, &expect.h[0][0]);
                for (int r = 0; r < lm::rx_chains; ++r) expect.error[r] = slot.error[n][r];
            }
            tones_.push_back(tone);
            lane_expected_[lane].push_back(expect);
            lane_free[lane] = at + 12;
            cursor_ = at + 6;
        }
        cursor_ = tones_.back().cycle + 6;
        return first;
    }

    void idle_inputs()
    {
        top_->lane0_in_valid = 0;
        top_->lane1_in_valid = 0;
        top_->start_valid = 0;
    }

    template <typename Y, typename X>
    void fill(const tone_event &tone, Y &y, X &x)
    {
        for (int r = 0; r < lm::rx_chains; ++r) y[size_t(r)] = pack16(tone.y[r].re, tone.y[r].im);
        for (int s = 0; s < lm::max_streams; ++s) {
            put_bits(x, 28 * s + 14, 14, tone.x[s].re);
            put_bits(x, 28 * s, 14, tone.x[s].im);
        }
    }

    void drive_tone(const tone_event &tone)
    {
        if (tone.lane == 0) {
            top_->lane0_in_valid = 1;
            top_->lane0_in_index = uint8_t(tone.index);
            top_->lane0_in_mode = uint8_t(tone.mode);
            top_->lane0_in_record = uint8_t(tone.record);
            top_->lane0_in_n_ss = uint8_t(tone.n_ss);
            top_->lane0_in_last = tone.last;
            fill(tone, top_->lane0_in_y, top_->lane0_in_x);
        } else {
            top_->lane1_in_valid = 1;
            top_->lane1_in_index = uint8_t(tone.index);
            top_->lane1_in_mode = uint8_t(tone.mode);
            top_->lane1_in_record = uint8_t(tone.record);
            top_->lane1_in_n_ss = uint8_t(tone.n_ss);
            top_->lane1_in_last = tone.last;
            fill(tone, top_->lane1_in_y, top_->lane1_in_x);
        }
    }

    std::string where(const lane_expect &expect) const
    {
        return "packet " + std::to_string(expect.packet) + " (" + packets_[size_t(expect.packet)]->name + ") slot " +
               std::to_string(expect.slot);
    }

    template <typename H, typename E>
    void check_lane(int lane, int index, int mode, int record, bool last, const H &h, const E &error)
    {
        if (lane_expected_[lane].empty()) {
            ++lane_mismatches_;
            note("lane " + std::to_string(lane) + " gave an extra tone");
            return;
        }
        const lane_expect expect = lane_expected_[lane].front();
        lane_expected_[lane].pop_front();
        const std::string at = where(expect) + " index " + std::to_string(expect.index);
        compare(lane_mismatches_, expect.index, index, at + " lane " + std::to_string(lane) + " out_index");
        compare(lane_mismatches_, expect.mode, mode, at + " out_mode");
        compare(lane_mismatches_, expect.record, record, at + " out_record");
        compare(lane_mismatches_, expect.last, last, at + " out_last");
        if (expect.check_h)
            for (int r = 0; r < lm::rx_chains; ++r)
                for (int s = 0; s < lm::max_streams; ++s) {
                    const int element = 4 * r + s;
                    const std::string name = at + " " + expect.h_tag + " " + std::to_string(expect.h_symbol) +
                                             " chain " + std::to_string(r) + " stream " + std::to_string(s);
                    compare(lane_mismatches_, expect.h[r][s].re, get_bits(h, 36 * element + 18, 18), name + " re");
                    compare(lane_mismatches_, expect.h[r][s].im, get_bits(h, 36 * element, 18), name + " im");
                    h_words_ += 2;
                }
        if (expect.check_error)
            for (int r = 0; r < lm::rx_chains; ++r) {
                const std::string name = at + " lms_e " + std::to_string(expect.slot - 1) + " chain " +
                                         std::to_string(r);
                compare(lane_mismatches_, expect.error[r].re, get_bits(error, 32 * r + 16, 16), name + " re");
                compare(lane_mismatches_, expect.error[r].im, get_bits(error, 32 * r, 16), name + " im");
                error_words_ += 2;
            }
    }

    void check()
    {
        if (top_->lane0_out_valid)
            check_lane(0, top_->lane0_out_index, top_->lane0_out_mode, top_->lane0_out_record, top_->lane0_out_last,
                       top_->lane0_out_h, top_->lane0_out_error);
        if (top_->lane1_out_valid)
            check_lane(1, top_->lane1_out_index, top_->lane1_out_mode, top_->lane1_out_record, top_->lane1_out_last,
                       top_->lane1_out_h, top_->lane1_out_error);

        // step and the powers come together, sigma some cycles later
        if (top_->step_valid) {
            if (step_index_ >= power_.size()) {
                ++power_mismatches_;
                note("step_valid without a finished slot");
            } else {
                power_expect &expect = power_[step_index_++];
                const std::string at = "packet " + std::to_string(expect.packet) +
                                       (expect.start ? " start" : expect.seed ? " seed" : " slot " + std::to_string(expect.slot));
                if (!expect.start) {
                    compare(power_mismatches_, expect.step, top_->step, at + " lms_step");
                    compare(power_mismatches_, expect.error_mean, top_->error_mean, at + " track_power Ebar");
                    compare(power_mismatches_, expect.signal_mean, top_->signal_mean, at + " track_power Sbar");
                    compare(power_mismatches_, expect.error_power, top_->error_power, at + " track_power P_e");
                    compare(power_mismatches_, expect.signal_power, top_->signal_power, at + " track_power P_s");
                    power_words_ += 5;
                }
                if (expect.needed_by >= 0) {
                    const int64_t margin = expect.needed_by - cycle_;
                    smallest_margin_ = std::min(smallest_margin_, margin);
                    if (margin < 0) {
                        ++late_steps_;
                        note(at + " finish: the next slot's step is " + std::to_string(-margin) + " cycles late");
                    }
                }
            }
        }
        if (top_->sigma_valid) {
            if (sigma_index_ >= power_.size()) {
                ++power_mismatches_;
                note("sigma_valid without a finished slot");
            } else {
                const power_expect &expect = power_[sigma_index_++];
                const std::string at = "packet " + std::to_string(expect.packet) +
                                       (expect.start ? " start" : expect.seed ? " seed" : " slot " + std::to_string(expect.slot));
                compare(power_mismatches_, expect.sigma, top_->sigma, at + " weight_sigma");
                ++power_words_;
            }
        }
        while (step_index_ > 0 && sigma_index_ > 0) {
            power_.pop_front();
            --step_index_;
            --sigma_index_;
        }
    }

    options settings_;
    std::mt19937_64 rng_;
    std::vector<const packet_case *> packets_;
    std::vector<tone_event> tones_;
    std::vector<start_event> starts_;
    std::deque<lane_expect> lane_expected_[2];
    std::deque<power_expect> power_;
    size_t step_index_ = 0;
    size_t sigma_index_ = 0;
    std::map<int64_t, int> step_at_[2];
    int held_step_[2] = {0, 0};
    int64_t cursor_ = 0;
    int steps_seen_[8] = {};
    int saturated_errors_ = 0;
    int saturated_estimates_ = 0;
    int saturated_means_ = 0;
    int64_t h_words_ = 0;
    int64_t error_words_ = 0;
    int64_t power_words_ = 0;
    int64_t lane_mismatches_ = 0;
    int64_t power_mismatches_ = 0;
    int late_steps_ = 0;
    int64_t smallest_margin_ = 1 << 30;
};

}

int main(int argc, char **argv)
{
    options settings;
    unit::command_line arguments(argc, argv, usage);
    while (arguments.next()) {
        const std::string &option = arguments.option();
        if (arguments.common(settings)) continue;
        if (option == "--symbols") settings.symbols = std::stoi(arguments.value());
        else if (option == "--stall") settings.stall = std::stoi(arguments.value());
        else if (option == "--long") {
            settings.extended = true;
            settings.symbols = 16;
        } else usage("unknown option " + option);
    }
    if (settings.symbols < 4 || settings.symbols > 200 || settings.stall < 0) usage("symbols or stall out of range");

    // every stream count, steps from 1 to 5, and full-scale inputs
    struct request {
        int mode;
        double snr;
    };
    std::vector<request> requests = {{lm::mode_index(1, 8), 45}, {lm::mode_index(2, 4), 30},
                                     {lm::mode_index(3, 0), 12}, {lm::mode_index(4, 5), 36}};
    if (settings.extended)
        for (int n_ss = 1; n_ss <= 4; ++n_ss)
            for (double snr : {15.0, 25.0, 40.0}) requests.push_back({lm::mode_index(n_ss, n_ss == 3 ? 9 : 3), snr});

    std::vector<std::unique_ptr<packet_case>> packets;
    for (size_t i = 0; i < requests.size(); ++i) {
        packets.push_back(std::make_unique<packet_case>());
        generated_packet(*packets.back(), requests[i].mode, settings.symbols, requests[i].snr, settings.seed, int(i));
    }
    // the header's noise word at both ends of its range
    for (int n_ss : {4, 1, 2}) {
        packets.push_back(std::make_unique<packet_case>());
        saturating_packet(*packets.back(), n_ss, settings.symbols, n_ss == 2 ? 0xFFFF : 0,
                          settings.seed * 7 + uint64_t(n_ss));
    }

    bench test(settings);
    for (const auto &packet : packets) {
        std::printf("packet %s, steps", packet->name.c_str());
        for (size_t k = 2; k < packet->slots.size(); ++k) std::printf(" %d", packet->slots[k]->step);
        std::printf("\n");
        test.schedule(*packet);
        if (packet->saturating) test.count_saturation(*packet);
    }
    test.plant();
    test.run();
    return test.report();
}
