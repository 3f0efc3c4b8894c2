ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tb_units/lms
MODEL_BUILD ?= $(ROOT)/build/tb_units/model
SEED ?= 1

library := $(MODEL_BUILD)/liblm.a
helpers := $(ROOT)/tb/common/unit_bench.hpp
cflags := -std=c++17 -O2 -I$(ROOT)/model/include -I$(ROOT)/tb/common
sources := $(RTL)/common/lm_fixed_pkg.sv $(RTL)/wrap/lm_sram_dp.sv $(RTL)/core/lms/lm_lms_lane.sv \
	$(RTL)/core/power/isqrt.sv $(RTL)/core/power/lm_power.sv $(CURDIR)/tb_lms_top.sv
bench := $(BUILD)/Vtb_lms_top

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

.PHONY: test long planted build clean

test: $(bench)
	$(bench) --seed $(SEED)
	$(bench) --seed $$(( $(SEED) + 1 )) --gaps

long: $(bench)
	$(bench) --seed $(SEED) --long
	$(bench) --seed $$(( $(SEED) + 1 )) --long --gaps

# each run must fail with a FAIL line
planted: $(bench)
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --plant expected
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --plant step
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --stall 4

build: $(bench)

$(library): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/lm/*.hpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(library)

$(bench): $(sources) tb_lms.cpp $(helpers) $(library)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 0 --assert -Wno-fatal $(coverage) -CFLAGS "$(cflags)" \
		--top-module tb_lms_top -Mdir $(dir $@) $(sources) $(CURDIR)/tb_lms.cpp $(library)

clean:
	rm -rf $(BUILD)
