ROOT := $(abspath ../..)
RTL ?= $(ROOT)/rtl
BUILD ?= $(ROOT)/build/tb_store
SEED ?= 1
ASSERT ?= --assert

# packages first, every other module found by name in the rtl folders
packages := $(RTL)/link/lm_link_pkg.sv $(wildcard $(RTL)/mem/*_pkg.sv)
io_registers := $(ROOT)/tb/sdram/sdram_io_registers.sv
sources := $(packages) $(io_registers) $(CURDIR)/tb_store_top.sv
libraries := -y $(RTL)/mem -y $(RTL)/link -y $(RTL)/wrap -y $(RTL)/common
depends := $(wildcard $(RTL)/mem/*.sv $(RTL)/link/*.sv $(RTL)/wrap/*.sv)
bench := $(BUILD)/Vtb_store_top
cases := $(ROOT)/tests/cases/store
extra := $(CURDIR)/cases

# line coverage when COVERAGE names a folder for the counts, design assertions off
coverage := $(if $(COVERAGE),--coverage-line --build-jobs 4)

.PHONY: test untimed cases random sdram long planted planted-drain-assertion build clean

# cycles from replay_space to the store's free, from taking an entry to acting on it, and from a
# free to the admission that sees it beyond the previous cycle, as the Packet store chapter's
# cycle timing gives them
SPACE_LATENCY ?= 7
ENTRY_LATENCY ?= 1
FREE_LATENCY ?= 1
timing := --space-latency $(SPACE_LATENCY) --entry-latency $(ENTRY_LATENCY) --free-latency $(FREE_LATENCY)
randoms := --random 5000000 --random 5000000 --random-sdram 5000000

test: $(bench)
	$(bench) --seed $(SEED) $(timing) --cases $(cases) --cases $(extra) $(randoms)

# every case that does not line up an event with the store's internal delays, and the random runs
untimed: $(bench)
	$(bench) --seed $(SEED) --untimed-cases --cases $(cases) --cases $(extra) $(randoms)

cases: $(bench)
	$(bench) --seed $(SEED) $(timing) --cases $(cases) --cases $(extra)

random: $(bench)
	$(bench) --seed $(SEED) --random 2000000 --random 2000000

sdram: $(bench)
	$(bench) --seed $(SEED) $(timing) --sdram --cases $(cases) --cases $(extra) --random-sdram 2000000

# the last run fills the whole 48 MB ring, so its pointers and addresses wrap at record 39,320
long: $(bench)
	$(bench) --seed $(SEED) --random 10000000 --random 10000000 --random 10000000 --random-sdram 5000000
	$(bench) --seed $(SEED) --ring 39321 --random 8000000

# each run must fail with a FAIL line
planted: $(bench)
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --case $(cases)/last_record_bad.txt --plant counter
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --case $(cases)/last_record_bad.txt --plant beat
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --case $(cases)/last_record_bad.txt --plant memory
	$(ROOT)/scripts/expect_fail.sh $(bench) --seed $(SEED) --case $(cases)/drain_commits_complete_packet.txt \
		--plant early-drain

# a fault planted in a copy of the rtl must fire the writer's drain assertion
planted-drain-assertion:
	cd $(ROOT) && tb/sdram/plant_rtl.sh drain-wait mem/lm_record_writer.sv \
		's/parameter int DRAIN_WAIT = 24,/parameter int DRAIN_WAIT = 0,/' \
		"an entry reached the record FIFO's output in the cycle of the drain" \
		'make -C tb/store --no-print-directory build RTL=$$PLANTED_RTL BUILD=$$PLANTED_BUILD/obj && \
		 $$PLANTED_BUILD/obj/Vtb_store_top --seed $(SEED) --random 5000000'

build: $(bench)

$(bench): $(depends) $(io_registers) tb_store_top.sv tb_store.cpp $(ROOT)/tb/sdram/sdram_device.cpp $(ROOT)/tb/sdram/sdram_device.hpp
	@mkdir -p $(BUILD)
	verilator --cc --exe --build -j 4 $(ASSERT) -Wno-fatal $(coverage) -CFLAGS "-std=c++17 -O2 -I$(ROOT)/tb/sdram" \
		--top-module tb_store_top -Mdir $(BUILD) $(libraries) $(sources) $(CURDIR)/tb_store.cpp $(ROOT)/tb/sdram/sdram_device.cpp

clean:
	rm -rf $(BUILD)
