#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <memory>
#include <random>
#include <string>

#include "Vlm_symbol_store.h"
#include "lm/modes.hpp"
#include "unit_bench.hpp"

namespace {

using word = std::array<uint32_t, 4>;

struct options : unit::run_options {
    int records = 24;
    int period = 352;
};

[[noreturn]] void usage(const std::string &message)
{
    unit::usage("tb_store", "[--seed S] [--records N] [--period C] [--gaps] [--long] [--plant expected|overwrite]",
                message);
}

const int pilot_positions[4] = {11, 25, 39, 53};

// a record k as the slot controller handles it: y_k into buffer k mod 3, y_(k-1) read back
struct record_job {
    int k = 0;
    int buffer = 0;
    std::array<word, lm::tone_positions> y{};
    int64_t start = -1;
    int written = 0;
    int64_t next_write = 0;
    int pilots_read = 0;
    int tones_read = 0;
    int64_t next_tone = 0;
    int64_t last_tone = -1;
    bool released = false;
};

struct pending_read {
    int64_t due = 0;
    bool pilot = false;
    int buffer = 0;
    int position = 0;
    word expected{};
    std::string what;
};

class bench : unit::clocked_bench<Vlm_symbol_store> {
public:
    explicit bench(const options &settings) : settings_(settings), rng_(settings.seed)
    {
        idle_inputs();
        reset();

        for (int k = 1; k <= settings_.records; ++k) {
            record_job job;
            job.k = k;
            job.buffer = k % 3;
            for (word &value : job.y)
                for (uint32_t &part : value) part = uint32_t(rng_());
            jobs_.push_back(job);
        }
    }

    void run()
    {
        const int64_t limit = int64_t(jobs_.size()) * (settings_.period + 100) * 4 + 10000;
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
        for (int n = 0; n < 4; ++n) tick();
    }

    int report()
    {
        std::printf("records %zu, tone reads %d, pilot reads %d (%d beside a tone read), words compared %ld, "
                    "cycles %ld\n",
                    jobs_.size(), tone_reads_, pilot_reads_, paired_reads_, long(words_), long(cycle_));
        bool ok = verdict(!mismatches_, "read data against the written records: %ld mismatches", long(mismatches_));
        ok &= verdict(!held_errors_, "buffer_held follows the writes and releases");
        return conclude("tb_store", ok);
    }

private:
    bool finished() const { return released_count_ == int(jobs_.size()) && pending_.empty(); }

    void idle_inputs()
    {
        top_->write_valid = 0;
        top_->write_buffer = 0;
        top_->write_position = 0;
        for (int w = 0; w < 4; ++w) top_->write_data[w] = 0;
        top_->tone_read_enable = 0;
        top_->tone_read_buffer = 0;
        top_->tone_read_position = 0;
        top_->pilot_read_enable = 0;
        top_->pilot_read_buffer = 0;
        top_->pilot_read_pilot = 0;
        top_->release_valid = 0;
        top_->release_buffer = 0;
    }

    int gap(int most) { return settings_.gaps ? int(rng_() % uint64_t(most + 1)) : 0; }

    void expect_read(bool pilot, int buffer, int position, const std::string &what)
    {
        pending_read read;
        read.due = cycle_ + 1;
        read.pilot = pilot;
        read.buffer = buffer;
        read.position = position;
        read.expected = contents_[size_t(buffer)][size_t(position)];
        read.what = what;
        if (!planted_ && settings_.plant == "expected" && tone_reads_ + pilot_reads_ == 500) {
            read.expected[1] ^= 1u << 7;
            planted_ = true;
            std::printf("planted: bit 39 of the expected word of read %d flipped\n", tone_reads_ + pilot_reads_);
        }
        pending_.push_back(read);
    }

