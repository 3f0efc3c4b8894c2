ROOT := $(abspath ../..)
BUILD ?= $(ROOT)/build/fourstate
RUN_US ?= 250

sources := $(shell sed -n 's|^\([^/ ].*\.sv\)$$|$(ROOT)/\1|p' $(ROOT)/fpga/flow/files.f)
models := $(filter-out %_tb.sv,$(wildcard $(ROOT)/fpga/sim/*.v)) $(ROOT)/tb/netlist/DP16KD.v
bench := $(CURDIR)/tb_fourstate.sv $(CURDIR)/fourstate_signals.svh

# Icarus cannot parse the RTL, so read_slang elaborates it as for synthesis (SYNTHESIS defined: no
# assertion blocks, lm_sram_dp's output-register memories as DP16KD cells) and the processes are
# written back as verilog always blocks; registers keep their unknown start value
convert = cd $(ROOT) && yosys -q -l $(dir $(2))convert.log -p "read_slang -f $(1) --top lm_fpga_top \
	-Wno-implicit-port-type-mismatch; hierarchy -top lm_fpga_top; proc; bwmuxmap; opt_clean; \
	write_verilog -noattr $(2)"

# the planted copy: the weight unpacker's entries left unknown by its reset
planted_file := rtl/top/lm_weight_unpack.sv
planted_old := pending <= '0;
planted_new := pending <= 'x;

.PHONY: test planted clean

test: $(BUILD)/tb_fourstate.vvp
	vvp -n $< +run_us=$(RUN_US) | tee $(BUILD)/run.log
	grep -q "^PASS fourstate" $(BUILD)/run.log

# vvp ends with status 0 on $finish, so the verdict is read from the log
planted: $(BUILD)/planted/tb_fourstate.vvp
	vvp -n $< +run_us=$(RUN_US) > $(BUILD)/planted/run.log
	grep -m 3 "^ERROR unknown weight_entry_valid" $(BUILD)/planted/run.log
	grep -q "^FAIL fourstate" $(BUILD)/planted/run.log
	@echo "PASS planted: the unknown weight entry after reset is caught"

$(BUILD)/lm_fpga_top_rtl.v: $(sources) $(ROOT)/fpga/flow/files.f
	@mkdir -p $(BUILD)
	$(call convert,fpga/flow/files.f,$@)

$(BUILD)/tb_fourstate.vvp: $(BUILD)/lm_fpga_top_rtl.v $(models) $(bench)
	iverilog -g2012 -I$(CURDIR) -s tb_fourstate -o $@ $(models) $< $(CURDIR)/tb_fourstate.sv

$(BUILD)/planted/lm_fpga_top_rtl.v: $(sources) $(ROOT)/fpga/flow/files.f
	@mkdir -p $(BUILD)/planted
	sed "s/$(planted_old)/$(planted_new)/" $(ROOT)/$(planted_file) > $(BUILD)/planted/$(notdir $(planted_file))
	! cmp -s $(ROOT)/$(planted_file) $(BUILD)/planted/$(notdir $(planted_file))
	sed "s|^$(planted_file)$$|$(BUILD)/planted/$(notdir $(planted_file))|" $(ROOT)/fpga/flow/files.f \
		> $(BUILD)/planted/files.f
	$(call convert,$(BUILD)/planted/files.f,$@)

$(BUILD)/planted/tb_fourstate.vvp: $(BUILD)/planted/lm_fpga_top_rtl.v $(models) $(bench)
	iverilog -g2012 -I$(CURDIR) -s tb_fourstate -o $@ $(models) $< $(CURDIR)/tb_fourstate.sv

clean:
	rm -rf $(BUILD)
