#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vlm_pilot.h"
#include "lm/channel.hpp"
#include "lm/core.hpp"
#include "lm/loss.hpp"
#include "lm/receiver.hpp"
#include "unit_bench.hpp"

using lm::cplx;

namespace {

constexpr int kind_header = 0;
constexpr int kind_ltf = 1;
constexpr int kind_data_first = 5;
constexpr int kind_data = 6;

// cycles from a tone's issue to its estimate leaving the tracker lane, and an allowance
// for the pilot unit to copy the last of them
constexpr int tracker_latency = 23;
constexpr int copy_time = 16;

struct options : unit::run_options {
    int symbols = 8;
    int period = 352;
    int spacing = 6;
    bool extended = false;
};

[[noreturn]] void usage(const std::string &message)
{
    unit::usage("tb_pilot",
                "[--seed S] [--symbols N] [--period C] [--spacing C] [--gaps] [--long] [--plant expected|snoop]",
                message);
}

// one packet as the model processed it: slot 0 is the fourth HT-LTF record, slot k data record k
struct packet_case {
    std::string name;
    int n_ss = 1;
    bool saturating = false;
    std::vector<lm::received_fixed> y;
    std::vector<std::unique_ptr<lm::slot_fixed>> slots;
};

const lm::core_format format{};

void generated_packet(packet_case &packet, int mode_index, int symbols, const lm::channel_options &channel,
                      uint64_t seed, int number)
{
    const lm::mode_params *mode = lm::find_mode(mode_index);
    if (!mode || !mode->enabled) usage("mode not enabled");
    lm::packet_air air;
    lm::make_packet(*mode, symbols, channel, lm::loss_seeds(seed, mode_index, number), air);

    packet.n_ss = mode->n_ss;
    packet.y.assign(size_t(symbols) + 1, lm::received_fixed());
    packet.slots.clear();
    packet.slots.resize(size_t(symbols) + 1);
    lm::run_fixed(format, *mode, air, [&](const lm::record_view<lm::received_fixed, lm::slot_fixed> &view) {
        if (!view.data) {
            if (view.slot) packet.slots[0] = std::make_unique<lm::slot_fixed>(*view.slot);
            return;
        }
        packet.y[size_t(view.index)] = *view.y;
        packet.slots[size_t(view.index)] = std::make_unique<lm::slot_fixed>(*view.slot);
    });
    char text[160];
    std::snprintf(text, sizeof text, "mode %d (%d streams), %d symbols, %.0f dB, cfo %.0f Hz, sfo %.0f ppm%s",
                  mode_index, mode->n_ss, symbols, channel.snr_db, channel.cfo_hz, channel.sfo_ppm,
                  channel.fixed_offsets ? " fixed" : " at most");
    packet.name = text;
}

// full-scale received words, so that the corrected values saturate
void saturating_packet(packet_case &packet, int n_ss, int symbols, uint64_t seed)
{
    std::mt19937_64 rng(seed);
    auto extreme = [&]() -> int64_t {
        switch (rng() % 4) {
        case 0: return -32768;
        case 1: return 32767;
        default: return int64_t(rng() % 65536) - 32768;
        }
    };
    packet.n_ss = n_ss;
    packet.saturating = true;
    packet.y.assign(size_t(symbols) + 1, lm::received_fixed());
    packet.slots.clear();
    packet.slots.resize(size_t(symbols) + 1);

    auto core = std::make_unique<lm::core_fixed>(format);
    core->start(n_ss, 0);
    auto slot = std::make_unique<lm::slot_fixed>();
    for (int m = 0; m < lm::ht_ltf_count; ++m) {
        lm::received_fixed ltf;
        for (auto &position : ltf.y)
            for (cplx &value : position) value = {extreme(), extreme()};
        if (core->ltf(m, ltf, *slot)) packet.slots[0] = std::make_unique<lm::slot_fixed>(*slot);
    }
    lm::remod_fixed x{};
    for (int k = 1; k <= symbols; ++k) {
        for (auto &position : packet.y[size_t(k)].y)
            for (cplx &value : position) value = {extreme(), extreme()};
        core->data(k, packet.y[size_t(k)], x, *slot);
        packet.slots[size_t(k)] = std::make_unique<lm::slot_fixed>(*slot);
        x = lm::remod_fixed();
        for (int n = 0; n < lm::processed_tones; ++n)
            for (int s = 0; s < n_ss; ++s)
                x.x[n][s] = n < lm::pilot_tones ? cplx{(rng() & 1) ? 4096 : -4096, 0} : cplx{4712, -4712};
    }
    packet.name = "saturating, " + std::to_string(n_ss) + " streams, " + std::to_string(symbols) + " symbols";
}

// one record slot as the slot controller opens it
struct slot_job {
    int kind = 0;
    int packet = 0;
    int k = 0;
    int record = 0;
    int half = 0;
    int64_t earliest = 0;
    int64_t start = -1;
    int64_t loop_done = -1;
    int64_t next_tone = -1;
    int64_t pilots_out = -1;
    int tones = 0;
};

struct snoop_event {
    int64_t cycle = 0;
    int lane = 0;
    int index = 0;
    cplx h[lm::rx_chains][lm::max_streams];
};

// the store answers a pilot read in the cycle after its enable
struct store_read {
    int64_t due = 0;
    int buffer = 0;
    int position = 0;
};

struct corrected_expect {
    int packet = 0;
    int k = 0;
    int index = 0;
    int half = 0;
    cplx y[lm::rx_chains];
};

using unit::get_bits;
using unit::put_bits;

template <size_t words>
void put_chains(VlWide<words> &wide, const cplx y[lm::rx_chains])
{
    for (int r = 0; r < lm::rx_chains; ++r) {
        put_bits(wide, 32 * r + 16, 16, y[r].re);
        put_bits(wide, 32 * r, 16, y[r].im);
    }
}

class bench : unit::clocked_bench<Vlm_pilot> {
public:
    explicit bench(const options &settings) : settings_(settings), rng_(settings.seed ^ 0x9170)
    {
        idle_inputs();
        reset();
    }