    void drive()
    {
        idle_inputs();
        bool tone_port = false;
        bool pilot_port = false;
        int filled = -1;

        // record start and its tone beats at cycles 16 to 79 of the slot
        // a slot opens only when its buffer is free, as the slot controller holds the record otherwise
        if (next_start_ < jobs_.size() && cycle_ >= earliest_start_ && !held_[size_t(jobs_[next_start_].buffer)]) {
            record_job &job = jobs_[next_start_];
            job.start = cycle_;
            job.next_write = cycle_ + 16;
            earliest_start_ = cycle_ + settings_.period + gap(30);
            ++next_start_;
        }
        for (size_t j = 0; j < next_start_; ++j) {
            record_job &job = jobs_[j];
            if (job.written < lm::tone_positions && cycle_ >= job.next_write) {
                top_->write_valid = 1;
                top_->write_buffer = unsigned(job.buffer);
                top_->write_position = unsigned(job.written);
                for (int w = 0; w < 4; ++w) top_->write_data[w] = job.y[size_t(job.written)][size_t(w)];
                contents_[size_t(job.buffer)][size_t(job.written)] = job.y[size_t(job.written)];
                writing_buffer_ = job.buffer;
                if (job.written == 63) filled = job.buffer;
                ++job.written;
                job.next_write = cycle_ + 1 + gap(2);
                break;
            }
        }

        // pilot unit: four pilots of y_(k-1) from cycle 2 of slot k
        for (size_t j = 1; j < next_start_; ++j) {
            record_job &job = jobs_[j];
            const record_job &previous = jobs_[j - 1];
            if (job.pilots_read < 4 && cycle_ >= job.start + 2 + job.pilots_read && previous.written == 64) {
                const int pilot = job.pilots_read;
                top_->pilot_read_enable = 1;
                top_->pilot_read_buffer = unsigned(previous.buffer);
                top_->pilot_read_pilot = unsigned(pilot);
                expect_read(true, previous.buffer, pilot_positions[pilot],
                            "pilot read of y_" + std::to_string(previous.k) + " pilot " + std::to_string(pilot));
                ++job.pilots_read;
                ++pilot_reads_;
                pilot_port = true;
                break;
            }
        }

        // tone pipeline: y_(k-1) in processing order from cycle 48 of slot k, one tone every six cycles
        if (next_tone_job_ < next_start_) {
            record_job &job = jobs_[next_tone_job_];
            if (job.k == 1) {
                ++next_tone_job_;
            } else {
                const record_job &previous = jobs_[next_tone_job_ - 1];
                if (job.tones_read == 0 && job.next_tone == 0) job.next_tone = std::max(job.start + 48, last_tone_ + 6);
                if (job.tones_read < lm::processed_tones && cycle_ >= job.next_tone && previous.written == 64) {
                    const int n = job.tones_read;
                    const int position = lm::tone_position(lm::processing_subcarrier(n));
                    top_->tone_read_enable = 1;
                    top_->tone_read_buffer = unsigned(previous.buffer);
                    top_->tone_read_position = unsigned(position);
                    expect_read(false, previous.buffer, position,
                                "tone read of y_" + std::to_string(previous.k) + " index " + std::to_string(n));
                    ++job.tones_read;
                    ++tone_reads_;
                    tone_port = true;
                    job.next_tone = cycle_ + 6 + gap(3);
                    if (job.tones_read == lm::processed_tones) {
                        job.last_tone = cycle_;
                        last_tone_ = cycle_;
                        ++next_tone_job_;
                    }
                }
            }
        }
        if (tone_port && pilot_port) ++paired_reads_;

        // release of y_(k-1) after its last tone read, skipped once for the planted overwrite
        for (size_t j = 1; j < next_start_; ++j) {
            record_job &job = jobs_[j];
            record_job &previous = jobs_[j - 1];
            if (job.tones_read == lm::processed_tones && !previous.released && cycle_ > job.last_tone) {
                previous.released = true;
                ++released_count_;
                if (settings_.plant == "overwrite" && previous.k == 4) {
                    std::printf("planted: the release of buffer %d after y_%d is left out\n", previous.buffer,
                                previous.k);
                    held_[size_t(previous.buffer)] = false;
                    held_ignored_ = previous.buffer;
                    break;
                }
                top_->release_valid = 1;
                top_->release_buffer = unsigned(previous.buffer);
                held_[size_t(previous.buffer)] = false;
                break;
            }
        }
        if (released_count_ == int(jobs_.size()) - 1 && !jobs_.back().released && next_tone_job_ == jobs_.size() &&
            jobs_.back().written == 64 && !top_->release_valid) {
            jobs_.back().released = true;
            ++released_count_;
            top_->release_valid = 1;
            top_->release_buffer = unsigned(jobs_.back().buffer);
            held_[size_t(jobs_.back().buffer)] = false;
        }

        // spare ports read back a whole buffer that is neither written nor free
        if (!tone_port || !pilot_port) {
            for (int attempt = 0; attempt < 2; ++attempt) {
                const int buffer = int(rng_() % 3);
                if (!held_[size_t(buffer)] || buffer == writing_buffer_) continue;
                if (!tone_port) {
                    const int position = int(rng_() % 64);
                    top_->tone_read_enable = 1;
                    top_->tone_read_buffer = unsigned(buffer);
                    top_->tone_read_position = unsigned(position);
                    expect_read(false, buffer, position, "spare tone read of buffer " + std::to_string(buffer) +
                                                             " position " + std::to_string(position));
                    ++tone_reads_;
                    tone_port = true;
                } else if (!pilot_port) {
                    const int pilot = int(rng_() % 4);
                    top_->pilot_read_enable = 1;
                    top_->pilot_read_buffer = unsigned(buffer);
                    top_->pilot_read_pilot = unsigned(pilot);
                    expect_read(true, buffer, pilot_positions[pilot], "spare pilot read of buffer " +
                                                                          std::to_string(buffer) + " pilot " +
                                                                          std::to_string(pilot));
                    ++pilot_reads_;
                    pilot_port = true;
                }
            }
            if (tone_port && pilot_port) ++paired_reads_;
        }

        if (filled >= 0) {
            held_[size_t(filled)] = true;
            writing_buffer_ = -1;
        }
    }

