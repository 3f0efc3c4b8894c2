ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/pilot/smoke
SEED ?= 1
PACKETS ?= 12
SYMBOLS ?= 8

table := $(ROOT)/rtl/core/pilot/lm_pilot_table.hex
sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/wrap/lm_rom.sv $(ROOT)/rtl/core/qr/add_subtract.sv \
	$(wildcard $(ROOT)/rtl/core/pilot/*.sv)
model := $(addprefix $(ROOT)/model/src/,pilot.cpp lms.cpp modes.cpp)
flags := -CFLAGS "-std=c++17 -O2 -I$(ROOT)/model/include" -GTABLE_FILE='"$(table)"'

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

bench := $(BUILD)/latency1/tb_pilot_smoke
bench2 := $(BUILD)/latency2/tb_pilot_smoke
derotate := $(BUILD)/derotate/tb_derotate
derotate_sources := $(ROOT)/rtl/common/lm_fixed_pkg.sv $(ROOT)/rtl/wrap/lm_rom.sv \
	$(ROOT)/rtl/core/pilot/lm_pilot_table.sv $(ROOT)/rtl/core/pilot/lm_pilot_derotate.sv

.PHONY: test assertions netlist planted table clean

test: $(bench) $(bench2) $(derotate)
	$(derotate) $(SEED)
	$(bench) --table $(table) --seed $(SEED) --packets $(PACKETS) --symbols $(SYMBOLS)
	$(bench) --table $(table) --seed $$(( $(SEED) + 1 )) --packets $(PACKETS) --symbols $(SYMBOLS) --spacing 4
	$(bench2) --table $(table) --seed $$(( $(SEED) + 2 )) --packets $(PACKETS) --symbols $(SYMBOLS) --store-latency 2

$(derotate): $(derotate_sources) tb_derotate.cpp $(model)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 0 -Wno-fatal --assert $(coverage) --top-module lm_pilot_derotate $(flags) \
		-Mdir $(dir $@)obj -o $@ $(derotate_sources) $(CURDIR)/tb_derotate.cpp $(model)

# the generated table must be what its generator writes today
table:
	python3 $(ROOT)/rtl/core/pilot/lm_pilot_table.py $(BUILD)/table.hex
	cmp $(BUILD)/table.hex $(table)

$(bench): $(sources) tb_pilot_smoke.cpp $(model)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 0 -Wno-fatal --assert $(coverage) --top-module lm_pilot $(flags) \
		-Mdir $(dir $@)obj -o $@ $(sources) $(CURDIR)/tb_pilot_smoke.cpp $(model)

$(bench2): $(sources) tb_pilot_smoke.cpp $(model)
	@mkdir -p $(dir $@)
	verilator --cc --exe --build -j 0 -Wno-fatal --assert $(coverage) --top-module lm_pilot $(flags) -GSTORE_LATENCY=2 \
		-Mdir $(dir $@)obj -o $@ $(sources) $(CURDIR)/tb_pilot_smoke.cpp $(model)

# every hazard the unit checks must stop the bench with its own message
assertions: $(bench)
	@mkdir -p $(BUILD)
	$(bench) --table $(table) --packets 2 --same-half > $(BUILD)/same_half.log 2>&1; test $$? -ne 0
	grep -q "tone of the half whose loop values are being written" $(BUILD)/same_half.log
	$(bench) --table $(table) --packets 2 --tight-tones > $(BUILD)/tight.log 2>&1; test $$? -ne 0
	grep -q "tone offered less than four cycles after the last" $(BUILD)/tight.log
	$(bench) --table $(table) --packets 2 --snoop-in-update > $(BUILD)/snoop.log 2>&1; test $$? -ne 0
	grep -q "the copy is read while a pilot estimate is written into it" $(BUILD)/snoop.log
	@echo "PASS every hazard assertion fires"

# each planted fault must make the bench fail; a fault that is not caught fails this target
planted_faults := \
	"lm_pilot_loop.sv@PHASE_KP = 1@PHASE_KP = 2" \
	"lm_pilot_angle.sv@24'd163, 24'd81@24'd163, 24'd80" \
	"lm_pilot_derotate.sv@{theta, 6'd32}@{theta, 6'd31}" \
	"lm_pilot_estimate.sv@(sum + 21'sd2)@(sum + 21'sd1)" \
	"lm_pilot_correct.sv@if (subcarrier >= 7) subcarrier++;@if (subcarrier >= 8) subcarrier++;" \
	"lm_pilot.sv@item\[1\] == item\[0\] ?@item[1] != item[0] ?"

planted: $(bench)
	@status=0; number=0; for fault in $(planted_faults); do \
		number=$$((number + 1)); \
		file=$${fault%%@*}; rest=$${fault#*@}; old=$${rest%%@*}; new=$${rest#*@}; \
		dir=$(BUILD)/planted/$$number; rm -rf $$dir; mkdir -p $$dir; \
		copies=""; for source in $(sources); do \
			cp $$source $$dir/; copies="$$copies $$dir/$$(basename $$source)"; done; \
		sed -i "s#$$old#$$new#" $$dir/$$file; \
		if cmp -s $$dir/$$file $(ROOT)/rtl/core/pilot/$$file; then \
			echo "planted $$number: text not found in $$file"; status=1; continue; fi; \
		verilator --cc --exe --build -j 0 -Wno-fatal --assert --top-module lm_pilot $(flags) \
			-Mdir $$dir/obj -o $$dir/bench $$copies $(CURDIR)/tb_pilot_smoke.cpp $(model) > $$dir/build.log 2>&1 \
			|| { echo "planted $$number: does not build"; status=1; continue; }; \
		if [ $$file = lm_pilot_derotate.sv ]; then \
			verilator --cc --exe --build -j 0 -Wno-fatal --assert --top-module lm_pilot_derotate $(flags) \
				-Mdir $$dir/dobj -o $$dir/derotate $(addprefix $$dir/,$(notdir $(derotate_sources))) \
				$(CURDIR)/tb_derotate.cpp $(model) >> $$dir/build.log 2>&1 \
				&& ! $$dir/derotate > $$dir/derotate.log 2>&1 && caught="$$(grep -m1 FAIL $$dir/derotate.log)"; \
		elif ! $$dir/bench --table $(table) --packets 4 > $$dir/run.log 2>&1; then \
			caught="$$(grep -m1 -E 'FAIL|Error' $$dir/run.log)"; fi; \
		if [ -n "$$caught" ]; then echo "planted $$number ($$file): caught, $$caught"; \
		else echo "planted $$number ($$file): not caught"; status=1; fi; caught=""; \
	done; exit $$status

# the same bench on the synthesized netlist, with the installed Yosys cell models for
# LUTs, carries, flip-flops and distributed RAM, the netlist bench's block RAM and this folder's multiplier
cells := $(shell yosys-config --datdir)/lattice
netlist_json := $(BUILD)/netlist/lm_pilot.json
netlist_bench := $(BUILD)/netlist/tb_pilot_netlist

$(netlist_json): $(sources) $(table) $(ROOT)/fpga/ooc/pilot/synth.ys
	@mkdir -p $(dir $@)
	cd $(ROOT) && sed 's#build/pilot/ooc/#$(BUILD)/netlist/#g' fpga/ooc/pilot/synth.ys > $(BUILD)/netlist/synth.ys \
		&& yosys -q -l $(BUILD)/netlist/synth.log $(BUILD)/netlist/synth.ys
	yosys -q -p "read_json $@; rename -hide w:* x:* %d; write_verilog -noattr $(BUILD)/netlist/lm_pilot_netlist.v"

$(netlist_bench): $(netlist_json) tb_pilot_smoke.cpp $(model) $(ROOT)/tb/netlist/DP16KD.v netlist/MULT18X18D.v
	verilator --cc --exe --build -j 0 -Wno-fatal -Wno-lint -Wno-style --top-module lm_pilot -I$(cells) \
		-CFLAGS "-std=c++17 -O1 -I$(ROOT)/model/include" -Mdir $(BUILD)/netlist/obj -o $@ \
		$(BUILD)/netlist/lm_pilot_netlist.v $(cells)/common_sim.vh $(cells)/ccu2c_sim.vh \
		$(ROOT)/tb/netlist/DP16KD.v $(CURDIR)/netlist/MULT18X18D.v $(CURDIR)/tb_pilot_smoke.cpp $(model)

netlist: $(netlist_bench)
	$(netlist_bench) --table $(table) --seed $(SEED) --packets $(PACKETS) --symbols $(SYMBOLS)

clean:
	rm -rf $(BUILD)
