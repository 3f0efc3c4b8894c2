# Re-encoder and re-modulator

The re-encoder rebuilds the transmitted symbol x of every stream from the decision block of a slot and holds it for the tone pipeline. It follows the data path of the Re-encoder and re-modulator chapter of the specification bit for bit, and it is sized for 1,560 data bits per symbol and 10 bits per subcarrier. The 1024-QAM modes are in its mode table but are refused unless the parameter `ENABLE_1024` is set.

## Design

The 16 decision beats of a slot are written into a beat area of the symbol buffer as they arrive. The engine reads them back one beat at a time and cuts a 46-bit window of data bits, six bits of encoder history followed by up to 40 new bits, from the last six bits of the previous beat, the current beat and the next one. Each cycle it takes one chunk, a whole number of stream parser rounds holding at most 13 interleaver elements per stream, so that every interleaver column takes at most one bit per chunk. The BCC outputs of the window are punctured with a pattern that is fixed for the mode. Where no such chunk ends on a puncturing period (BPSK at one and three streams, and 1024-QAM rate 3/4 at one and three streams), chunks alternate between two puncturing phases. The chunk schedule is part of the mode table, which `lm_reenc_tables.py` generates together with the pilot polarity sequence and the level magnitudes.

The stream parser turns the chunk into elements of the four streams in interleaver input order. A rotator places element x on column (k0 + x) mod 13, and each column register writes the bit into the gray position that already includes the turn of the second interleaver permutation. When a column takes the last row of a tone, the tone is copied into a holding register, and the drain writes three tones of one stream per word into that stream's memory. A chunk that would end tones of the next tone group waits until the drain has written the current group.

The frequency rotation is undone on reading. Stream s reads tone t from interleaver tone (t + 11 J(s)) mod 52, so each stream has its own memory and its own read address. The tone's ten bits are taken from the memory word into a register, so that the block ram output drives no more than the tone select, and in the next cycle the mapper turns the gray bits of each axis into the s14.12 level word. Pilot words come from per-half registers that are loaded at the slot start, so they never use the memories.

| Submodule | Function |
|---|---|
| `lm_reenc_fetch` | beat queue, data window, chunk and interleaver position sequence, encoder history |
| `lm_reenc_bcc` | A and B outputs of the K = 7 code for 40 data bits |
| `lm_reenc_puncture` | puncturing of one chunk, both phases |
| `lm_reenc_stream_parser` | stream parser, elements of the four streams |
| `lm_reenc_interleaver` | column rotator, column registers with the turn, tone holding, drain |
| `lm_reenc_mapper` | gray to level word of one stream |
| `lm_reenc_pilots` | pilot signs of a symbol |

## Ports

| Port | Direction | Function |
|---|---|---|
| `slot_start` | in | starts a slot with `slot_mode`, `slot_packet_start`, `slot_symbol` and `slot_half` |
| `slot_mode` | in | mode index, 16 (N_SS - 1) + MCS |
| `slot_packet_start` | in | the slot re-encodes data symbol 1, so the encoder history restarts at zero |
| `slot_symbol` | in | data symbol being re-encoded, 1 to 4,095, for pilot pattern and polarity |
| `slot_half` | in | buffer half written by the slot |
| `slot_ready` | out | the last slot's 16 beats are in and its re-encode is complete |
| `slot_mode_error` | out | pulse the cycle after a slot start that names no enabled mode |
| `beat_valid`, `beat_data` | in | decision beats 0 to 15 of the record, at most one a cycle, beat 0 at the earliest with `slot_start` |
| `read_enable`, `read_half`, `read_index` | in | x read of processing index 0 to 55 |
| `read_x` | out | stream s in bits 28s + 27 to 28s, I in the upper and Q in the lower 14 bits, s14.12 |
| `read_ready` | out | with `read_x`, the half is held and the tone is complete (pilots are always complete) |
| `half_complete` | out | every data tone of the half is written |
| `release_valid`, `release_half` | in | the tone pipeline's last read of a half is done |
| `half_held` | out | the half belongs to the reader |

A read returns its data three cycles after `read_enable` (a read in cycle n gives `read_x` in cycle n + 3). Streams from N_SS to 3 read as zero. A slot with a refused mode reads as zero on every tone and is complete at once.

## Timing

Pilot words of a slot can be read from the cycle after `slot_start`. With beat b of the record in cycle b of the slot, the data tones of the slowest enabled modes (256-QAM, 35 chunks) are complete in cycle 47, and `half_complete` rises in that cycle. A tone pipeline read of data tones of the other half takes the memory port in its cycle and the engine waits, which leaves the figure at 47 when one read in three cycles is made. The 1024-QAM modes take 52 chunks and are complete in cycle 64.

## Halves

Slot k writes the half that the slot sequencer names, normally k mod 2. A half is held from its slot start until `release_valid` names it, and its x words, mode and pilot signs change only while it is not held. So the tone pipeline reads slot k's half while slot k + 1 encodes into the other one, and slot k + 2 may start on the first half only after the release. A slot start on a held half is an assertion failure in simulation, as are a release of a half that is not held, a 17th beat and a read index above 55.

## Resources

The unit (this re-encoder and the delayed-symbol store) is synthesized and placed alone by `fpga/ooc/reenc/run.sh`. The four stream memories hold the x words of both halves and the beat area, one block ram each.
