#pragma once

#include <cstdarg>
#include <cstddef>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "lm/fixed.hpp"
#include "verilated.h"
#include "coverage.hpp"

namespace unit {

template <size_t words>
void put_bits(VlWide<words> &wide, int lsb, int width, int64_t value)
{
    for (int b = 0; b < width; ++b) {
        const int bit = lsb + b;
        const uint32_t mask = 1u << (bit % 32);
        if ((uint64_t(value) >> b) & 1) wide[size_t(bit / 32)] |= mask;
        else wide[size_t(bit / 32)] &= ~mask;
    }
}

// a signed field of a wide port
template <size_t words>
int64_t get_bits(const VlWide<words> &wide, int lsb, int width)
{
    uint64_t value = 0;
    for (int b = 0; b < width; ++b) value |= uint64_t((wide[size_t((lsb + b) / 32)] >> ((lsb + b) % 32)) & 1) << b;
    return lm::wrap(int64_t(value), width);
}

[[noreturn]] inline void usage(const char *bench, const char *synopsis, const std::string &message)
{
    std::fprintf(stderr, "%s: %s\n", bench, message.c_str());
    std::fprintf(stderr, "usage: %s %s\n", bench, synopsis);
    std::exit(2);
}

struct run_options {
    uint64_t seed = 1;
    bool gaps = false;
    std::string plant;
};

// options in order, a value taken from the word after its option
class command_line {
public:
    command_line(int argc, char **argv, void (*usage)(const std::string &)) : argc_(argc), argv_(argv), usage_(usage)
    {
    }

    bool next()
    {
        if (++index_ >= argc_) return false;
        option_ = argv_[index_];
        return true;
    }

    const std::string &option() const { return option_; }

    std::string value()
    {
        if (index_ + 1 >= argc_) usage_("missing value for " + option_);
        return argv_[++index_];
    }

    // true when the option is one that every bench takes
    bool common(run_options &settings)
    {
        if (option_ == "--seed") settings.seed = std::strtoull(value().c_str(), nullptr, 0);
        else if (option_ == "--gaps") settings.gaps = true;
        else if (option_ == "--plant") settings.plant = value();
        else return false;
        return true;
    }

private:
    int argc_;
    char **argv_;
    void (*usage_)(const std::string &);
    int index_ = 0;
    std::string option_;
};

// a Verilated unit on one clock with an active-low reset, the counts every verdict needs and
// the first failure seen
template <typename Top>
class clocked_bench {
protected:
    clocked_bench() : context_(std::make_unique<VerilatedContext>())
    {
        context_->errorLimit(1 << 30);
        top_ = std::make_unique<Top>(context_.get());
    }

    ~clocked_bench()
    {
        top_->final();
        write_coverage(*top_);
    }

    // four cycles of reset with the inputs as the caller left them
    void reset()
    {
        top_->clk = 0;
        top_->rst_n = 0;
        top_->eval();
        for (int n = 0; n < 4; ++n) tick();
        top_->rst_n = 1;
        tick();
    }

    void tick()
    {
        top_->clk = 0;
        top_->eval();
        top_->clk = 1;
        context_->timeInc(1);
        top_->eval();
        ++cycle_;
    }

    void note(const std::string &text)
    {
        if (first_failure_.empty()) first_failure_ = text;
    }

    // a failure outside the compared words, such as a timeout
    void fail(const std::string &text)
    {
        ++other_;
        note(text);
    }

    void compare(int64_t &mismatches, int64_t expected, int64_t actual, const std::string &text)
    {
        ++words_;
        if (expected == actual) return;
        ++mismatches;
        note(text + ": rtl " + std::to_string(actual) + " model " + std::to_string(expected));
    }

    [[gnu::format(printf, 2, 3)]] static bool verdict(bool pass, const char *format, ...)
    {
        std::va_list arguments;
        va_start(arguments, format);
        std::printf("%s ", pass ? "PASS" : "FAIL");
        std::vprintf(format, arguments);
        std::printf("\n");
        va_end(arguments);
        return pass;
    }

    // the assertion verdict, the first failure and the bench's own verdict, which also needs
    // every other failure clear and at least one word compared
    int conclude(const char *name, bool checks, const std::string &detail = "")
    {
        const int assertions = context_->errorCount();
        checks = verdict(!assertions, "unit assertions: %d fired", assertions) && checks;
        if (!first_failure_.empty()) std::printf("first mismatch: %s\n", first_failure_.c_str());
        if (!detail.empty()) std::printf("%s\n", detail.c_str());
        if (words_ == 0) std::printf("FAIL nothing was compared\n");
        const bool ok = checks && !other_ && words_ > 0;
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", name);
        return ok ? 0 : 1;
    }

    std::unique_ptr<VerilatedContext> context_;
    std::unique_ptr<Top> top_;
    int64_t cycle_ = 0;
    int64_t words_ = 0;
    int other_ = 0;
    std::string first_failure_;
};

}
