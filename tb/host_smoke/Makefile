ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/host/smoke
MODEL := $(BUILD)/model
SEED ?= 1

packets := --packet "mode=1,3 symbols=5 snr=30" --packet "mode=2,3 symbols=5 snr=30" \
	--packet "mode=3,5 symbols=5 snr=30" --packet "mode=4,8 symbols=5 snr=35"
windows := --window 0:2:1 --window 1:1:2 --window 2:1:2 --window 3:2:3
repeated := --window 0:2:1 --window 1:1:1 --window 2:3:1 --window 3:2:1
tags := remod_x corr_y loop_state lms_step lms_e track_power weight_h weight_noise weight_sigma weight_w

core_sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/link/lm_link_pkg.sv \
	$(ROOT)/rtl/core/reenc/lm_reenc_tables_pkg.sv $(ROOT)/rtl/wrap/lm_sram_dp.sv $(ROOT)/rtl/wrap/lm_rom.sv \
	$(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/core/reenc/*.sv)) $(wildcard $(ROOT)/rtl/core/store/*.sv) \
	$(wildcard $(ROOT)/rtl/core/pilot/*.sv) $(wildcard $(ROOT)/rtl/core/lms/*.sv) \
	$(wildcard $(ROOT)/rtl/core/power/*.sv) $(wildcard $(ROOT)/rtl/core/qr/*.sv) $(wildcard $(ROOT)/rtl/core/*.sv)
wrap_sources := $(ROOT)/rtl/wrap/lm_sync2.sv $(ROOT)/rtl/wrap/lm_reset_sync.sv $(ROOT)/rtl/wrap/lm_async_fifo.sv \
	$(ROOT)/rtl/wrap/lm_req_ack.sv
trace_sources := $(wildcard $(ROOT)/rtl/trace/*.sv)
host_sources := $(wildcard $(ROOT)/rtl/host/*.sv)

trace_bench := $(BUILD)/trace/tb_trace
host_bench := $(BUILD)/host/tb_host
beats := $(BUILD)/beats.txt
model_dump := $(BUILD)/gen/model.dump

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)
coverage_run = $(if $(COVERAGE),+verilator+coverage+file+$$(mktemp -u $(COVERAGE)/$(notdir $<)-XXXXXX.dat))

.PHONY: test trace trace-packets trace-drops unit unit-region readout host planted clean
test: host unit unit-region readout trace trace-packets trace-drops

# a window on each probe of the first packet, read back from the store and compared bit for bit
trace: $(trace_bench) $(beats) $(model_dump)
	cd $(ROOT) && $(trace_bench) $(beats) $(BUILD)/trace/words.txt $(windows)
	python3 $(ROOT)/rtl/trace/trace_to_dump.py --text $(BUILD)/trace/words.txt $(BUILD)/trace/trace.dump
	python3 $(CURDIR)/window_filter.py $(model_dump) $(BUILD)/trace/expected.dump $(windows)
	$(MODEL)/bin/dump_compare $(BUILD)/trace/expected.dump $(BUILD)/trace/trace.dump $(tags)
	python3 -c "import sys; w = open(sys.argv[1]).read().split(); w[1] = '%016x' % (int(w[1], 16) ^ (1 << 40)); \
		open(sys.argv[2], 'w').write('\n'.join(w) + '\n')" $(BUILD)/trace/words.txt $(BUILD)/trace/flipped.txt
	python3 $(ROOT)/rtl/trace/trace_to_dump.py --text $(BUILD)/trace/flipped.txt $(BUILD)/trace/flipped.dump
	! $(MODEL)/bin/dump_compare $(BUILD)/trace/expected.dump $(BUILD)/trace/flipped.dump $(tags) > /dev/null
	@echo "PASS one flipped bit in the trace is caught by the comparison"

# one-symbol windows in repeat mode, so each probe closes its window at the next packet's first
# record and opens one for that packet; every record must read back under its own packet's line
trace-packets: $(trace_bench) $(beats) $(model_dump)
	cd $(ROOT) && $(trace_bench) $(beats) $(BUILD)/trace/packets.txt $(repeated) --repeat
	python3 $(ROOT)/rtl/trace/trace_to_dump.py --text $(BUILD)/trace/packets.txt $(BUILD)/trace/packets.dump
	python3 $(CURDIR)/window_filter.py --all-packets $(model_dump) $(BUILD)/trace/packets_expected.dump $(repeated)
	$(MODEL)/bin/dump_compare $(BUILD)/trace/packets_expected.dump $(BUILD)/trace/packets.dump $(tags)

# a slow store fills the buffers in the middle of long windows; the dropped records must be
# counted and shown as gaps in the records captured after them. The windows lie in one long
# packet, because a window closes at the next packet's first record.
drops_packets := --packet "mode=4,8 symbols=24 snr=35"

$(BUILD)/drops/packets.txt: $(MODEL)/bin/lm_gen
	$(MODEL)/bin/lm_gen --out $(BUILD)/drops --seed $(SEED) $(drops_packets)

$(BUILD)/drops/beats.txt: $(BUILD)/replay_beats $(BUILD)/drops/packets.txt
	$(BUILD)/replay_beats $(BUILD)/drops/packets.txt $@

trace-drops: $(trace_bench) $(BUILD)/drops/beats.txt
	cd $(ROOT) && $(trace_bench) $(BUILD)/drops/beats.txt $(BUILD)/trace/drops.txt --window 2:1:20 \
		--window 3:1:20 --grant-delay 500 --expect-drops
	! python3 $(ROOT)/rtl/trace/trace_to_dump.py --text $(BUILD)/trace/drops.txt $(BUILD)/trace/drops.dump
	python3 $(ROOT)/rtl/trace/trace_to_dump.py --text --allow-gaps $(BUILD)/trace/drops.txt $(BUILD)/trace/drops.dump

host: $(host_bench)
	cd $(ROOT) && $(host_bench) $(coverage_run)

$(MODEL)/bin/lm_gen $(MODEL)/bin/dump_compare $(MODEL)/liblm.a: $(wildcard $(ROOT)/model/src/*.cpp) \
		$(wildcard $(ROOT)/model/include/lm/*.hpp) $(wildcard $(ROOT)/model/tools/*.cpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL) $(MODEL)/bin/lm_gen $(MODEL)/bin/dump_compare

$(model_dump): $(MODEL)/bin/lm_gen
	$(MODEL)/bin/lm_gen --out $(BUILD)/gen --seed $(SEED) $(packets)

$(BUILD)/replay_beats: $(ROOT)/tb/core_smoke/replay_beats.cpp $(MODEL)/bin/lm_gen
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include -o $@ $< $(MODEL)/liblm.a

$(beats): $(BUILD)/replay_beats $(model_dump)
	$(BUILD)/replay_beats $(BUILD)/gen/packets.txt $@

$(trace_bench): $(core_sources) $(wrap_sources) $(trace_sources) $(CURDIR)/tb_trace_top.sv $(CURDIR)/tb_trace.cpp
	@mkdir -p $(BUILD)/trace/obj
	verilator --cc --exe --build -j 4 -Wno-fatal --assert -O2 $(coverage) --top-module tb_trace_top \
		-Mdir $(BUILD)/trace/obj -o $(trace_bench) $(core_sources) $(wrap_sources) $(trace_sources) \
		$(CURDIR)/tb_trace_top.sv $(CURDIR)/tb_trace.cpp

clean:
	rm -rf $(BUILD)

unit_bench := $(BUILD)/unit/tb_trace_unit
readout_bench := $(BUILD)/readout/tb_readout

# trace capture and host bridge together, the region read back through the FIFO chip and converted
readout: $(readout_bench)
	cd $(ROOT) && $(readout_bench) $(coverage_run) +trace=$(BUILD)/readout/trace.bin
	python3 $(ROOT)/rtl/trace/trace_to_dump.py $(BUILD)/readout/trace.bin $(BUILD)/readout/trace.dump \
		| tee $(BUILD)/readout/reader.log
	grep -q "^454 records (probes 112 114 114 114), 0 cut, 0 after a drop" $(BUILD)/readout/reader.log

$(readout_bench): $(wrap_sources) $(trace_sources) $(host_sources) $(CURDIR)/tb_readout.sv
	@mkdir -p $(BUILD)/readout
	verilator --binary --timing -Wno-fatal --assert -O1 $(coverage) --top-module tb_readout -Mdir $(BUILD)/readout/obj \
		-o $(readout_bench) $(ROOT)/rtl/wrap/lm_sram_dp.sv $(wrap_sources) $(trace_sources) $(host_sources) \
		$(CURDIR)/tb_readout.sv

# trace capture alone: windows, repeats, drops with their counts, a core reset in the spill
unit: $(unit_bench)
	cd $(ROOT) && $(unit_bench) $(coverage_run)

$(unit_bench): $(wrap_sources) $(trace_sources) $(CURDIR)/tb_trace_unit.sv
	@mkdir -p $(BUILD)/unit
	verilator --binary --timing -Wno-fatal --assert -O1 $(coverage) --top-module tb_trace_unit -Mdir $(BUILD)/unit/obj \
		-o $(unit_bench) $(ROOT)/rtl/wrap/lm_sram_dp.sv $(wrap_sources) $(trace_sources) $(CURDIR)/tb_trace_unit.sv

# trace capture with a region of 1,024 words, filled to its end
region_bench := $(BUILD)/unit-region/tb_trace_unit
unit-region: $(region_bench)
	cd $(ROOT) && $(region_bench) $(coverage_run)

$(region_bench): $(wrap_sources) $(trace_sources) $(CURDIR)/tb_trace_unit.sv
	@mkdir -p $(BUILD)/unit-region
	verilator --binary --timing -Wno-fatal --assert -O1 $(coverage) --top-module tb_trace_unit -GREGION_WORDS=1024 \
		-Mdir $(BUILD)/unit-region/obj -o $(region_bench) $(ROOT)/rtl/wrap/lm_sram_dp.sv $(wrap_sources) \
		$(trace_sources) $(CURDIR)/tb_trace_unit.sv

$(host_bench): $(wrap_sources) $(host_sources) $(CURDIR)/tb_host.sv
	@mkdir -p $(BUILD)/host
	verilator --binary --timing -Wno-fatal --assert -O1 $(coverage) --top-module tb_host -Mdir $(BUILD)/host/obj \
		-o $(host_bench) $(ROOT)/rtl/wrap/lm_sram_dp.sv $(wrap_sources) $(host_sources) $(CURDIR)/tb_host.sv

# each planted fault must make its bench fail
planted:
	bash $(CURDIR)/planted.sh $(BUILD)/planted