    // header, four HT-LTF records, the data-first record and the data records of one packet
    void schedule(const packet_case &packet)
    {
        const int number = int(packets_.size());
        packets_.push_back(&packet);
        const int symbols = int(packet.slots.size()) - 1;
        slot_job job;
        job.packet = number;
        job.kind = kind_header;
        jobs_.push_back(job);
        for (int m = 0; m < lm::ht_ltf_count; ++m) {
            job.kind = kind_ltf + m;
            job.record = m;
            jobs_.push_back(job);
        }
        job.kind = kind_data_first;
        job.k = 1;
        jobs_.push_back(job);
        for (int k = 2; k <= symbols; ++k) {
            job.kind = kind_data;
            job.k = k;
            job.half = data_slots_++ & 1;
            jobs_.push_back(job);

            const lm::slot_fixed &slot = *packet.slots[size_t(k)];
            for (int n = 0; n < lm::processed_tones; ++n) {
                corrected_expect expect;
                expect.packet = number;
                expect.k = k;
                expect.index = n;
                expect.half = job.half;
                for (int r = 0; r < lm::rx_chains; ++r) expect.y[r] = slot.corrected[n][r];
                corrected_.push_back(expect);
            }
            loops_.push_back({number, k});
        }
    }

    void count_coverage(const packet_case &packet)
    {
        for (size_t k = 2; k < packet.slots.size(); ++k) {
            const lm::slot_fixed &slot = *packet.slots[k];
            const lm::slot_fixed &previous = *packet.slots[k - 1];
            for (int r = 0; r < lm::rx_chains; ++r) {
                if (k >= 3 && std::llabs(slot.loop.phase[r] - previous.loop.phase[r]) > (int64_t(1) << 23)) ++wraps_;
                if (slot.loop.slope[r] != 0) ++slopes_;
                for (int n = 0; n < lm::processed_tones; ++n)
                    for (int64_t v : {slot.corrected[n][r].re, slot.corrected[n][r].im})
                        saturated_ += v == 32767 || v == -32768;
            }
        }
    }

