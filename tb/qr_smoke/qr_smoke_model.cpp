#include <cstdint>

#include "lm/qr.hpp"

// the model's boundary cell and square root for the smoke bench
extern "C" void model_boundary(int diagonal, int re, int im, int *c, int *s_re, int *s_im, int *d)
{
    lm::qr_format format;
    format.givens = lm::qr_givens_multiply;
    uint64_t saturations = 0;
    const lm::qr_rotation rotation = lm::qr_boundary(format, diagonal, {re, im}, saturations);
    *c = int(rotation.c);
    *s_re = int(rotation.s.re);
    *s_im = int(rotation.s.im);
    *d = int(rotation.d);
}

extern "C" int model_last_diagonal(long long sum)
{
    const int64_t root = lm::round_sqrt(sum);
    return int(root > 131071 ? 131071 : root);
}
