ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tb_units/pilot
MODEL_BUILD ?= $(ROOT)/build/tb_units/model
SEED ?= 1

library := $(MODEL_BUILD)/liblm.a
helpers := $(ROOT)/tb/common/unit_bench.hpp
cflags := -std=c++17 -O2 -I$(ROOT)/model/include -I$(ROOT)/tb/common
table := $(RTL)/core/pilot/lm_pilot_table.hex
sources := $(RTL)/common/lm_fixed_pkg.sv $(RTL)/wrap/lm_rom.sv $(RTL)/core/qr/add_subtract.sv \
	$(wildcard $(RTL)/core/pilot/*.sv)
bench := $(BUILD)/Vlm_pilot

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

.PHONY: test long planted build clean

test: $(bench)
	$(bench) --seed $(SEED)
	$(bench) --seed $$(( $(SEED) + 1 )) --gaps
	$(bench) --seed $$(( $(SEED) + 2 )) --spacing 4 --period 240

long: $(bench)
	$(bench) --seed $(SEED) --long
	$(bench) --seed $$(( $(SEED) + 1 )) --long --gaps

# each run must fail with a FAIL line
planted: $(bench)
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --plant expected
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --plant snoop

build: $(bench)

$(library): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/lm/*.hpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(library)

$(bench): $(sources) $(table) tb_pilot.cpp $(helpers) $(library)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 0 --assert -Wno-fatal $(coverage) -CFLAGS "$(cflags)" \
		-GTABLE_FILE='"$(table)"' --top-module lm_pilot -Mdir $(dir $@) $(sources) $(CURDIR)/tb_pilot.cpp $(library)

clean:
	rm -rf $(BUILD)
