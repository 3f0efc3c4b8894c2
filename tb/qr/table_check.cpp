#include <cstdint>
#include <cstdio>
#include <fstream>
#include <string>

#include "lm/qr.hpp"

// every word of the rotation table ROM against the model's table rules
int main(int argc, char **argv)
{
    if (argc != 2) {
        std::printf("usage: table_check <hex file>\n");
        return 2;
    }
    std::ifstream file(argv[1]);
    if (!file) {
        std::printf("FAIL cannot read %s\n", argv[1]);
        return 1;
    }

    const int drop = lm::qr_slope_drop;
    int words = 0, differ = 0;
    std::string line;
    while (std::getline(file, line)) {
        if (line.empty() || line.rfind("//", 0) == 0) continue;
        size_t used = 0;
        uint64_t word = 0;
        try {
            word = std::stoull(line, &used, 16);
        } catch (...) {
            used = 0;
        }
        if (used != line.size() || line.size() != 14) {
            std::printf("FAIL word %d does not parse: %s\n", words, line.c_str());
            return 1;
        }
        const int n = words++;
        uint64_t expected = 0;
        if (n >= lm::qr_table_first && n < lm::qr_table_size)
            expected = uint64_t(lm::qr_rsqrt_base(n)) << 39 | uint64_t(lm::qr_rsqrt_slope(n) >> drop) << 28 |
                       uint64_t(lm::qr_sqrt_base(n)) << 10 | uint64_t(lm::qr_sqrt_slope(n) >> drop);
        if (word != expected && differ++ < 5)
            std::printf("MISMATCH word %d: %014llx expected %014llx\n", n, (unsigned long long)word,
                        (unsigned long long)expected);
    }
    if (words != 4096 || differ) {
        std::printf("FAIL rotation table: %d words (4096 expected), %d differ\n", words, differ);
        return 1;
    }
    std::printf("PASS rotation table: 4096 words match the model\n");
    return 0;
}