    void plant()
    {
        if (settings_.plant.empty()) return;
        if (settings_.plant == "expected") {
            for (corrected_expect &expect : corrected_)
                if (expect.k == 4 && expect.index == 30) {
                    expect.y[1].re ^= 1 << 3;
                    std::printf("planted: bit 3 of the expected corr_y I word of chain 1, symbol 3, index 30 flipped\n");
                    return;
                }
            usage("no tone to plant the fault in");
        }
        if (settings_.plant == "snoop") {
            planted_snoop_ = true;
            std::printf("planted: the estimate of pilot 2 snooped in slot 3 of packet 0 is off by 256 LSBs on chain 0\n");
            return;
        }
        usage("unknown fault " + settings_.plant);
    }

    void run()
    {
        int64_t limit = int64_t(jobs_.size()) * int64_t(settings_.period + 200) * 2 + 10000;
        while (!finished()) {
            drive();
            tick();
            check();
            if (cycle_ > limit) {
                fail("timeout after " + std::to_string(limit) + " cycles");
                break;
            }
        }
        idle_inputs();
        for (int n = 0; n < 20; ++n) {
            tick();
            check();
        }
    }

    int report()
    {
        std::printf("packets %zu, data slots %d, corrected tones %d, words compared %ld (loop state %ld, corrected y "
                    "%ld), cycles %ld\n",
                    packets_.size(), data_slots_, corrected_count_, long(words_), long(loop_words_),
                    long(corrected_words_), long(cycle_));
        std::printf("loop update done at cycle %ld of the slot at the latest, first tone at cycle 48\n",
                    long(latest_loop_));
        std::printf("in the model: %d phase wraps, %d nonzero slopes, %d saturated corrected words\n", wraps_, slopes_,
                    saturated_);
        bool ok = verdict(wraps_ > 0 && slopes_ > 0 && saturated_ > 0,
                          "phase wraps, slope ramps and saturated corrections are driven");
        ok &= verdict(overlapped_tones_, "slot overlap: %d tones corrected during the next slot's loop update",
                      overlapped_tones_);
        ok &= verdict(!loop_mismatches_ && loops_.empty(), "loop state against the model: %ld mismatches, "
                      "%zu updates missing", long(loop_mismatches_), loops_.size());
        ok &= verdict(!corrected_mismatches_ && corrected_.empty(), "corrected y against the model: %ld mismatches, "
                      "%zu tones missing", long(corrected_mismatches_), corrected_.size());
        ok &= verdict(!late_, "loop update done by cycle 48 of every data slot: %d late", late_);
        return conclude("tb_pilot", ok);
    }

private:
    bool finished() const { return next_job_ >= jobs_.size() && active_.empty() && snoops_.empty(); }

    void idle_inputs()
    {
        top_->slot_start = 0;
        top_->slot_kind = 0;
        top_->slot_n_ss = 1;
        top_->slot_pilot_negative = 0;
        top_->slot_store_buffer = 0;
        top_->slot_half = 0;
        top_->snoop_valid = 0;
        top_->snoop_index = 0;
        top_->tone_valid = 0;
        top_->tone_half = 0;
        top_->tone_index = 0;
    }

    const lm::slot_fixed &slot_of(const slot_job &job) const { return *packets_[size_t(job.packet)]->slots[size_t(job.k)]; }

    // the estimate a tracker lane gives for a tone of this slot: partial ht-ltf sums are
    // replaced by noise, because the pilot unit must overwrite them before it uses the copy
    void tracker_output(const slot_job &job, int n, int64_t issue)
    {
        snoop_event event;
        event.cycle = issue + tracker_latency;
        event.lane = n & 1;
        event.index = n;
        const bool real = n < lm::pilot_tones && (job.kind == kind_ltf + 3 || job.kind >= kind_data_first);
        if (real) {
            const lm::slot_fixed &slot = job.kind == kind_ltf + 3 ? *packets_[size_t(job.packet)]->slots[0] : slot_of(job);
            for (int r = 0; r < lm::rx_chains; ++r)
                for (int s = 0; s < lm::max_streams; ++s) event.h[r][s] = slot.h.h[n][r][s];
            if (planted_snoop_ && job.packet == 0 && job.kind == kind_data && job.k == 3 && n == 2)
                event.h[0][0].re += 256;
        } else {
            for (auto &row : event.h)
                for (cplx &value : row) value = {int64_t(rng_() % 262144) - 131072, int64_t(rng_() % 262144) - 131072};
        }
        snoops_.push_back(event);
    }

