ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/qr/tb
SEED ?= 1
COUNT ?= 2000
LANE ?= rtl
# arithmetic of the vectors, the model's default when empty
GIVENS ?=

ifeq ($(LANE),reference)
sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(CURDIR)/lm_qr_lane_reference.sv
else
sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/wrap/lm_rom.sv $(wildcard $(ROOT)/rtl/core/qr/*.sv)
endif

bench := $(BUILD)/$(LANE)/tb_qr_lane
vectors := $(BUILD)/vectors_$(SEED)_$(COUNT)$(if $(GIVENS),_$(GIVENS)).txt
writer := $(BUILD)/model/bin/qr_vectors
table_check := $(BUILD)/model/bin/table_check
model_sources := $(ROOT)/model/src/qr.cpp $(ROOT)/model/include/lm/qr.hpp $(ROOT)/model/include/lm/fixed.hpp

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

# the lane reads its rotation table from a path relative to the top of the tree
.PHONY: test build planted clean
test: $(bench) $(vectors) $(table_check)
	$(table_check) $(ROOT)/rtl/core/qr/qr_rotation_table.hex
	cd $(ROOT) && $(bench) $(vectors)
	cd $(ROOT) && $(bench) $(vectors) --gaps $(SEED)
	cd $(ROOT) && $(bench) $(vectors) --reset-at $$(( $(COUNT) / 2 ))
	cd $(ROOT) && $(bench) $(vectors) --idles 2000

build: $(bench)

# one fault at a time in a copy of the lane's sources, each of which the bench must catch
planted: $(vectors)
	$(CURDIR)/plant_faults.sh $(BUILD) $(vectors)

# the writer needs only the weight engine model, so it is built apart from the rest of the library
$(writer): $(ROOT)/model/tools/qr_vectors.cpp $(model_sources)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include -o $@ $(ROOT)/model/tools/qr_vectors.cpp $(ROOT)/model/src/qr.cpp

$(table_check): $(CURDIR)/table_check.cpp $(model_sources)
	@mkdir -p $(dir $@)
	g++ -std=c++17 -O2 -Wall -Wextra -I$(ROOT)/model/include -o $@ $(CURDIR)/table_check.cpp $(ROOT)/model/src/qr.cpp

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
