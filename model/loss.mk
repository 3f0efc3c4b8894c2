# implementation loss study, run from the top of the tree outside CI

# the results pass through tee, so a missed limit must still fail the target
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

LOSS_OUT ?= build/loss
LOSS_SEED ?= 1
LOSS_CHANNELS ?= 500
LOSS_SYMBOLS ?= 30
LOSS_THREADS ?= 15
# extra lm_loss options, for example --set qr.givens=1 for the multiplier rotations
LOSS_FLAGS ?=
lm_loss := build/model/bin/lm_loss

.PHONY: loss loss-tool

loss-tool:
	$(MAKE) -C model

loss: loss-tool
	mkdir -p $(LOSS_OUT)
	$(lm_loss) --mode 4,8 --snr 34:46:1 --symbols $(LOSS_SYMBOLS) --channels $(LOSS_CHANNELS) \
	  --seed $(LOSS_SEED) --threads $(LOSS_THREADS) --limit 0.5 $(LOSS_FLAGS) | tee $(LOSS_OUT)/four-streams-256qam-3-4.txt
	$(lm_loss) --mode 2,3 --snr 6:16:1 --symbols $(LOSS_SYMBOLS) --channels $(LOSS_CHANNELS) \
	  --seed $(LOSS_SEED) --threads $(LOSS_THREADS) --limit 0.5 $(LOSS_FLAGS) | tee $(LOSS_OUT)/two-streams-16qam-1-2.txt
