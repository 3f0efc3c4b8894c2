ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_netlist
MODEL := $(BUILD)/model
TOP := $(ROOT)/tb/top

# the device netlist as fpga/flow/synth.sh leaves it, written out as verilog
json := $(ROOT)/build/fpga/lm_fpga_top.json
netlist := $(BUILD)/lm_fpga_top_netlist.v
flat := $(BUILD)/lm_fpga_top_flat.v

# everything synthesis reads; a netlist older than any of them is stale
synth_sources := $(ROOT)/fpga/flow/synth.sh $(ROOT)/fpga/flow/files.f $(ROOT)/fpga/flow/global_buffer_map.v \
	$(ROOT)/fpga/ooc/qr/add_subtract_map.v $(ROOT)/fpga/ooc/qr/open_chain_ends.py \
	$(addprefix $(ROOT)/,$(shell sed -n 's|^\([^/ ].*\.sv\)$$|\1|p' $(ROOT)/fpga/flow/files.f)) \
	$(wildcard $(ROOT)/rtl/*/*.hex $(ROOT)/rtl/*/*/*.hex)

# Yosys flattens the LUT, carry and flip-flop cells of the installed cells_sim.v into plain logic,
# which Verilator compiles in a fraction of the time that the cell instances take. Block RAM,
# multipliers, distributed RAM, I/O, clock, delay and DDR cells stay instances of the models
# below. The nets that the probe reads keep their names, every other internal net is renamed.
cells := $(shell yosys-config --datdir)/ecp5
flatten = nets=$$(python3 $(CURDIR)/probe_nets.py $(json) $(CURDIR)/netlist_bind.sv) && \
	yosys -q -p "read_verilog $(1); read_verilog -lib $(cells)/cells_bb.v; \
	read_verilog -DNO_INCLUDES -I$(cells) $(cells)/cells_sim.v; blackbox TRELLIS_IO TRELLIS_DPR16X4; \
	hierarchy -top lm_fpga_top; setattr -set keep 1 $$nets; proc; flatten -noscopeinfo; \
	rename -hide w:* a:keep %d x:* %d; opt_clean -purge; opt -full; tee -q -o $(2:.v=.stat) stat; \
	write_verilog -noattr $(2)"

# Block RAM, multiplier and I/O pad models of the project, distributed RAM from the installed
# cells_sim.v, and the platform's models of the clock, delay and DDR cells. Verilator keeps the
# first declaration of a module, so the project's DP16KD and TRELLIS_IO come ahead of the
# installed black box and pad model.
models := $(CURDIR)/DP16KD.v $(CURDIR)/TRELLIS_IO.v $(ROOT)/tb/pilot_smoke/netlist/MULT18X18D.v $(cells)/cells_sim.v \
	$(addprefix $(ROOT)/fpga/sim/,CLKDIVF.v DCCA.v DELAYF.v DELAYG.v ECLKSYNCB.v EHXPLLL.v IDDRX2F.v ODDRX1F.v ODDRX2F.v)
probe := $(CURDIR)/netlist_probe.sv $(CURDIR)/netlist_bind.sv $(CURDIR)/tb_paths.svh
bench_sv := $(TOP)/lvds_source.sv $(TOP)/lvds_sink.sv $(TOP)/sdram_model.sv $(TOP)/usb_host.sv $(TOP)/tb_top.sv
bench_cpp := $(TOP)/tb_top.cpp $(ROOT)/tb/sdram/sdram_device.cpp
sim := $(BUILD)/obj/tb_top
short_args := +packets=$(BUILD)/short/packets.txt +dump=$(BUILD)/short/model.dump

# the planted netlist: the LUT that drives one bit of the tx framer's output word, its truth table
# inverted
PLANT_NET ?= core.tx_link.framer.word [28]
planted_netlist := $(BUILD)/planted/lm_fpga_top_netlist.v
planted_flat := $(BUILD)/planted/lm_fpga_top_flat.v
planted_sim := $(BUILD)/planted/obj/tb_top

# the netlist and the planted copy are flattened, built and run side by side
MAKEFLAGS += -j2

.PHONY: test planted netlist build clean

# the short run of the top-level bench, four packets, on the netlist
test: $(sim) $(BUILD)/short/packets.txt
	cd $(ROOT) && $(sim) $(short_args) | tee $(BUILD)/short/run.log
	grep -q "^PASS top" $(BUILD)/short/run.log

planted: $(planted_sim) $(BUILD)/short/packets.txt
	cd $(ROOT) && ! $(planted_sim) $(short_args) > $(BUILD)/planted/run.log
	grep "^FAIL frames" $(BUILD)/planted/run.log
	grep "^FAIL top" $(BUILD)/planted/run.log
	@echo "PASS planted: the inverted LUT on $(PLANT_NET) fails the netlist run"

netlist: $(flat)

build: $(sim)

$(json): $(synth_sources)
	@echo "FAIL netlist: $@ is missing or older than the sources of synthesis, run make synth"
	@false

# the carry outputs that the flow leaves open are written as 1'hx, which is no value for an
# output port, so they are left unconnected
$(netlist): $(json)
	@mkdir -p $(BUILD)
	yosys -q -p "read_json $(json); write_verilog -noattr $@"
	sed -i "s/\.COUT(1'hx)/.COUT()/" $@

# the verilog copies are 80 MB each and are not kept
.INTERMEDIATE: $(netlist) $(planted_netlist)

$(flat): $(netlist) $(CURDIR)/netlist_bind.sv $(CURDIR)/probe_nets.py
	$(call flatten,$<,$@)

$(planted_netlist): $(netlist) $(CURDIR)/plant_lut.py
	@mkdir -p $(dir $@)
	python3 $(CURDIR)/plant_lut.py $(netlist) $@ '$(PLANT_NET)'

$(planted_flat): $(planted_netlist) $(CURDIR)/netlist_bind.sv $(CURDIR)/probe_nets.py
	$(call flatten,$<,$@)

$(BUILD)/short/packets.txt $(MODEL)/liblm.a &:
	$(MAKE) -C $(TOP) AREA=tb_netlist MAKEFLAGS= $(BUILD)/short/packets.txt $(MODEL)/liblm.a

verilate = verilator --binary --timing -O2 -j 4 --x-assign fast --x-initial fast -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-MODDUP --timescale 1ps/1ps --top-module tb_top -Mdir $(dir $(2)) -o tb_top \
	-I$(CURDIR) -I$(TOP) -I$(cells) -CFLAGS "-std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/sdram" \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" \
	-LDFLAGS "$(MODEL)/liblm.a" $(models) $(1) $(filter %.sv,$(probe)) $(bench_sv) $(bench_cpp) \
	> $(dir $(2))verilate.log 2>&1 || (tail -40 $(dir $(2))verilate.log; false)

$(sim): $(flat) $(models) $(probe) $(bench_sv) $(bench_cpp) $(MODEL)/liblm.a
	@mkdir -p $(dir $@)
	$(call verilate,$(flat),$@)
	rm -f $(dir $@)*.gch $(dir $@)*.o

$(planted_sim): $(planted_flat) $(models) $(probe) $(bench_sv) $(bench_cpp) $(MODEL)/liblm.a
	@mkdir -p $(dir $@)
	$(call verilate,$(planted_flat),$@)
	rm -f $(dir $@)*.gch $(dir $@)*.o

clean:
	rm -rf $(BUILD)
