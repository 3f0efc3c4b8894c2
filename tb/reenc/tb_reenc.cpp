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
#include "lm/link.hpp"
#include "lm/modes.hpp"
#include "lm/reenc.hpp"
#include "unit_bench.hpp"

namespace {

struct options : unit::run_options {
    int packets = 2;
    int symbols = 4;
    int period = 352;
    bool extended = false;
};

[[noreturn]] void usage(const std::string &message)
{
    unit::usage("tb_reenc", "[--seed S] [--packets P] [--symbols N] [--period C] [--gaps] [--long]\n"
                            "                [--plant expected|stimulus|overwrite]", message);
}

// one re-encoded symbol as the core hands it over: mode, decision beats and the model's x
struct slot_job {
    const lm::mode_params *mode = nullptr;
    int mode_index = 0;
    bool refused = false;
    int packet = 0;
    int symbol = 0;
    bool packet_start = false;
    int half = 0;
    lm::replay_record beats{};
    int64_t expected[lm::processed_tones][lm::max_streams][2] = {};

    int64_t start = -1;
    int beats_sent = 0;
    int64_t next_beat = 0;
    int64_t last_beat = -1;
    int64_t complete = -1;
    int reads_sent = 0;
    int64_t next_read = 0;
    int64_t last_read = -1;
    bool released = false;
};

// read_x answers three cycles after read_enable
constexpr int read_latency = 3;

struct pending_read {
    int64_t due = 0;
    size_t job = 0;
    int index = 0;
};

void set_wide(VlWide<4> &wide, const lm::replay_beat &beat)
{
    wide[0] = uint32_t(beat.low);
    wide[1] = uint32_t(beat.low >> 32);
    wide[2] = uint32_t(beat.high);
    wide[3] = uint32_t(beat.high >> 32);
}

class bench : unit::clocked_bench<Vlm_reenc> {
public:
    explicit bench(const options &settings) : settings_(settings), rng_(settings.seed)
    {
        idle_inputs();
        reset();
    }

    void add_packets(const lm::mode_params &mode, int packets, int symbols)
    {
        lm::reencoder model(mode);
        for (int p = 0; p < packets; ++p) {
            model.start_packet();
            ++packet_count_;
            for (int s = 1; s <= symbols; ++s) {
                std::vector<uint8_t> bits(size_t(mode.n_dbps));
                for (auto &bit : bits) bit = uint8_t(rng_() & 1);
                lm::reenc_symbol symbol;
                model.encode_symbol(bits.data(), symbol);

                slot_job job;
                job.mode = &mode;
                job.mode_index = mode.index;
                job.packet = packet_count_;
                job.symbol = s;
                job.packet_start = s == 1;
                job.half = int(jobs_.size() & 1);

                lm::link_record record;
                record.type = lm::record_type::data;
                record.decision = lm::decision_block(bits.data(), mode.n_dbps);
                job.beats = lm::replay_beats(lm::store_record(record));

                for (int m = 0; m < lm::pilot_tones; ++m)
                    for (int st = 0; st < mode.n_ss; ++st) {
                        job.expected[m][st][0] = symbol.pilot_x[size_t(m)][size_t(st)].re;
                        job.expected[m][st][1] = symbol.pilot_x[size_t(m)][size_t(st)].im;
                    }
                for (int t = 0; t < lm::data_tones; ++t)
                    for (int st = 0; st < mode.n_ss; ++st) {
                        job.expected[lm::pilot_tones + t][st][0] = symbol.x[size_t(t)][size_t(st)].re;
                        job.expected[lm::pilot_tones + t][st][1] = symbol.x[size_t(t)][size_t(st)].im;
                    }
                jobs_.push_back(job);
            }
        }
    }

