ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/qr/tb
SEED ?= 1
COUNT ?= 2000
LANE ?= rtl

ifeq ($(LANE),reference)
GIVENS ?= 1
sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(CURDIR)/lm_qr_lane_reference.sv
else
sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(wildcard $(ROOT)/rtl/core/qr/*.sv)
endif
GIVENS ?= 0

bench := $(BUILD)/$(LANE)/tb_qr_lane
vectors := $(BUILD)/vectors_$(SEED)_$(COUNT)$(if $(filter 1,$(GIVENS)),_givens).txt
writer := $(BUILD)/model/bin/qr_vectors

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --no-assert --build-jobs 4)

.PHONY: test build clean
test: $(bench) $(vectors)
	$(bench) $(vectors)
	$(bench) $(vectors) --gaps $(SEED)
	$(bench) $(vectors) --reset-at $$(( $(COUNT) / 2 ))

build: $(bench)

# the writer needs only the weight engine model, so it is built apart from the rest of the library
$(writer): $(ROOT)/model/tools/qr_vectors.cpp $(ROOT)/model/src/qr.cpp $(ROOT)/model/include/lm/qr.hpp $(ROOT)/model/include/lm/fixed.hpp
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include -o $@ $(ROOT)/model/tools/qr_vectors.cpp $(ROOT)/model/src/qr.cpp

$(vectors): $(writer)
	@mkdir -p $(BUILD)
	$(writer) $(SEED) $(COUNT) $(GIVENS) > $@.tmp
	mv $@.tmp $@

$(bench): $(sources) tb_qr_lane.cpp
	@mkdir -p $(BUILD)/$(LANE)/obj
	verilator --cc --exe --build -j 0 -Wno-fatal $(coverage) --top-module lm_qr_lane \
		-Mdir $(BUILD)/$(LANE)/obj -o $(bench) $(sources) $(CURDIR)/tb_qr_lane.cpp

clean:
	rm -rf $(BUILD)

