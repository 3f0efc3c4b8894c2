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

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

.PHONY: test gaps timeline overflow reset planted long intake build clean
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

# records on the port every 352 cycles, so that no record waits: each slot's first tone at most
# 49 cycles after beat 0 of its record (Timeline chapter), the same results
timeline: $(bench) $(beats)
	cd $(ROOT) && $(bench) $(beats) $(BUILD)/timeline.dump --spacing 352 --first-tone 49
	$(MODEL)/bin/dump_compare $(expected) $(BUILD)/timeline.dump $(tags)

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
	verilator --cc --exe --build -j 4 -Wno-fatal --assert -O2 $(coverage) --top-module lm_core \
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

# the intake alone: every word out once and in order, a header never taken ahead, at most two
# words ahead, two idle cycles a packet; then three faults that the bench must catch
intake_bench := $(BUILD)/intake/tb_core_intake

intake: $(intake_bench)
	$(intake_bench) --seed $(SEED)
	$(intake_bench) --seed $(SEED) --no-stalls
	$(intake_bench) --seed $(SEED) --malformed
	$(intake_bench) --seed $(SEED) --malformed --no-stalls
	for fault in "records \* 19'(BEATS)) - 19'd1/records * 19'(BEATS))|" \
			"!take \&\& !peek_pop \&\& !take_pending/!take \&\& !take_pending|" \
			"copy_beats = 19'(BEATS - 1)/copy_beats = 19'(BEATS)|--malformed"; do \
		mkdir -p $(BUILD)/intake/planted && \
		sed "s/$${fault%|*}/" $(ROOT)/rtl/core/lm_core_intake.sv > $(BUILD)/intake/planted/lm_core_intake.sv && \
		! cmp -s $(ROOT)/rtl/core/lm_core_intake.sv $(BUILD)/intake/planted/lm_core_intake.sv && \
		verilator --cc --exe --build -j 4 --assert -Wno-fatal -CFLAGS "-std=c++17 -O2" --top-module lm_core_intake \
			-Mdir $(BUILD)/intake/planted/obj -o $(BUILD)/intake/planted/tb_core_intake \
			$(BUILD)/intake/planted/lm_core_intake.sv $(CURDIR)/tb_core_intake.cpp > /dev/null && \
		$(ROOT)/scripts/expect_fail.sh $(BUILD)/intake/planted/tb_core_intake --seed $(SEED) --packets 60 $${fault#*|} \
			|| exit 1; \
	done

$(intake_bench): $(ROOT)/rtl/core/lm_core_intake.sv $(CURDIR)/tb_core_intake.cpp
	@mkdir -p $(BUILD)/intake
	verilator --cc --exe --build -j 4 --assert -Wno-fatal -CFLAGS "-std=c++17 -O2" --top-module lm_core_intake \
		-Mdir $(BUILD)/intake/obj -o $(intake_bench) $(ROOT)/rtl/core/lm_core_intake.sv $(CURDIR)/tb_core_intake.cpp
