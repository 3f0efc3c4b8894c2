ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/tb_netlist
MODEL := $(BUILD)/model
TOP := $(ROOT)/tb/top

# the device netlist as fpga/flow/synth.sh leaves it, written out as verilog
json := $(ROOT)/build/fpga/lm_fpga_top.json
netlist := $(BUILD)/lm_fpga_top_netlist.v

# Cells from the installed cells_sim.v (LUT, carry, flip-flop, distributed RAM), block RAM,
# multiplier and I/O pad models of the project, and the platform's models of the clock, delay and
# DDR cells that the netlist holds. Verilator keeps the first declaration of a module, so the
# project's DP16KD and TRELLIS_IO come ahead of the installed black box and pad model.
cells := $(shell yosys-config --datdir)/ecp5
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
planted_sim := $(BUILD)/planted/obj/tb_top

.PHONY: test planted netlist build clean

# the short run of the top-level bench, four packets, on the netlist
test: $(sim) $(BUILD)/short/packets.txt
	cd $(ROOT) && $(sim) $(short_args) | tee $(BUILD)/short/run.log
	grep -q "^PASS top" $(BUILD)/short/run.log

planted: $(planted_sim) $(BUILD)/short/packets.txt
	cd $(ROOT) && ! $(planted_sim) $(short_args) > $(BUILD)/planted/run.log
	grep "^FAIL top" $(BUILD)/planted/run.log
	@echo "PASS planted: the inverted LUT on $(PLANT_NET) fails the netlist run"

netlist: $(netlist)

build: $(sim)

# the carry outputs that the flow leaves open are written as 1'hx, which Verilator rejects on an
# output port, so they are left unconnected
$(netlist): $(json)
	@mkdir -p $(BUILD)
	yosys -q -p "read_json $(json); write_verilog -noattr $@"
	sed -i "s/\.COUT(1'hx)/.COUT()/" $@

$(planted_netlist): $(netlist) $(CURDIR)/plant_lut.py
	@mkdir -p $(dir $@)
	python3 $(CURDIR)/plant_lut.py $(netlist) $@ '$(PLANT_NET)'

$(BUILD)/short/packets.txt $(MODEL)/liblm.a:
	$(MAKE) -C $(TOP) AREA=tb_netlist MAKEFLAGS= $(BUILD)/short/packets.txt $(MODEL)/liblm.a

# The netlist becomes about 280 MB of C++, which takes hours to compile with four jobs.
verilate = verilator --binary --timing --assert -O2 -j 4 -Wno-fatal -Werror-USERERROR -Wno-lint -Wno-style \
	-Wno-ZERODLY -Wno-MULTIDRIVEN -Wno-MODDUP --timescale 1ps/1ps --top-module tb_top -Mdir $(dir $(2)) -o tb_top \
	-I$(CURDIR) -I$(TOP) -I$(cells) -CFLAGS "-O1 -std=c++17 -I$(ROOT)/model/include -I$(ROOT)/tb/sdram" \
	-LDFLAGS "$(MODEL)/liblm.a" $(models) $(1) $(filter %.sv,$(probe)) $(bench_sv) $(bench_cpp) \
	> $(dir $(2))verilate.log 2>&1 || (tail -40 $(dir $(2))verilate.log; false)

$(sim): $(netlist) $(models) $(probe) $(bench_sv) $(bench_cpp) $(MODEL)/liblm.a
	@mkdir -p $(dir $@)
	$(call verilate,$(netlist),$@)

$(planted_sim): $(planted_netlist) $(models) $(probe) $(bench_sv) $(bench_cpp) $(MODEL)/liblm.a
	@mkdir -p $(dir $@)
	$(call verilate,$(planted_netlist),$@)

clean:
	rm -rf $(BUILD)