    // a mode index that is unused or not enabled opens no slot and is flagged, its record's
    // decision beats still arriving
    void add_refused()
    {
        for (int index = 0; index < lm::mode_index_count; ++index) {
            const lm::mode_params *mode = lm::find_mode(index);
            if (mode && mode->enabled) continue;
            slot_job job;
            job.mode_index = index;
            job.refused = true;
            job.symbol = 1;
            job.packet_start = true;
            job.half = int(jobs_.size() & 1);
            for (lm::replay_beat &beat : job.beats) beat = {rng_(), rng_()};
            job.reads_sent = lm::processed_tones;
            ++refused_;
            jobs_.push_back(job);
        }
    }

    void plant()
    {
        if (settings_.plant.empty()) return;
        if (jobs_.size() < 2) usage("too few slots to plant a fault");
        slot_job &job = jobs_[1];
        if (settings_.plant == "expected") {
            job.expected[17][0][0] ^= 1;
            std::printf("planted: bit 0 of the expected I word of slot 1, index 17, stream 0 flipped\n");
        } else if (settings_.plant == "overwrite") {
            std::printf("planted: slot 1 never releases its half, and slot 3 opens on that half regardless\n");
        } else if (settings_.plant == "stimulus") {
            job.beats[0].low ^= uint64_t(1) << 60;
            std::printf("planted: decision bit 3 of slot 1 flipped on its way into the unit\n");
        } else {
            usage("unknown fault " + settings_.plant);
        }
    }

    void run()
    {
        const int64_t limit = int64_t(jobs_.size()) * (settings_.period + 200) * 4 + 10000;
        while (!finished()) {
            drive();
            tick();
            check();
            if (cycle_ > limit) {
                fail("timeout: the run did not finish within " + std::to_string(limit) + " cycles");
                break;
            }
        }
        idle_inputs();
        for (int n = 0; n < 8; ++n) tick();
    }

    int report()
    {
        std::printf("slots %zu, packets %d, reads %d, words compared %ld, cycles %ld\n", jobs_.size(), packet_count_,
                    reads_, long(words_), long(cycle_));
        std::printf("x complete at cycle %d of the slot at the latest, counted from beat 15 at cycle 15 (mode %d)\n",
                    worst_complete_, worst_complete_mode_);
        bool ok = verdict(overlapped_beats_,
                          "slot overlap: %d decision beats written while the other half was being read",
                          overlapped_beats_);
        ok &= verdict(!mode_errors_ && refused_,
                      "slot_mode_error on the %d unused or disabled mode indices and on no other: %d wrong", refused_,
                      mode_errors_);
        ok &= verdict(!mismatches_, "x against the model: %ld mismatches", long(mismatches_));
        ok &= verdict(!not_ready_, "read_ready on every read, the first at cycle 48 of the slot: %d not ready",
                      not_ready_);
        return conclude("tb_reenc", ok, first_not_ready_.empty() ? "" : "first read not ready: " + first_not_ready_);
    }

private:
    bool finished() const { return released_ == jobs_.size() && pending_.empty(); }

    void idle_inputs()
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

    int gap(int most) { return settings_.gaps ? int(rng_() % uint64_t(most + 1)) : 0; }

