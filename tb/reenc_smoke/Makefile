ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/reenc/smoke
SEED ?= 1

reenc_sources := $(ROOT)/rtl/core/reenc/lm_reenc_tables_pkg.sv $(ROOT)/rtl/wrap/lm_sram_dp.sv \
	$(filter-out %_pkg.sv,$(wildcard $(ROOT)/rtl/core/reenc/*.sv))
store_sources := $(ROOT)/rtl/wrap/lm_sram_dp.sv $(ROOT)/rtl/core/store/lm_symbol_store.sv
model_sources := $(ROOT)/model/src/reenc.cpp $(ROOT)/model/src/modes.cpp
# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)
verilate := verilator --cc --exe --build -j 4 --assert -Wno-fatal $(coverage) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include"

.PHONY: test tables reenc store planted netlist clean

test: tables reenc store planted

# the committed mode table must be what its generator writes
tables:
	@mkdir -p $(BUILD)
	python3 $(ROOT)/rtl/core/reenc/lm_reenc_tables.py $(BUILD)/lm_reenc_tables_pkg.sv
	diff $(ROOT)/rtl/core/reenc/lm_reenc_tables_pkg.sv $(BUILD)/lm_reenc_tables_pkg.sv

reenc: $(BUILD)/reenc/Vlm_reenc $(BUILD)/wide/Vlm_reenc
	$(BUILD)/reenc/Vlm_reenc --seed $(SEED)
	$(BUILD)/reenc/Vlm_reenc --seed $(SEED) --gaps --busy-reads --resets
	$(BUILD)/reenc/Vlm_reenc --seed $(SEED) --mode 48 --symbols 4095
	$(BUILD)/wide/Vlm_reenc --seed $(SEED) --wide --symbols 3

store: $(BUILD)/store/Vlm_symbol_store
	$(BUILD)/store/Vlm_symbol_store --seed $(SEED)

# the planted runs must fail: a stream parser fault in the expected values, a half and a
# store buffer each written before their release
planted: $(BUILD)/reenc/Vlm_reenc $(BUILD)/store/Vlm_symbol_store
	! $(BUILD)/reenc/Vlm_reenc --seed $(SEED) --symbols 2 --planted
	! $(BUILD)/reenc/Vlm_reenc --seed $(SEED) --symbols 4 --mode 8 --skip-release
	! $(BUILD)/store/Vlm_symbol_store --seed $(SEED) --planted

$(BUILD)/reenc/Vlm_reenc: $(reenc_sources) tb_reenc.cpp $(model_sources)
	@mkdir -p $(BUILD)/reenc
	$(verilate) --top-module lm_reenc -Mdir $(BUILD)/reenc $(reenc_sources) $(CURDIR)/tb_reenc.cpp $(model_sources)

$(BUILD)/wide/Vlm_reenc: $(reenc_sources) tb_reenc.cpp $(model_sources)
	@mkdir -p $(BUILD)/wide
	$(verilate) --top-module lm_reenc -GENABLE_1024=1 -Mdir $(BUILD)/wide $(reenc_sources) $(CURDIR)/tb_reenc.cpp $(model_sources)

$(BUILD)/store/Vlm_symbol_store: $(store_sources) tb_store.cpp
	@mkdir -p $(BUILD)/store
	$(verilate) --top-module lm_symbol_store -Mdir $(BUILD)/store $(store_sources) $(CURDIR)/tb_store.cpp

# the synthesized logic with its memories mapped to registers, because the installed
# library has no simulation model of the block ram
cells := $(shell yosys-config --datdir)/ecp5

netlist: $(BUILD)/netlist/Vlm_reenc
	$(BUILD)/netlist/Vlm_reenc --seed $(SEED) --symbols 3
	$(BUILD)/netlist/Vlm_reenc --seed $(SEED) --symbols 3 --gaps --busy-reads --resets

$(BUILD)/netlist/lm_reenc_netlist.v: $(reenc_sources)
	@mkdir -p $(BUILD)/netlist
	yosys -q -l $(BUILD)/netlist/yosys.log -p "read_slang $(reenc_sources) --top lm_reenc; proc; memory -nomap; memory_map; \
		synth_ecp5 -nowidelut -top lm_reenc; write_verilog -noattr $@"

$(BUILD)/netlist/Vlm_reenc: $(BUILD)/netlist/lm_reenc_netlist.v tb_reenc.cpp $(model_sources)
	verilator --cc --exe --build -j 4 -Wno-fatal -Wno-lint -Wno-style -CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include" \
		--top-module lm_reenc -Mdir $(BUILD)/netlist/obj -o $@ -I$(cells) $< $(cells)/cells_sim.v \
		$(CURDIR)/tb_reenc.cpp $(model_sources)

clean:
	rm -rf $(BUILD)
