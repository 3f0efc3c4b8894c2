ROOT := $(abspath ../..)
AREA ?= tb_top
BUILD ?= $(ROOT)/build/$(AREA)
MODEL := $(BUILD)/model
SEED ?= 1

# short run: one, two and four streams, QPSK to 256-QAM, three packets back to back
short_packets := --packet "mode=1,1 symbols=3 snr=30" --packet "mode=2,3 symbols=2 snr=30" \
	--packet "mode=4,5 symbols=3 snr=32" --packet "mode=4,8 symbols=2 snr=35"
short_gaps := 1,2,0,0,3

# long run: 22 packets, runs of up to six back to back, the longest 24 data symbols
long_packets := --packet "mode=1,0 symbols=4 snr=25" --packet "mode=1,2 symbols=6 snr=25" \
	--packet "mode=1,4 symbols=3 snr=30" --packet "mode=1,7 symbols=5 snr=32" \
	--packet "mode=3,9 symbols=2 snr=38" --packet "mode=2,1 symbols=8 snr=25" \
	--packet "mode=2,4 symbols=22 snr=25" --packet "mode=2,6 symbols=4 snr=32" \
	--packet "mode=2,8 symbols=3 snr=36" --packet "mode=3,2 symbols=5 snr=28" \
	--packet "mode=3,5 symbols=6 snr=32" --packet "mode=3,8 symbols=2 snr=36" \
	--packet "mode=4,1 symbols=1 snr=25" --packet "mode=4,3 symbols=4 snr=28" \
	--packet "mode=4,5 symbols=3 snr=32" --packet "mode=4,8 symbols=24 snr=35" \
	--packet "mode=1,8 symbols=2 snr=36" --packet "mode=2,3 symbols=1 snr=30" \
	--packet "mode=1,5 symbols=1 snr=30" --packet "mode=4,7 symbols=6 snr=34" \
	--packet "mode=3,3 symbols=3 snr=30" --packet "mode=2,5 symbols=2 snr=32"
long_gaps := 2,0,0,0,3,0,1,0,0,0,0,0,5,0,0,0,0,0,2,0,0,0,4

# faults: the forwarded clock stops for 2 us in data record 3 of packet 1 and in the idle period
# after packet 4, lane 3 slips a bit in the last record of packet 3, and the core is reset after the
# third frame of packet 5
faults_packets := --packet "mode=2,3 symbols=3 snr=30" --packet "mode=4,5 symbols=5 snr=32" \
	--packet "mode=1,3 symbols=3 snr=30" --packet "mode=2,4 symbols=4 snr=30" \
	--packet "mode=4,8 symbols=3 snr=35" --packet "mode=3,5 symbols=6 snr=32" \
	--packet "mode=1,1 symbols=2 snr=30" --packet "mode=4,3 symbols=2 snr=30"
faults_gaps := 1,2,30,2,30,30,0,0,3
faults_args := +clock_loss=1,7,60,2000/4,-1,40,2000 +slip=3,8,70,3 +core_reset=5,3,1000

# full store: seven packets of 11 records back to back into a ring of 24 records, the size written
# over usb before the first packet
full_packets := --packet "mode=1,3 symbols=6 snr=30" --packet "mode=2,4 symbols=6 snr=30" \
	--packet "mode=4,5 symbols=6 snr=32" --packet "mode=3,2 symbols=6 snr=28" \
	--packet "mode=4,8 symbols=6 snr=35" --packet "mode=2,1 symbols=6 snr=25" \
	--packet "mode=1,7 symbols=6 snr=32"
full_gaps := 1,0,0,0,0,0,0,3
full_args := +ring_register=24

# trace readout: four packets, a window on every probe of every packet, read back over usb
trace_packets := --packet "mode=1,3 symbols=5 snr=30" --packet "mode=2,3 symbols=5 snr=30" \
	--packet "mode=3,5 symbols=5 snr=30" --packet "mode=4,8 symbols=5 snr=35"
