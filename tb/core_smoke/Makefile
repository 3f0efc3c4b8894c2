ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/core/smoke
MODEL := $(BUILD)/model
SEED ?= 1

packets := --packet "mode=1,3 symbols=5 snr=30" --packet "mode=2,3 symbols=5 snr=30" \
	--packet "mode=3,5 symbols=5 snr=30" --packet "mode=4,8 symbols=5 snr=35"
tags := weight_w remod_x corr_y loop_state lms_step lms_e track_power weight_noise weight_sigma

sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/link/lm_link_pkg.sv \
	$(ROOT)/rtl/core/reenc/lm_reenc_tables_pkg.sv $(ROOT)/rtl/wrap/lm_sram_dp.sv $(ROOT)/rtl/wrap/lm_rom.sv \
	$(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/core/reenc/*.sv)) $(wildcard $(ROOT)/rtl/core/store/*.sv) \
	$(wildcard $(ROOT)/rtl/core/pilot/*.sv) $(wildcard $(ROOT)/rtl/core/lms/*.sv) \
	$(wildcard $(ROOT)/rtl/core/power/*.sv) $(wildcard $(ROOT)/rtl/core/qr/*.sv) $(wildcard $(ROOT)/rtl/core/*.sv)

bench := $(BUILD)/tb_core_smoke
beats := $(BUILD)/beats.txt
expected := $(BUILD)/gen/model.dump

.PHONY: test gaps overflow reset planted long build clean
# probe records grouped by the sequence number the core gives with them, and the weights of
# probe 3 against the model's weight records
test: $(bench) $(beats)
	cd $(ROOT) && $(bench) $(beats) $(BUILD)/core.dump --probe3 $(BUILD)/probe3.dump
	$(MODEL)/bin/dump_compare $(expected) $(BUILD)/core.dump $(tags)
	$(MODEL)/bin/dump_compare $(expected) $(BUILD)/probe3.dump weight_w

# replay with random gaps, the same results
gaps: $(bench) $(beats)
	cd $(ROOT) && $(bench) $(beats) $(BUILD)/gaps.dump --gaps
	$(MODEL)/bin/dump_compare $(expected) $(BUILD)/gaps.dump $(tags)

# a full weight fifo for 200 cycles must be flagged and counted, and the frames then differ
overflow: $(bench) $(beats)
	cd $(ROOT) && ! $(bench) $(beats) $(BUILD)/overflow.dump --full-at 3000 > $(BUILD)/overflow.log
	grep -q "weight overflow 1" $(BUILD)/overflow.log
	! $(MODEL)/bin/dump_compare $(expected) $(BUILD)/overflow.dump weight_w > /dev/null
	@echo "PASS the overflow is flagged and the lost entries show"

build: $(bench)

$(MODEL)/bin/lm_gen $(MODEL)/bin/dump_compare $(MODEL)/liblm.a: $(wildcard $(ROOT)/model/src/*.cpp) \
		$(wildcard $(ROOT)/model/include/lm/*.hpp) $(wildcard $(ROOT)/model/tools/*.cpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/bin/lm_gen $(MODEL)/bin/dump_compare

$(expected): $(MODEL)/bin/lm_gen
	$(MODEL)/bin/lm_gen --out $(BUILD)/gen --seed $(SEED) $(packets)

$(BUILD)/replay_beats: $(CURDIR)/replay_beats.cpp $(MODEL)/bin/lm_gen
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include -o $@ $< $(MODEL)/liblm.a

$(beats): $(BUILD)/replay_beats $(expected)
	$(BUILD)/replay_beats $(BUILD)/gen/packets.txt $@

$(bench): $(sources) $(CURDIR)/tb_core_smoke.cpp
	@mkdir -p $(BUILD)/obj
	verilator --cc --exe --build -j 4 -Wno-fatal --assert -O2 --top-module lm_core \
		-Mdir $(BUILD)/obj -o $(bench) $(sources) $(CURDIR)/tb_core_smoke.cpp

clean:
	rm -rf $(BUILD)

# a core reset in the middle of the second packet drops it alone; the packets around it
# must still match the model
RESET_AT ?= 5000
reset: $(bench) $(beats)
	cd $(ROOT) && $(bench) $(beats) $(BUILD)/reset.dump --reset-at $(RESET_AT) | tee $(BUILD)/reset.log
	dropped="$$(sed -n 's/^dropped packets://p' $(BUILD)/reset.log)"; \
	awk -v dropped=" $$dropped " '/^def /{print; next} /^packet /{keep = index(dropped, " " $$2 " ") == 0} keep' \
		$(expected) > $(BUILD)/reset_expected.dump
	$(MODEL)/bin/dump_compare $(BUILD)/reset_expected.dump $(BUILD)/reset.dump weight_w

# each planted fault must stop the bench or change the weights
planted: $(beats) $(expected)
	python3 $(CURDIR)/planted.py --build $(BUILD) $(sources)

# longer packets, more than 20 symbols each at the shortest slots
long_packets := --packet "mode=4,8 symbols=24 snr=35" --packet "mode=2,4 symbols=22 snr=25"

$(BUILD)/long/model.dump: $(MODEL)/bin/lm_gen
	$(MODEL)/bin/lm_gen --out $(BUILD)/long --seed $(SEED) $(long_packets)

$(BUILD)/long/beats.txt: $(BUILD)/replay_beats $(BUILD)/long/model.dump
	$(BUILD)/replay_beats $(BUILD)/long/packets.txt $@

long: $(bench) $(BUILD)/long/beats.txt
	cd $(ROOT) && $(bench) $(BUILD)/long/beats.txt $(BUILD)/long/core.dump
	$(MODEL)/bin/dump_compare $(BUILD)/long/model.dump $(BUILD)/long/core.dump $(tags)
