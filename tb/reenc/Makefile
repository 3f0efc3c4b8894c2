ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tb_units/reenc
MODEL_BUILD ?= $(ROOT)/build/tb_units/model
SEED ?= 1

library := $(MODEL_BUILD)/liblm.a
helpers := $(ROOT)/tb/common/unit_bench.hpp
reenc_sources := $(RTL)/core/reenc/lm_reenc_tables_pkg.sv $(RTL)/wrap/lm_sram_dp.sv \
	$(filter-out %_pkg.sv,$(wildcard $(RTL)/core/reenc/*.sv))
store_sources := $(RTL)/wrap/lm_sram_dp.sv $(RTL)/core/store/lm_symbol_store.sv
# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)
verilate := verilator --cc --exe --build -j 4 --assert -Wno-fatal $(coverage) \
	-CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include -I$(ROOT)/tb/common"

reenc_bench := $(BUILD)/reenc/Vlm_reenc
store_bench := $(BUILD)/store/Vlm_symbol_store

.PHONY: test long planted build clean

test: $(reenc_bench) $(store_bench)
	$(reenc_bench) --seed $(SEED)
	$(reenc_bench) --seed $$(( $(SEED) + 1 )) --gaps
	$(store_bench) --seed $(SEED)

long: $(reenc_bench) $(store_bench)
	$(reenc_bench) --seed $(SEED) --long
	$(reenc_bench) --seed $$(( $(SEED) + 1 )) --long --gaps
	$(store_bench) --seed $(SEED) --long

# each run must fail with a FAIL line
planted: $(reenc_bench) $(store_bench)
	$(ROOT)/scripts/expect_fail.sh $(reenc_bench) --seed $(SEED) --packets 1 --symbols 2 --plant expected
	$(ROOT)/scripts/expect_fail.sh $(reenc_bench) --seed $(SEED) --packets 1 --symbols 2 --plant stimulus
	$(ROOT)/scripts/expect_fail.sh $(reenc_bench) --seed $(SEED) --packets 1 --symbols 2 --plant overwrite
	$(ROOT)/scripts/expect_fail.sh $(store_bench) --seed $(SEED) --plant expected
	$(ROOT)/scripts/expect_fail.sh $(store_bench) --seed $(SEED) --plant overwrite

build: $(reenc_bench) $(store_bench)

$(library): $(wildcard $(ROOT)/model/src/*.cpp $(ROOT)/model/include/lm/*.hpp)
	$(MAKE) -C $(ROOT)/model BUILD=$(MODEL_BUILD) $(library)

$(reenc_bench): $(reenc_sources) tb_reenc.cpp $(helpers) $(library)
	@mkdir -p $(dir $@)
	$(verilate) --top-module lm_reenc -Mdir $(dir $@) $(reenc_sources) $(CURDIR)/tb_reenc.cpp $(library)

$(store_bench): $(store_sources) tb_store.cpp $(helpers) $(library)
	@mkdir -p $(dir $@)
	$(verilate) --top-module lm_symbol_store -Mdir $(dir $@) $(store_sources) $(CURDIR)/tb_store.cpp $(library)

clean:
	rm -rf $(BUILD)