trace_gaps := 1,2,0,0,3
trace_windows := 0:2:1/1:1:1/2:1:1/3:2:1
trace_tags := remod_x corr_y loop_state lms_step lms_e track_power weight_h weight_noise weight_sigma weight_w
trace_args := +trace_windows=$(trace_windows) +trace_out=$(BUILD)/trace/words.txt

# core, tx and usb domain resets alone in mid-traffic, with register accesses in and after each
resets_packets := --packet "mode=2,3 symbols=3 snr=30" --packet "mode=4,5 symbols=4 snr=32" \
	--packet "mode=1,3 symbols=3 snr=30" --packet "mode=3,5 symbols=4 snr=32" \
	--packet "mode=2,4 symbols=4 snr=30" --packet "mode=4,8 symbols=3 snr=35" \
	--packet "mode=1,1 symbols=3 snr=30" --packet "mode=3,2 symbols=2 snr=28"
resets_gaps := 1,2,10,10,10,2,0,0,3
resets_args := +trace_windows=3:2:1 +domain_reset=core,1,2,1000/tx,3,2,1000/usb,4,2,2000

# mem domain reset alone in mid-traffic; the next packets wait for the link and the store
reset_mem_packets := --packet "mode=2,3 symbols=3 snr=30" --packet "mode=4,5 symbols=4 snr=32" \
	--packet "mode=3,5 symbols=3 snr=32" --packet "mode=1,3 symbols=3 snr=30" \
	--packet "mode=4,8 symbols=3 snr=35" --packet "mode=2,4 symbols=2 snr=30"
reset_mem_gaps := 1,0,0,0,8,0,3
reset_mem_args := +domain_reset=mem,1,2,1000

# the same mem reset one cycle after the core has taken the first beat of data record 3 of packet 1
reset_mem_record_packets := $(reset_mem_packets)
reset_mem_record_gaps := $(reset_mem_gaps)
reset_mem_record_args := +domain_reset=mem,1,-3,1000

# core reset while the next packet's header beat waits in the replay fifo's output register
replay_reset_packets := --packet "mode=2,3 symbols=3 snr=30" --packet "mode=4,5 symbols=3 snr=32" \
	--packet "mode=3,5 symbols=3 snr=32" --packet "mode=1,3 symbols=2 snr=30"
replay_reset_gaps := 1,0,0,0,3
replay_reset_args := +replay_reset=2,40,1000

# The forwarded clock stops 4 us into packet 1 for 61 us. Packets 1 to 5 are the shortest, 24 us
# each, back to back, and the link retrains 24 to 30 us after the clock returns, so it is back after
# the header of packet 4 (72 us) and before that of packet 5 (96 us): packets 1 to 4 are lost.
outage_packets := --packet "mode=2,3 symbols=2 snr=30" --packet "mode=1,3 symbols=1 snr=30" \
	--packet "mode=4,5 symbols=1 snr=32" --packet "mode=3,5 symbols=1 snr=32" \
	--packet "mode=2,4 symbols=1 snr=30" --packet "mode=4,8 symbols=1 snr=35" \
	--packet "mode=1,1 symbols=3 snr=30"
outage_gaps := 1,0,0,0,0,0,3,3
outage_args := +clock_loss=1,1,0,61000,4 +rx_poll

# store status over usb: packet 1 cut after its second HT-LTF record, packets 2 to 19 left out so
# that the sequence numbers jump by 18, and the ring size written while packet 0 is in the ring
store_flags_packets := --packet "mode=2,3 symbols=10 snr=30" --packet "mode=4,5 symbols=4 snr=32" \
	$(foreach n,2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19,--packet "mode=1,1 symbols=1 snr=30") \
	--packet "mode=3,5 symbols=3 snr=32" --packet "mode=4,8 symbols=2 snr=35"