    // inputs for the coming clock edge, as the slot controller and tone pipeline would drive them
    void drive()
    {
        idle_inputs();

        // releases after the data of a half's last read has been taken
        while (first_held_ < jobs_.size() && jobs_[first_held_].released) ++first_held_;
        for (size_t j = first_held_; j < next_start_; ++j) {
            slot_job &job = jobs_[j];
            if (job.reads_sent == lm::processed_tones && !job.released && cycle_ > job.last_read + read_latency &&
                cycle_ > job.start + 1) {
                if (settings_.plant == "overwrite" && j == 1) {
                    job.released = true;
                    ++released_;
                    continue;
                }
                top_->release_valid = 1;
                top_->release_half = job.half;
                job.released = true;
                ++released_;
                break;
            }
        }

        // slot start, at the earliest one period after the last and with its half free
        if (next_start_ < jobs_.size()) {
            slot_job &job = jobs_[next_start_];
            const bool half_free = !((top_->half_held >> job.half) & 1) ||
                                   (top_->release_valid && top_->release_half == job.half);
            const bool careless = settings_.plant == "overwrite" && next_start_ == 3;
            if (cycle_ >= earliest_start_ && top_->slot_ready && (half_free || careless)) {
                top_->slot_start = 1;
                top_->slot_mode = unsigned(job.mode_index);
                top_->slot_packet_start = job.packet_start;
                top_->slot_symbol = unsigned(job.symbol);
                top_->slot_half = unsigned(job.half);
                job.start = cycle_;
                job.next_beat = cycle_ + gap(2);
                earliest_start_ = cycle_ + settings_.period + gap(40);
                ++next_start_;
            }
        }

        // decision beats of the newest slot, one a cycle at most
        if (next_start_ > 0) {
            slot_job &job = jobs_[next_start_ - 1];
            if (job.beats_sent < 16 && cycle_ >= job.next_beat) {
                top_->beat_valid = 1;
                set_wide(top_->beat_data, job.beats[size_t(job.beats_sent)]);
                if (next_read_ + 1 < next_start_ && jobs_[next_read_].reads_sent > 0) ++overlapped_beats_;
                ++job.beats_sent;
                job.last_beat = cycle_;
                job.next_beat = cycle_ + 1 + gap(3);
            }
        }

        // tone reads in order, one every six cycles, from cycle 48 of the slot or 33 cycles after the last beat
        while (next_read_ < next_start_ && jobs_[next_read_].refused) ++next_read_;
        if (next_read_ < next_start_) {
            slot_job &job = jobs_[next_read_];
            if (job.reads_sent == 0) {
                const bool ready = job.beats_sent == 16 && cycle_ >= job.start + 48 && cycle_ >= job.last_beat + 33 &&
                                   cycle_ >= previous_last_read_ + 6;
                if (ready) job.next_read = cycle_;
                else job.next_read = cycle_ + 1;
            }
            if (cycle_ >= job.next_read && job.reads_sent < lm::processed_tones) {
                top_->read_enable = 1;
                top_->read_half = job.half;
                top_->read_index = unsigned(job.reads_sent);
                pending_.push_back({cycle_ + read_latency, next_read_, job.reads_sent});
                ++job.reads_sent;
                job.next_read = cycle_ + 6 + gap(4);
                if (job.reads_sent == lm::processed_tones) {
                    job.last_read = cycle_;
                    previous_last_read_ = cycle_;
                    ++next_read_;
                }
            }
        }
    }

    // outputs after the clock edge
    void check()
    {
        if (next_start_ > 0 && jobs_[next_start_ - 1].start == cycle_ - 1) {
            const slot_job &job = jobs_[next_start_ - 1];
            if (bool(top_->slot_mode_error) != job.refused) {
                ++mode_errors_;
                note("slot " + std::to_string(next_start_ - 1) + " mode " + std::to_string(job.mode_index) +
                     ": slot_mode_error " + std::to_string(top_->slot_mode_error));
            }
        }

        for (size_t j = next_read_ > 0 ? next_read_ - 1 : 0; j < next_start_; ++j) {
            slot_job &job = jobs_[j];
            if (!job.refused && job.complete < 0 && job.beats_sent == 16 && ((top_->half_complete >> job.half) & 1)) {
                job.complete = cycle_;
                const int latency = int(cycle_ - job.last_beat + 15);
                if (latency > worst_complete_) {
                    worst_complete_ = latency;
                    worst_complete_mode_ = job.mode->index;
                }
            }
        }

        while (!pending_.empty() && pending_.front().due <= cycle_) {
            const pending_read read = pending_.front();
            pending_.pop_front();
            const slot_job &job = jobs_[read.job];
            ++reads_;
            if (!top_->read_ready) {
                ++not_ready_;
                if (first_not_ready_.empty())
                    first_not_ready_ = "slot " + std::to_string(read.job) + " (mode " +
                                       std::to_string(job.mode->index) + ") index " + std::to_string(read.index) +
                                       " at cycle " + std::to_string(cycle_ - 2 - job.start) + " of the slot";
            }
            for (int s = 0; s < lm::max_streams; ++s)
                for (int part = 0; part < 2; ++part) {
                    const int64_t actual = unit::get_bits(top_->read_x, 28 * s + (part ? 0 : 14), 14);
                    const int64_t expected = job.expected[read.index][s][part];
                    ++words_;
                    if (actual != expected) {
                        ++mismatches_;
                        if (first_failure_.empty()) {
                            char text[256];
                            std::snprintf(text, sizeof text,
                                          "slot %zu (mode %d, packet %d, symbol %d, half %d) remod_x index %d "
                                          "stream %d %s: rtl %ld model %ld",
                                          read.job, job.mode->index, job.packet, job.symbol, job.half, read.index, s,
                                          part ? "Q" : "I", long(actual), long(expected));
                            first_failure_ = text;
                        }
                    }
                }
        }
    }