    void drive()
    {
        idle_inputs();

        // store model: y_k is in buffer k mod 3 from cycle 16 of slot k
        for (const slot_job *job : active_)
            if ((job->kind == kind_data_first || job->kind == kind_data) && cycle_ == job->start + 16)
                store_[size_t(job->k % 3)] = packets_[size_t(job->packet)]->y[size_t(job->k)];
        while (!reads_.empty() && reads_.front().due <= cycle_) {
            const store_read read = reads_.front();
            reads_.pop_front();
            put_chains(top_->pilot_read_data, store_[size_t(read.buffer)].y[read.position]);
        }

        // slot start, one record period after the last, a data slot only once the loops are free
        if (next_job_ < jobs_.size()) {
            slot_job &job = jobs_[next_job_];
            // a data slot needs the loops free and the last slot's pilot estimates copied
            const slot_job *previous = next_job_ > 0 ? &jobs_[next_job_ - 1] : nullptr;
            const bool copied = previous && previous->pilots_out >= 0 && cycle_ >= previous->pilots_out + copy_time;
            const bool free = job.kind != kind_data || (top_->loop_ready && copied);
            if (cycle_ >= earliest_start_ && free) {
                const packet_case &packet = *packets_[size_t(job.packet)];
                top_->slot_start = 1;
                top_->slot_kind = uint8_t(job.kind);
                top_->slot_n_ss = uint8_t(packet.n_ss);
                top_->slot_half = uint8_t(job.half);
                if (job.kind == kind_data) {
                    const lm::slot_fixed &slot = slot_of(job);
                    uint32_t negative = 0;
                    for (int p = 0; p < lm::pilot_tones; ++p)
                        for (int s = 0; s < lm::max_streams; ++s)
                            if (slot.x.x[p][s].re < 0) negative |= 1u << (4 * p + s);
                    top_->slot_pilot_negative = uint16_t(negative);
                    top_->slot_store_buffer = uint8_t((job.k - 1) % 3);
                }
                job.start = cycle_;
                earliest_start_ = cycle_ + (job.kind == kind_header ? 100 : settings_.period) +
                                  (settings_.gaps ? int64_t(rng_() % 64) : 0);
                active_.push_back(&job);
                ++next_job_;
            }
        }

        // tones in processing order from cycle 48, data slots only after the loop update
        for (auto it = active_.begin(); it != active_.end();) {
            slot_job &job = **it;
            if (job.kind == kind_header) {
                it = active_.erase(it);
                continue;
            }
            if (&job != active_.front()) break;
            if (job.next_tone < 0) {
                const bool loops = job.kind != kind_data || job.loop_done >= 0;
                if (cycle_ >= job.start + 48 && cycle_ >= last_tone_ + settings_.spacing && loops)
                    job.next_tone = cycle_;
            }
            if (job.next_tone >= 0 && cycle_ >= job.next_tone) {
                const int n = job.tones;
                if (job.kind == kind_data) {
                    const packet_case &packet = *packets_[size_t(job.packet)];
                    for (const slot_job *other : active_)
                        if (other->kind == kind_data && other != &job && other->loop_done < 0) ++overlapped_tones_;
                    const int position = lm::tone_position(lm::processing_subcarrier(n));
                    top_->tone_valid = 1;
                    top_->tone_half = uint8_t(job.half);
                    top_->tone_index = uint8_t(n);
                    put_chains(top_->tone_y, packet.y[size_t(job.k - 1)].y[position]);
                }
                tracker_output(job, n, cycle_);
                if (n == lm::pilot_tones - 1) job.pilots_out = cycle_ + tracker_latency;
                ++job.tones;
                last_tone_ = cycle_;
                job.next_tone = cycle_ + settings_.spacing + (settings_.gaps ? int64_t(rng_() % 3) : 0);
                if (job.tones == lm::processed_tones) active_.erase(it);
            }
            break;
        }

        // estimates leaving the tracker lanes
        for (auto it = snoops_.begin(); it != snoops_.end();) {
            if (it->cycle != cycle_) {
                ++it;
                continue;
            }
            top_->snoop_valid |= uint8_t(1u << it->lane);
            top_->snoop_index = uint16_t((top_->snoop_index & ~(0x3Fu << (6 * it->lane))) | (uint32_t(it->index) << (6 * it->lane)));
            for (int r = 0; r < lm::rx_chains; ++r)
                for (int s = 0; s < lm::max_streams; ++s) {
                    const int element = 576 * it->lane + 36 * (4 * r + s);
                    put_bits(top_->snoop_h, element + 18, 18, it->h[r][s].re);
                    put_bits(top_->snoop_h, element, 18, it->h[r][s].im);
                }
            it = snoops_.erase(it);
        }
    }