store_flags_gaps := 1,0,10,2,3
store_flags_edit := --cut 1:3 --leave-out 2-19
store_flags_args := +store_flags +cut_packet=1

# window sequence: packet 0 reaches neither window, packets 1 to 3 back to back (probe 3 tag 4 once,
# probe 2 symbol 2 in repeat mode)
window_sequence_packets := --packet "mode=1,3 symbols=1 snr=30" --packet "mode=4,8 symbols=3 snr=35" \
	--packet "mode=4,8 symbols=3 snr=35" --packet "mode=2,3 symbols=2 snr=30"
window_sequence_gaps := 1,3,0,0,3
window_sequence_args := +window_sequence

# start-up with lane 2 held low until the first tap search has failed, rx registers read over usb
dead_lane_packets := --packet "mode=2,3 symbols=2 snr=30" --packet "mode=4,5 symbols=2 snr=32"
dead_lane_gaps := 1,0,3
dead_lane_args := +dead_lane=2

# tx reset for 1 us while the core writes a frame after frame 1 of packet 1 has left, the reset
# reaching the weight fifo's read pointer synchronizer a core cycle late
tx_skew_packets := --packet "mode=2,3 symbols=3 snr=30" --packet "mode=4,5 symbols=4 snr=32" \
	--packet "mode=3,5 symbols=3 snr=32" --packet "mode=1,3 symbols=2 snr=30"
tx_skew_gaps := 1,0,0,0,3
tx_skew_args := +tx_reset_skew=1,1,1000