    options settings_;
    std::mt19937_64 rng_;
    std::vector<slot_job> jobs_;
    std::deque<pending_read> pending_;
    size_t next_start_ = 0;
    size_t next_read_ = 0;
    size_t first_held_ = 0;
    size_t released_ = 0;
    int64_t earliest_start_ = 0;
    int64_t previous_last_read_ = -1000;
    int packet_count_ = 0;
    int reads_ = 0;
    int overlapped_beats_ = 0;
    int refused_ = 0;
    int mode_errors_ = 0;
    int64_t mismatches_ = 0;
    int not_ready_ = 0;
    int worst_complete_ = 0;
    int worst_complete_mode_ = -1;
    std::string first_not_ready_;
};

}

int main(int argc, char **argv)
{
    options settings;
    unit::command_line arguments(argc, argv, usage);
    while (arguments.next()) {
        const std::string &option = arguments.option();
        if (arguments.common(settings)) continue;
        if (option == "--packets") settings.packets = std::stoi(arguments.value());
        else if (option == "--symbols") settings.symbols = std::stoi(arguments.value());
        else if (option == "--period") settings.period = std::stoi(arguments.value());
        else if (option == "--long") {
            settings.packets = 3;
            settings.symbols = 12;
            settings.extended = true;
        } else if (option.rfind("+verilator", 0) == 0) continue;
        else usage("unknown option " + option);
    }
    if (settings.packets < 1 || settings.symbols < 1 || settings.symbols > 4094 || settings.period < 100)
        usage("packets, symbols or period out of range");

    bench test(settings);
    int modes = 0;
    for (const lm::mode_params *mode : lm::enabled_modes()) {
        test.add_packets(*mode, settings.packets, settings.symbols);
        ++modes;
    }

    // the pilot polarity wraps after 127 symbols, and the longest packet re-encodes 4,094
    test.add_packets(*lm::find_mode(lm::mode_index(2, 1)), 1, 130);
    if (settings.extended) {
        test.add_packets(*lm::find_mode(lm::mode_index(4, 8)), 1, 4094);
        test.add_packets(*lm::find_mode(lm::mode_index(1, 0)), 1, 4094);
    }
    std::printf("%d enabled modes, %d packets of %d re-encoded symbols each, then %s, slot period %d%s, seed %lu\n",
                modes, settings.packets, settings.symbols,
                settings.extended ? "packets of 130 and 4,094 symbols" : "a packet of 130 symbols", settings.period,
                settings.gaps ? " with gaps" : "", (unsigned long)settings.seed);
    if (modes != 37) std::printf("FAIL the mode table enables %d modes, 37 expected\n", modes);
    test.add_refused();
    test.plant();
    test.run();
    const int status = test.report();
    return modes == 37 ? status : 1;
}
