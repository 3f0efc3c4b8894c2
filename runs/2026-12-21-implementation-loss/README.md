# Implementation loss, 2026-12-21

The weight engine's rotations were moved from CORDIC passes on s24.17 words
onto multipliers (s18.14 array words, s18.16 coefficients, a boundary cell
from a sum of squares and interpolated rsqrt and sqrt tables, Weights
chapter). The model carries both arithmetics and selects them with the
format field `givens`, whose default (0, CORDIC passes) still matches the
lane RTL. This run measures the loss of the new arithmetic (`givens = 1`)
against the same study with the default, both at one commit.

Commit `70d4f48189cbc20946dfc51479e724b1518e2675`, exported with `git archive`
into an empty folder and run there, with four threads because the machine
was shared (each packet's result does not depend on the thread count):

```
make -f model/loss.mk loss LOSS_FLAGS="--set qr.givens=1" LOSS_THREADS=4 LOSS_OUT=build/loss-multiply
make -f model/loss.mk loss LOSS_THREADS=4 LOSS_OUT=build/loss-cordic
```

Each runs, for each mode, 500 channels of one 30-symbol packet per SNR point
with seed 1 and the limit 0.5 dB. The channel and the method are those of
the 2026-12-20 record and of the Algorithms chapter, section Implementation
loss. Both targets met the limit and exited 0. Wall time 5 min 51 s and
4 min 40 s with the build.

| Mode | Arithmetic | Fixed 10% point | Double 10% point | Loss |
|---|---|---|---|---|
| 4 streams 256-QAM 3/4 | CORDIC passes (before) | 39.63 dB | 39.35 dB | 0.29 dB |
| 4 streams 256-QAM 3/4 | multiplier rotations (after) | 39.71 dB | 39.35 dB | 0.36 dB |
| 2 streams 16-QAM 1/2 | CORDIC passes (before) | 10.48 dB | 10.50 dB | -0.02 dB |
| 2 streams 16-QAM 1/2 | multiplier rotations (after) | 10.49 dB | 10.50 dB | -0.01 dB |

The CORDIC figures are those of the 2026-12-20 record (commit e3664a8) to
the last digit. The two arithmetics differ in the packet error rate by at
most six packets in 500 at any SNR of the four-stream sweep:

```
  snr_db  per_fixed  per_float     (multiplier rotations)
   38.00     0.1980     0.1960
   39.00     0.1160     0.1140
   40.00     0.0940     0.0780
   41.00     0.0500     0.0460
   44.00     0.0220     0.0140
   46.00     0.0200     0.0080
fixed 10% point: 39.71 dB
float 10% point: 39.35 dB
implementation loss: 0.36 dB
limit 0.50 dB: met

  snr_db  per_fixed  per_float     (CORDIC passes)
   38.00     0.2000     0.1960
   39.00     0.1200     0.1140
   40.00     0.0900     0.0780
   41.00     0.0520     0.0460
   44.00     0.0200     0.0140
   46.00     0.0180     0.0080
```

## Spread of the estimate

The four-stream mode with the multiplier rotations was run again with
`--seed 2` and `--seed 3` on the same build (`build/model/bin/lm_loss --mode
4,8 --snr 34:46:1 --symbols 30 --channels 500 --seed N --threads 4 --limit 0.5
--set qr.givens=1`). The CORDIC rows for seeds 2 and 3 are those of the
2026-12-20 record, whose seed 1 figures this run reproduced exactly; they
were not run again.

| Seed | CORDIC passes | Multiplier rotations |
|---|---|---|
| 1 | 0.29 dB | 0.36 dB |
| 2 | 0.18 dB | 0.17 dB |
| 3 | -0.04 dB | -0.02 dB |

The seed changes the loss by up to 0.38 dB, and the arithmetic changes it by
0.07, -0.01 and 0.02 dB, so the two arithmetics are not told apart by this
study. Both stay below the 0.5 dB limit on every seed.

## Not run or open

- The lane RTL still implements the CORDIC passes, so no RTL result enters
  these figures. The loss of the lane that will follow the Weights chapter
  equals the after rows only if that lane is bit-exact with `givens = 1`.
- Only the two stated modes were run, at 30 data symbols and 25 Hz Jakes
  drift, as in the 2026-12-20 record.

## Interpolation products on 11 x 11 bits

The two interpolation products of the rotation tables were then cut to 11 x 11
bits (slope >> 6 times bits 23 to 13 of the sum of squares, rounded by 14), so
that they fit in LUTs and free two multipliers per lane (Weights chapter).
The same study was run on commit `7d06795`, exported with `git archive` into
an empty folder, with the same commands and four threads:

```
make -f model/loss.mk loss LOSS_FLAGS="--set qr.givens=1" LOSS_THREADS=4 LOSS_OUT=build/loss-multiply
build/model/bin/lm_loss --mode 4,8 --snr 34:46:1 --symbols 30 --channels 500 --seed N --threads 4 \
  --limit 0.5 --set qr.givens=1        (N = 2 and 3)
```

Both targets met the limit and exited 0, wall time 5 min 39 s with the build
on a loaded machine.

| Mode | Seed | 18 x 18 products (70d4f48) | 11 x 11 products (7d06795) |
|---|---|---|---|
| 4 streams 256-QAM 3/4 | 1 | 0.36 dB | 0.32 dB |
| 4 streams 256-QAM 3/4 | 2 | 0.17 dB | 0.15 dB |
| 4 streams 256-QAM 3/4 | 3 | -0.02 dB | -0.04 dB |
| 2 streams 16-QAM 1/2 | 1 | -0.01 dB | -0.01 dB |

```
  snr_db  per_fixed  per_float     (11 x 11 products, seed 1)
   38.00     0.1960     0.1960
   39.00     0.1180     0.1140
   40.00     0.0920     0.0780
   41.00     0.0480     0.0460
fixed 10% point: 39.66 dB
float 10% point: 39.35 dB
implementation loss: 0.32 dB
```

The narrower products move the loss by 0.04 dB or less, inside the spread
between seeds. As before, no RTL result enters these figures.
