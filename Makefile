BUILD := build
SEED ?= 1

.PHONY: all ci lint test model-tests model synth pack pnr bitstream seeds loss rates coverage fourstate netlist mutants release clean

all: ci

# the suite and synthesis run side by side, then the packer and the planted faults
ci:
	python3 scripts/lint.py
	$(MAKE) -j2 test synth
	bash fpga/flow/pack_only.sh
	python3 scripts/mutants.py run

lint:
	python3 scripts/lint.py

model-tests:
	$(MAKE) -C model test

test:
	python3 scripts/run_suite.py --jobs 8

model:
	bash scripts/install_tools.sh --model-check
	$(MAKE) -C formal/murphi

synth:
	bash fpga/flow/synth.sh

pack: synth
	bash fpga/flow/pack_only.sh

bitstream: synth
	SEED=$(SEED) bash fpga/flow/pack.sh

pnr: synth
	SEED=$(SEED) bash fpga/flow/pnr.sh

seeds: synth
	bash fpga/flow/seeds.sh

loss:
	$(MAKE) -f model/loss.mk loss

# line coverage of the RTL over the suite's Verilator runs, at least 90% (about 50 min)
coverage:
	python3 scripts/coverage.py
	python3 scripts/coverage.py --planted

# four-state run of the whole top in Icarus, no unknown control output after reset
fourstate:
	$(MAKE) -C tb/fourstate test planted

# top-level smoke test on the synthesized netlist with the cell models
netlist: synth
	$(MAKE) -C tb/netlist test planted

# full-length top-level runs: sustained rate and the offered-load sweep (about 85 min)
rates:
	$(MAKE) -C tb/top rates

mutants:
	python3 scripts/mutants.py run

release: ci model loss rates coverage fourstate netlist seeds bitstream

clean:
	rm -rf $(BUILD)/*
