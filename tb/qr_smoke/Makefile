ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/qr/smoke
QR := $(ROOT)/rtl/core/qr

sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/wrap/lm_rom.sv $(QR)/add_subtract.sv \
	$(QR)/restart_add_subtract.sv $(QR)/qr_boundary.sv $(QR)/qr_rotate_cell.sv $(QR)/qr_last_diagonal.sv \
	$(QR)/recip.sv $(QR)/qr_scale.sv $(CURDIR)/tb_qr_smoke.sv
model := $(CURDIR)/qr_smoke_model.cpp $(ROOT)/model/src/qr.cpp
bench := $(BUILD)/tb_qr_smoke

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)
coverage_run = $(if $(COVERAGE),+verilator+coverage+file+$$(mktemp -u $(COVERAGE)/$(notdir $<)-XXXXXX.dat))

# the boundary pipeline reads its rotation table from a path relative to the top of the tree
.PHONY: test fault exhaustive clean
test: $(bench)
	cd $(ROOT) && $(bench) $(coverage_run)

# the same run with one reference altered must fail
fault: $(bench)
	@if cd $(ROOT) && $(bench) +fault; then echo "FAIL the altered reference went unnoticed"; exit 1; \
	else echo "PASS the altered reference was caught"; fi

$(bench): $(sources) $(model) $(ROOT)/model/include/lm/qr.hpp $(ROOT)/model/include/lm/fixed.hpp
	@mkdir -p $(BUILD)
	verilator --binary -j 0 -Wno-fatal $(coverage) --top-module tb_qr_smoke -CFLAGS "-std=c++17 -I$(ROOT)/model/include" \
		-Mdir $(BUILD)/obj -o $(bench) $(sources) $(model)

clean:
	rm -rf $(BUILD)

# every input of the reciprocal, with the altered reference run
exhaustive_sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(QR)/add_subtract.sv $(QR)/recip.sv $(CURDIR)/tb_qr_exhaustive.sv
exhaustive_bench := $(BUILD)/tb_qr_exhaustive

exhaustive: $(exhaustive_bench)
	$(exhaustive_bench) $(coverage_run)
	@if $(exhaustive_bench) +fault > /dev/null; then echo "FAIL the altered reference went unnoticed"; exit 1; \
	else echo "PASS the altered reference was caught"; fi

$(exhaustive_bench): $(exhaustive_sources)
	@mkdir -p $(BUILD)
	verilator --binary -j 0 -O3 -Wno-fatal $(coverage) --top-module tb_qr_exhaustive -Mdir $(BUILD)/exhaustive_obj \
		-o $(exhaustive_bench) $(exhaustive_sources)

# the lane after synthesis to generic gates, with add_subtract mapped onto carry
# cells as in the FPGA flow, run through the bit-exact lane testbench
netlist := $(BUILD)/lm_qr_lane_netlist.v
vectors := $(ROOT)/build/qr/tb/vectors_1_2000.txt
chains := $(shell grep -o 'techmap_celltype = "[a-z_]*"' $(ROOT)/fpga/ooc/qr/add_subtract_map.v | sed 's/.*"\(.*\)"/--blackboxed-module \1/')

.PHONY: netlist
netlist: $(BUILD)/netlist/tb_qr_lane
	$(MAKE) -C $(ROOT)/tb/qr $(vectors)
	cd $(ROOT) && $(BUILD)/netlist/tb_qr_lane $(vectors) --gaps 1

$(netlist): $(ROOT)/rtl/common/lm_fixed_pkg.sv $(wildcard $(QR)/*.sv) $(ROOT)/fpga/ooc/qr/add_subtract_map.v \
		$(CURDIR)/ccu2c_model.v
	@mkdir -p $(BUILD)
	cd $(ROOT) && yosys -q -l $(BUILD)/netlist.log -p "read_slang --top lm_qr_lane $(chains) \
		$(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/wrap/lm_rom.sv $(wildcard $(QR)/*.sv); \
		techmap -map $(ROOT)/fpga/ooc/qr/add_subtract_map.v; \
		read_verilog -lib $(CURDIR)/ccu2c_model.v; \
		synth -flatten -top lm_qr_lane; write_verilog -noattr $@"

$(BUILD)/netlist/tb_qr_lane: $(netlist) $(CURDIR)/ccu2c_model.v $(ROOT)/tb/qr/tb_qr_lane.cpp
	@mkdir -p $(BUILD)/netlist
	verilator --cc --exe --build -j 0 -Wno-fatal --top-module lm_qr_lane -Mdir $(BUILD)/netlist/obj \
		-o $@ $(netlist) $(CURDIR)/ccu2c_model.v $(ROOT)/tb/qr/tb_qr_lane.cpp
