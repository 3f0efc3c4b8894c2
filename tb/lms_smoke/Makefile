ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/lms/smoke
SEED ?= 1
PACKETS ?= 12
SLOTS ?= 5
STALL ?= 5

sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/wrap/lm_sram_dp.sv \
	$(wildcard $(ROOT)/rtl/core/lms/*.sv) $(wildcard $(ROOT)/rtl/core/power/*.sv) \
	$(CURDIR)/lms_tracker_smoke.sv
model := $(addprefix $(ROOT)/model/src/,lms.cpp ltf.cpp noise.cpp modes.cpp qr.cpp)

bench := $(BUILD)/tb_lms_smoke
writer := $(BUILD)/lms_vectors
vectors := $(BUILD)/vectors_$(SEED)_$(PACKETS)_$(SLOTS).txt

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

.PHONY: test stall-check assertions reset-check build clean
test: $(bench) $(vectors)
	$(bench) $(vectors) --stall $(STALL)
	$(bench) $(vectors) --stall $(STALL) --gaps $(SEED)

# one cycle less than the stated stall must make the step late
stall-check: $(bench) $(vectors)
	! $(bench) $(vectors) --stall $$(( $(STALL) - 1 ))

# a tone offered again while its write-back is pending, and one offered too soon, must stop the bench
assertions: $(bench) $(vectors)
	$(bench) $(vectors) --repeat 12 > $(BUILD)/repeat.log 2>&1; test $$? -ne 0
	grep -q "read while its write-back is pending" $(BUILD)/repeat.log
	$(bench) $(vectors) --repeat 6 > $(BUILD)/spacing.log 2>&1; test $$? -ne 0
	grep -q "offered less than 12 cycles after the last" $(BUILD)/spacing.log
	@echo "PASS both lane assertions fire"

# four-state run in Icarus: no unknown control output from reset on, with a planted unknown caught
reset-check:
	@mkdir -p $(BUILD)/reset-planted
	iverilog -g2012 -o $(BUILD)/reset.vvp $(sources) $(CURDIR)/lms_reset_tb.sv 2> $(BUILD)/reset-build.log
	vvp -n $(BUILD)/reset.vvp | tee $(BUILD)/reset.log | tail -2
	grep -q "^PASS" $(BUILD)/reset.log && ! grep -q "^FAIL" $(BUILD)/reset.log
	cp $(sources) $(BUILD)/reset-planted/
	sed -i "s/out_valid <= 1'b0;/out_valid <= 1'bx;/" $(BUILD)/reset-planted/lm_lms_lane.sv
	iverilog -g2012 -o $(BUILD)/reset-planted.vvp $(addprefix $(BUILD)/reset-planted/,$(notdir $(sources))) \
		$(CURDIR)/lms_reset_tb.sv 2> /dev/null
	vvp -n $(BUILD)/reset-planted.vvp > $(BUILD)/reset-planted.log
	grep -q "^FAIL" $(BUILD)/reset-planted.log
	@echo "PASS the planted unknown out_valid is caught"

build: $(bench)

$(writer): $(CURDIR)/lms_vectors.cpp $(model) $(wildcard $(ROOT)/model/include/lm/*.hpp)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include -o $@ $(CURDIR)/lms_vectors.cpp $(model)

$(vectors): $(writer)
	@mkdir -p $(BUILD)
	$(writer) $(SEED) $(PACKETS) $(SLOTS) > $@.tmp
	mv $@.tmp $@

$(bench): $(sources) $(CURDIR)/tb_lms_smoke.cpp
	@mkdir -p $(BUILD)/obj
	verilator --cc --exe --build -j 0 -Wno-fatal --assert $(coverage) --top-module lms_tracker_smoke \
		-Mdir $(BUILD)/obj -o $(bench) $(sources) $(CURDIR)/tb_lms_smoke.cpp

clean:
	rm -rf $(BUILD)

# each planted fault must make the bench fail; a fault that is not caught fails this target
planted_faults := \
	"lm_lms_lane.sv@UPDATE_SHIFT + int'(m)@UPDATE_SHIFT + 1 + int'(m)" \
	"lm_lms_lane.sv@record == 2'(stream + 2'd1)@record == 2'(stream + 2'd2)" \
	"lm_lms_lane.sv@at\[SIGNAL_SQUARE_AT + 7\]@at[SIGNAL_SQUARE_AT + 9]" \
	"lm_power.sv@SMOOTH_SHIFT = 2@SMOOTH_SHIFT = 3" \
	"isqrt.sv@{partial_next, 2'b01}@{partial_next, 2'b11}"

.PHONY: planted
planted: $(vectors)
	@status=0; number=0; for fault in $(planted_faults); do \
		number=$$((number + 1)); \
		file=$${fault%%@*}; rest=$${fault#*@}; old=$${rest%%@*}; new=$${rest#*@}; \
		dir=$(BUILD)/planted/$$number; rm -rf $$dir; mkdir -p $$dir; \
		copies=""; for source in $(sources); do \
			cp $$source $$dir/; copies="$$copies $$dir/$$(basename $$source)"; done; \
		sed -i "s#$$old#$$new#" $$dir/$$file; \
		if cmp -s $$dir/$$file $$(echo $(sources) | tr ' ' '\n' | grep "/$$file$$"); then \
			echo "planted $$number: text not found in $$file"; status=1; continue; fi; \
		verilator --cc --exe --build -j 0 -Wno-fatal --assert --top-module lms_tracker_smoke \
			-Mdir $$dir/obj -o $$dir/bench $$copies $(CURDIR)/tb_lms_smoke.cpp > $$dir/build.log 2>&1 \
			|| { echo "planted $$number: does not build"; status=1; continue; }; \
		if $$dir/bench $(vectors) > $$dir/run.log 2>&1; then \
			echo "planted $$number ($$file): not caught"; status=1; \
		else echo "planted $$number ($$file): caught, $$(tail -2 $$dir/run.log | head -1)"; fi; \
	done; exit $$status