    void check()
    {
        for (int b = 0; b < 3; ++b)
            if (b != held_ignored_ && ((top_->buffer_held >> b) & 1) != unsigned(held_[size_t(b)])) {
                ++held_errors_;
                note("buffer_held bit " + std::to_string(b) + " is " + std::to_string((top_->buffer_held >> b) & 1) +
                     " at cycle " + std::to_string(cycle_));
            }

        while (!pending_.empty() && pending_.front().due <= cycle_) {
            const pending_read read = pending_.front();
            pending_.pop_front();
            const auto &data = read.pilot ? top_->pilot_read_data : top_->tone_read_data;
            for (int w = 0; w < 4; ++w) {
                ++words_;
                if (data[w] != read.expected[size_t(w)]) {
                    ++mismatches_;
                    char text[200];
                    std::snprintf(text, sizeof text, "%s, chain %d I and Q word: rtl %08x written %08x",
                                  read.what.c_str(), w, data[w], read.expected[size_t(w)]);
                    note(text);
                }
            }
        }
    }

    options settings_;
    std::mt19937_64 rng_;
    std::deque<record_job> jobs_;
    std::deque<pending_read> pending_;
    std::array<std::array<word, lm::tone_positions>, 3> contents_{};
    std::array<bool, 3> held_{};
    int writing_buffer_ = -1;
    int held_ignored_ = -1;
    size_t next_start_ = 0;
    size_t next_tone_job_ = 0;
    int64_t earliest_start_ = 0;
    int64_t last_tone_ = -1000;
    int released_count_ = 0;
    int tone_reads_ = 0;
    int pilot_reads_ = 0;
    int paired_reads_ = 0;
    int64_t mismatches_ = 0;
    int held_errors_ = 0;
    bool planted_ = false;
};

}

int main(int argc, char **argv)
{
    options settings;
    unit::command_line arguments(argc, argv, usage);
    while (arguments.next()) {
        const std::string &option = arguments.option();
        if (arguments.common(settings)) continue;
        if (option == "--records") settings.records = std::stoi(arguments.value());
        else if (option == "--period") settings.period = std::stoi(arguments.value());
        else if (option == "--long") settings.records = 400;
        else usage("unknown option " + option);
    }
    if (settings.records < 6 || settings.period < 352) usage("records or period out of range");
    if (!settings.plant.empty() && settings.plant != "expected" && settings.plant != "overwrite")
        usage("unknown fault " + settings.plant);

    bench test(settings);
    std::printf("%d records into three rotating buffers, slot period %d%s, seed %lu\n", settings.records,
                settings.period, settings.gaps ? " with gaps" : "", (unsigned long)settings.seed);
    test.run();
    return test.report();
}
