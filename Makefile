BUILD := build
SEED ?= 1

.PHONY: all ci lint test model-tests model synth pack pnr bitstream seeds loss rates mutants release clean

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

# full-length top-level runs: sustained rate and the offered-load sweep (about 85 min)
rates:
	$(MAKE) -C tb/top rates

mutants:
	python3 scripts/mutants.py run

release: ci model loss rates seeds bitstream

clean:
	rm -rf $(BUILD)/*