    void check()
    {
        if (top_->pilot_read_enable)
            reads_.push_back({cycle_ + 1, int(top_->pilot_read_buffer),
                              lm::tone_position(lm::pilot_subcarrier(int(top_->pilot_read_pilot)))});

        if (top_->loop_valid) {
            if (loops_.empty()) {
                ++loop_mismatches_;
                note("loop_valid without a data slot");
            } else {
                const auto [packet, k] = loops_.front();
                loops_.pop_front();
                const lm::slot_fixed &slot = *packets_[size_t(packet)]->slots[size_t(k)];
                const std::string at = "packet " + std::to_string(packet) + " (" + packets_[size_t(packet)]->name +
                                       ") slot " + std::to_string(k) + " loop_state " + std::to_string(k - 1) +
                                       " chain ";
                for (int r = 0; r < lm::rx_chains; ++r) {
                    const std::string chain = at + std::to_string(r);
                    compare(loop_mismatches_, slot.loop.phase[r], get_bits(top_->loop_theta, 24 * r, 24), chain + " theta");
                    compare(loop_mismatches_, slot.loop.rate[r], get_bits(top_->loop_omega, 24 * r, 24), chain + " omega");
                    compare(loop_mismatches_, slot.loop.slope[r], get_bits(top_->loop_sigma, 24 * r, 24), chain + " sigma");
                    compare(loop_mismatches_, slot.loop.slope_rate[r], get_bits(top_->loop_nu, 24 * r, 24), chain + " nu");
                    compare(loop_mismatches_, slot.loop_errors.phase[r], get_bits(top_->loop_phase_error, 24 * r, 24),
                            chain + " e_theta");
                    compare(loop_mismatches_, slot.loop_errors.slope[r],
                            get_bits(top_->loop_slope_difference, 24 * r, 24), chain + " D");
                    loop_words_ += 6;
                }
                for (slot_job &job : jobs_)
                    if (job.kind == kind_data && job.packet == packet && job.k == k) {
                        job.loop_done = cycle_;
                        latest_loop_ = std::max(latest_loop_, cycle_ - job.start);
                        if (cycle_ - job.start > 48) {
                            ++late_;
                            note(at.substr(0, at.find(" loop_state")) + ": loop update done at cycle " +
                                 std::to_string(cycle_ - job.start));
                        }
                    }
            }
        }

        if (top_->corrected_valid) {
            ++corrected_count_;
            if (corrected_.empty()) {
                ++corrected_mismatches_;
                note("corrected_valid without a tone");
            } else {
                const corrected_expect expect = corrected_.front();
                corrected_.pop_front();
                const std::string at = "packet " + std::to_string(expect.packet) + " slot " + std::to_string(expect.k) +
                                       " corr_y " + std::to_string(expect.k - 1) + " index " +
                                       std::to_string(expect.index);
                compare(corrected_mismatches_, expect.index, top_->corrected_index, at + " corrected_index");
                compare(corrected_mismatches_, expect.half, top_->corrected_half, at + " corrected_half");
                for (int r = 0; r < lm::rx_chains; ++r) {
                    const std::string chain = at + " chain " + std::to_string(r);
                    compare(corrected_mismatches_, expect.y[r].re, get_bits(top_->corrected_y, 32 * r + 16, 16), chain + " I");
                    compare(corrected_mismatches_, expect.y[r].im, get_bits(top_->corrected_y, 32 * r, 16), chain + " Q");
                    corrected_words_ += 2;
                }
            }
        }
    }