rtl_sources := $(shell sed -n 's|^\([^/ ].*\.sv\)$$|$(ROOT)/\1|p' $(ROOT)/fpga/flow/files.f | grep -v ecp5_cells.sv)
models := $(filter-out %_tb.sv,$(wildcard $(ROOT)/fpga/sim/*.v))
bench_sv := $(CURDIR)/lvds_source.sv $(CURDIR)/lvds_sink.sv $(CURDIR)/sdram_model.sv $(CURDIR)/usb_host.sv \
	$(CURDIR)/tb_top.sv
bench_cpp := $(CURDIR)/tb_top.cpp $(ROOT)/tb/sdram/sdram_device.cpp
sim := $(BUILD)/obj/tb_top
DEFINES ?=

# line coverage when COVERAGE names a folder for the counts, a file a run
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)
coverage_run := $(if $(COVERAGE),+verilator+coverage+file+$$(mktemp -u $(COVERAGE)/tb_top-XXXXXX.dat))

.PHONY: test long faults full planted trace ring resets reset-mem reset-mem-record replay-reset outage planted-cases \
	store-flags window-sequence dead-lane tx-skew coverage-assertions rates rates-sustained rates-sweep rates-planted build clean
short_args := +packets=$(BUILD)/short/packets.txt +dump=$(BUILD)/short/model.dump

test: $(sim) $(BUILD)/short/packets.txt
	cd $(ROOT) && $(sim) $(short_args) $(coverage_run) | tee $(BUILD)/short/run.log
	grep -q "^PASS top" $(BUILD)/short/run.log

# a flipped bit in one expected word, and a deadline one cycle shorter than the largest latency
# of the short run, must each fail the bench
planted: $(sim) $(BUILD)/short/packets.txt
	test -f $(BUILD)/short/run.log || $(MAKE) test
	grep -q "^PASS top" $(BUILD)/short/run.log || (echo "FAIL planted: the short run must pass first"; false)
	cd $(ROOT) && ! $(sim) $(short_args) +flip_frame=1 > $(BUILD)/short/planted_flip.log
	grep "^ERROR packet 0 tag 2 tone 10 stream 1 chain 1 real" $(BUILD)/short/planted_flip.log
	grep "^FAIL frames" $(BUILD)/short/planted_flip.log
	latency=$$(sed -n 's/.*largest latency \([0-9.]*\) cycles.*/\1/p' $(BUILD)/short/run.log); \
	bound=$$(python3 -c "import math, sys; print(math.ceil(float(sys.argv[1])) - 1)" $$latency); \
	echo "largest latency $$latency cycles, planted bound $$bound cycles"; \
	cd $(ROOT) && ! $(sim) $(short_args) +deadline_cycles=$$bound > $(BUILD)/short/planted_deadline.log
	grep -m 3 "^ERROR n+2 deadline missed" $(BUILD)/short/planted_deadline.log
	grep "^FAIL n+2 deadline" $(BUILD)/short/planted_deadline.log
	@echo "PASS planted: both faults caught"

long: $(sim) $(BUILD)/long/packets.txt
	cd $(ROOT) && $(sim) +packets=$(BUILD)/long/packets.txt +dump=$(BUILD)/long/model.dump $(coverage_run) \
		| tee $(BUILD)/long/run.log
	grep -q "^PASS top" $(BUILD)/long/run.log

faults: $(sim) $(BUILD)/faults/packets.txt
	cd $(ROOT) && $(sim) +packets=$(BUILD)/faults/packets.txt +dump=$(BUILD)/faults/model.dump $(faults_args) $(coverage_run) \
		| tee $(BUILD)/faults/run.log
	grep -q "^PASS top" $(BUILD)/faults/run.log

full: $(sim) $(BUILD)/full/packets.txt
	$(call run,full)
	grep -q "^PASS top" $(BUILD)/full/run.log

run = cd $(ROOT) && $(sim) +packets=$(BUILD)/$(1)/packets.txt +dump=$(BUILD)/$(1)/model.dump $($(1)_args) $(coverage_run) \
	| tee $(BUILD)/$(1)/run.log

# every record read back over usb equals the model's, packet by packet; one flipped bit must fail
trace: $(sim) $(BUILD)/trace/packets.txt $(MODEL)/bin/dump_compare
	$(call run,trace)
	grep -q "^PASS top" $(BUILD)/trace/run.log
	python3 $(ROOT)/rtl/trace/trace_to_dump.py --text $(BUILD)/trace/words.txt $(BUILD)/trace/trace.dump
	python3 $(CURDIR)/trace_expect.py $(BUILD)/trace/model.dump $(BUILD)/trace/expected.dump \
		--windows $(trace_windows) --counts $(BUILD)/trace/words.txt.counts --actual $(BUILD)/trace/trace.dump
	$(MODEL)/bin/dump_compare $(BUILD)/trace/expected.dump $(BUILD)/trace/trace.dump $(trace_tags)
	python3 -c "import sys; w = open(sys.argv[1]).read().split(); w[1] = '%016x' % (int(w[1], 16) ^ (1 << 40)); \
		open(sys.argv[2], 'w').write('\n'.join(w) + '\n')" $(BUILD)/trace/words.txt $(BUILD)/trace/flipped.txt
	python3 $(ROOT)/rtl/trace/trace_to_dump.py --text $(BUILD)/trace/flipped.txt $(BUILD)/trace/flipped.dump
	! $(MODEL)/bin/dump_compare $(BUILD)/trace/expected.dump $(BUILD)/trace/flipped.dump $(trace_tags) > /dev/null
	python3 $(CURDIR)/trace_expect.py $(BUILD)/trace/model.dump $(BUILD)/trace/repeat.dump --windows $(trace_windows) \
		--last-window $(BUILD)/trace/repeat.counts > /dev/null
	! python3 $(CURDIR)/trace_expect.py $(BUILD)/trace/model.dump $(BUILD)/trace/repeat.dump \
		--windows $(trace_windows) --counts $(BUILD)/trace/repeat.counts > $(BUILD)/trace/repeat.log
	grep "^FAIL probe 0" $(BUILD)/trace/repeat.log
	@echo "PASS trace: records match the model, a flipped bit and counters cleared by a repeat window are caught"

# the full-store run under its second name, after the ring size register that it writes
ring: full

resets: $(sim) $(BUILD)/resets/packets.txt
	$(call run,resets)
	grep -q "^PASS top" $(BUILD)/resets/run.log

reset-mem: $(sim) $(BUILD)/reset_mem/packets.txt
	$(call run,reset_mem)
	grep -q "^PASS top" $(BUILD)/reset_mem/run.log

reset-mem-record: $(sim) $(BUILD)/reset_mem_record/packets.txt
	$(call run,reset_mem_record)
	grep -q "^PASS top" $(BUILD)/reset_mem_record/run.log

replay-reset: $(sim) $(BUILD)/replay_reset/packets.txt
	$(call run,replay_reset)
	grep -q "^PASS top" $(BUILD)/replay_reset/run.log

outage: $(sim) $(BUILD)/outage/packets.txt
	$(call run,outage)
	grep -q "^PASS top" $(BUILD)/outage/run.log

store-flags: $(sim) $(BUILD)/store_flags/packets.txt
	$(call run,store_flags)
	grep -q "^PASS top" $(BUILD)/store_flags/run.log

window-sequence: $(sim) $(BUILD)/window_sequence/packets.txt
	$(call run,window_sequence)
	grep -q "^PASS top" $(BUILD)/window_sequence/run.log

dead-lane: $(sim) $(BUILD)/dead_lane/packets.txt
	$(call run,dead_lane)
	grep -q "^PASS top" $(BUILD)/dead_lane/run.log

tx-skew: $(sim) $(BUILD)/tx_skew/packets.txt
	$(call run,tx_skew)
	grep -q "^PASS top" $(BUILD)/tx_skew/run.log

# the short run in a build of its own with line coverage and the design's assertions on
coverage-assertions:
	mkdir -p $(BUILD)/coverage_assertions/counts
	$(MAKE) test BUILD=$(BUILD)/coverage_assertions MODEL=$(MODEL) COVERAGE=$(BUILD)/coverage_assertions/counts

# every check of the new cases given a wrong expectation or a bench fault, four runs; each listed
# message must appear and each run must fail
resets_caught := "read 0:0x00: reply complete" "tx identification" "in-reset flags" \
	"scratch read at the end gives" "probe 3 window after the core reset reads" \
	"a strobe or the bus driven while the usb domain is in reset" "register 0x04 reads 0 after the usb reset" \
	"block read after the usb reset differs" "tx edges carried a one while tx was in reset" \
	"frame tagged [0-9]* of packet 3 " "tx frames sent reads" "replies with status 1 counted" \
	"the fpga drives the bus while the chip"
reset_mem_caught := "a command while the mem domain is in reset" "SDRAM initialized bit 0 right after the mem reset" \
	"ring size after the mem reset reads" "committed packets: [0-9]*, expected" "refresh gaps, " \
	"in-reset flags" "scratch read at the end gives"
outage_caught := "link drops: 4, expected 3" \
	"rx status never showed" "rx retrain count reads" "more than 10000" \
	"ring size after a write of 65,535 reads" "the store never ran full" "header of packet 9 never waited"
store_flags_caught := "ring size in use after a write of 3" "ring size in use with packet 0 in the ring" \
	"store status 0x05 after the cut packet" "store status 0x0d at the end" "replay beat 0 of a record of type 2"
planted_store_flags_args := $(store_flags_args)
planted_resets_args := $(resets_args)
planted_reset_mem_args := $(reset_mem_args)
planted_outage_args := $(outage_args) +ring_register=20000 +replay_reset=9,40,1000

planted-cases: $(sim) $(BUILD)/resets/packets.txt $(BUILD)/reset_mem/packets.txt $(BUILD)/outage/packets.txt \
		$(BUILD)/store_flags/packets.txt
	set -e; cd $(ROOT); for run in resets reset_mem outage store_flags; do \
		log=$(BUILD)/$$run/planted.log; \
		case $$run in resets) args="$(planted_resets_args)"; caught='$(resets_caught)';; \
			reset_mem) args="$(planted_reset_mem_args)"; caught='$(reset_mem_caught)';; \
			outage) args="$(planted_outage_args)"; caught='$(outage_caught)';; \
			store_flags) args="$(planted_store_flags_args)"; caught='$(store_flags_caught)';; esac; \
		if $(sim) +packets=$(BUILD)/$$run/packets.txt +dump=$(BUILD)/$$run/model.dump $$args +plant > $$log; then \
			echo "FAIL planted-cases: the planted $$run run passed"; exit 1; fi; \
		eval "set -- $$caught"; for message in "$$@"; do \
			if grep -q "^ERROR.*$$message" $$log; then echo "caught in $$run: $$message"; \
			else echo "FAIL planted-cases: $$run never reported: $$message"; exit 1; fi; done; \
	done
	@echo "PASS planted-cases: every planted fault of the new cases was caught"