    options settings_;
    std::mt19937_64 rng_;
    std::vector<const packet_case *> packets_;
    std::deque<slot_job> jobs_;
    std::deque<slot_job *> active_;
    std::deque<snoop_event> snoops_;
    std::deque<corrected_expect> corrected_;
    std::deque<std::pair<int, int>> loops_;
    std::deque<store_read> reads_;
    std::array<lm::received_fixed, 3> store_{};
    size_t next_job_ = 0;
    int64_t earliest_start_ = 0;
    int64_t last_tone_ = -1000;
    int data_slots_ = 0;
    int corrected_count_ = 0;
    int overlapped_tones_ = 0;
    int64_t loop_words_ = 0;
    int64_t corrected_words_ = 0;
    int64_t loop_mismatches_ = 0;
    int64_t corrected_mismatches_ = 0;
    int64_t latest_loop_ = 0;
    int late_ = 0;
    int wraps_ = 0;
    int slopes_ = 0;
    int saturated_ = 0;
    bool planted_snoop_ = false;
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
        else if (option == "--period") settings.period = std::stoi(arguments.value());
        else if (option == "--spacing") settings.spacing = std::stoi(arguments.value());
        else if (option == "--long") {
            settings.extended = true;
            settings.symbols = 24;
        } else usage("unknown option " + option);
    }
    if (settings.symbols < 4 || settings.symbols > 400 || settings.spacing < 4 ||
        settings.period < 16 + lm::processed_tones * settings.spacing)
        usage("symbols, period or tone spacing out of range");

    // carrier and sampling offsets at and beyond the generator's limits, so the loops ramp and wrap
    struct request {
        int mode;
        double snr;
        double cfo;
        double sfo;
        bool fixed;
    };
    std::vector<request> requests = {{lm::mode_index(1, 4), 30, 500, 20, true},
                                     {lm::mode_index(2, 3), 25, 500, 20, false},
                                     {lm::mode_index(3, 5), 35, -500, -20, true},
                                     {lm::mode_index(4, 8), 40, 20000, 200, true}};
    if (settings.extended)
        for (int n_ss = 1; n_ss <= 4; ++n_ss) {
            requests.push_back({lm::mode_index(n_ss, 1), 15, 500, 20, false});
            requests.push_back({lm::mode_index(n_ss, 7), 40, -12000, -100, true});
        }

    std::vector<std::unique_ptr<packet_case>> packets;
    for (size_t i = 0; i < requests.size(); ++i) {
        lm::channel_options channel;
        channel.snr_db = requests[i].snr;
        channel.cfo_hz = requests[i].cfo;
        channel.sfo_ppm = requests[i].sfo;
        channel.fixed_offsets = requests[i].fixed;
        packets.push_back(std::make_unique<packet_case>());
        generated_packet(*packets.back(), requests[i].mode, settings.symbols, channel, settings.seed, int(i));
    }
    packets.push_back(std::make_unique<packet_case>());
    saturating_packet(*packets.back(), 4, settings.symbols, settings.seed * 11 + 3);

    bench test(settings);
    for (const auto &packet : packets) {
        std::printf("packet %s\n", packet->name.c_str());
        test.schedule(*packet);
        test.count_coverage(*packet);
    }
    test.plant();
    test.run();
    return test.report();
}