# release runs, outside CI: two of the longest packets at half air rate, the offered-load sweep and
# two planted misses, at most three simulations at once
RATE_JOBS ?= 3
rates_command = python3 $(CURDIR)/rates.py --build $(BUILD)/rates --sim $(sim) --lm-gen $(MODEL)/bin/lm_gen \
	--jobs $(RATE_JOBS)

rates: $(sim) $(MODEL)/bin/lm_gen
	$(rates_command)

rates-sustained: $(sim) $(MODEL)/bin/lm_gen
	$(rates_command) --points sustained

rates-sweep: $(sim) $(MODEL)/bin/lm_gen
	$(rates_command) --points sweep

rates-planted: $(sim) $(MODEL)/bin/lm_gen
	$(rates_command) --points planted

build: $(sim)

$(MODEL)/bin/lm_gen $(MODEL)/bin/dump_compare: $(wildcard $(ROOT)/model/src/*.cpp) \
		$(wildcard $(ROOT)/model/include/lm/*.hpp) $(wildcard $(ROOT)/model/tools/*.cpp)
	$(MAKE) -C $(ROOT)/model MAKEOVERRIDES= BUILD=$(MODEL) $(MODEL)/bin/lm_gen $(MODEL)/bin/dump_compare

$(MODEL)/liblm.a: $(MODEL)/bin/lm_gen

$(BUILD)/%/packets.txt: $(MODEL)/bin/lm_gen $(CURDIR)/idle_gaps.py $(CURDIR)/Makefile
	@mkdir -p $(BUILD)/$*/gen
	$(MODEL)/bin/lm_gen --out $(BUILD)/$*/gen --seed $(SEED) --idle 1 $($*_packets) > $(BUILD)/$*/gen.log
	python3 $(CURDIR)/idle_gaps.py $(BUILD)/$*/gen/packets.txt $@ --gaps $($*_gaps) $($*_edit) \
		--dump $(BUILD)/$*/gen/model.dump $(BUILD)/$*/model.dump

$(sim): $(rtl_sources) $(models) $(bench_sv) $(bench_cpp) $(CURDIR)/tb_paths.svh $(MODEL)/liblm.a
	@mkdir -p $(BUILD)/obj
	verilator --binary --timing --assert -O2 -j 4 $(coverage) -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style -Wno-ZERODLY \
		-Wno-MULTIDRIVEN --top-module tb_top -Mdir $(BUILD)/obj -o tb_top $(DEFINES) \
		-I$(CURDIR) -CFLAGS "-O2 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/sdram" \
		-LDFLAGS "$(MODEL)/liblm.a" \
		$(models) $(rtl_sources) $(bench_sv) $(bench_cpp) > $(BUILD)/verilate.log 2>&1 \
		|| (tail -40 $(BUILD)/verilate.log; false)

clean:
	rm -rf $(BUILD)

# Four packets back to back, A (packet 2) and B (packet 3) of one to three data records, then two
# more after a long idle stretch. The forwarded clock stops in B's header record at bit B of word W,
# that is (16 W + B) x 1.667 ns after the first bit of B's sync word, for NS ns, one run per stop
# W:B,NS (W alone for bit 0). A must be replayed whole and B alone counted as a link drop.
following_sync_packets := --packet "mode=2,3 symbols=4 snr=30" --packet "mode=4,5 symbols=1 snr=32" \
	--packet "mode=3,5 symbols=2 snr=32" --packet "mode=1,3 symbols=3 snr=30" \
	--packet "mode=4,8 symbols=2 snr=35" --packet "mode=2,4 symbols=1 snr=30"
following_sync_gaps := 1,0,0,0,14,0,3

# The sync word ends on lane 8, the latest at 200 ps skew, 16 x 1.667 + 0.2 = 26.87 ns after its
# first bit on the clock, so A must survive stops from 126.87 ns on. That is bit 76.12, and the first
# whole bit is 77 (4:13, 128.3 ns). Then 0.2, 0.3, 0.4, 0.45, 0.47, 0.49, 0.51, 0.52, 0.55 and 0.6 us,
# and words 23 to 112 (0.61 to 2.99 us).
following_sync_stops := 4:13,6000 7:8,42000 11:4,3000 15,24000 16:14,2000 17:10,15000 18:6,36000 \
	19:2,8000 19:8,2000 20:10,28000 22:8,12000 23,42000 45,10000 68,2000 90,30000 112,20000
following_sync_bad_stops := 4:16,2000 4:,2000 4:1:2,2000 150,2000 4,0 4,2000,0 4:13,+2000 4,2000,1,1
FOLLOWING_SYNC_JOBS ?= 4
following_sync_run = $(sim) +packets=$(BUILD)/following_sync/packets.txt +dump=$(BUILD)/following_sync/model.dump \
	+clock_loss=3,0,$$1 +rx_poll

# every malformed stop must be refused at set-up; then the stops run, at most FOLLOWING_SYNC_JOBS at
# once and each cut at 600 s, and every log must hold PASS top and a zero exit status
.PHONY: following-sync
following-sync: $(sim) $(BUILD)/following_sync/packets.txt
	set -e; cd $(ROOT); for stop in $(following_sync_bad_stops); do \
		log=$(BUILD)/following_sync/bad.log; \
		if $(sim) +packets=$(BUILD)/following_sync/packets.txt +dump=$(BUILD)/following_sync/model.dump \
			+clock_loss=3,0,$$stop > $$log 2>&1 || ! grep -q "^ERROR bench set-up: bad clock_loss fault" $$log; then \
			cat $$log; echo "FAIL following-sync: +clock_loss=3,0,$$stop was not refused"; exit 1; fi; \
		echo "refused +clock_loss=3,0,$$stop"; \
	done
	rm -f $(BUILD)/following_sync/run_*.log
	cd $(ROOT) && printf '%s\n' $(following_sync_stops) | xargs -P $(FOLLOWING_SYNC_JOBS) -n 1 sh -c \
		'log=$(BUILD)/following_sync/run_$$(echo $${1%,*} | tr : _).log; \
		timeout 600 $(following_sync_run) $(coverage_run) > $$log 2>&1; echo "exit status $$?" >> $$log' stop
	@failed=0; for stop in $(following_sync_stops); do \
		place=$${stop%,*}; log=$(BUILD)/following_sync/run_$$(echo $$place | tr : _).log; \
		grep -E "^(link fault|frames:|packets dropped)|link fault [0-9.]* ns after" $$log || true; \
		if grep -q "^PASS top" $$log && grep -q "^exit status 0$$" $$log; then echo "PASS stop at $$place"; \
		else grep "^ERROR" $$log | head -5 || true; echo "FAIL stop at $$place (log in $$log)"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "FAIL following-sync: $$failed of $(words $(following_sync_stops)) stops failed"; exit 1; fi
	@echo "PASS following-sync: packet 2 replayed whole and packet 3 alone counted at every stop"
