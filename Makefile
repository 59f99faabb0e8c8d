# Analyzer build

PYTHON ?= python3
BUILD ?= build
SEED ?= 1
SEEDS ?= 1 2 3 4
SEG_LOG2 ?= 12
DEVICE_FLAGS = --85k --package CABGA554 --speed 8

RTL := $(shell find rtl -name '*.sv' -o -name '*.svh' | sort)
LPF := constraints/algedi.lpf
STAGE = $(PYTHON) scripts/stage.py

.PHONY: all ci lint unit tb-smoke tb-full synth pack pnr release-timing ooc model model-ci accuracy checks mutation reset-sweep faults faults-plant release clean

all: ci

$(BUILD)/rtl_files.f: $(RTL) scripts/rtl_files.py
	@mkdir -p $(BUILD)
	$(PYTHON) scripts/rtl_files.py rtl > $@

# lint of the whole top level
lint: $(BUILD)/rtl_files.f
	@echo "lint: verilator -Wall on algedi_top"
	verilator --lint-only -Wall -Wno-UNUSEDPARAM -Irtl/dsp flow/lint.vlt -v $$(yosys-config --datdir)/ecp5/cells_bb.v -v flow/ecp5_io_cells.v \
	  -f $(BUILD)/rtl_files.f --top-module algedi_top
	@echo "lint: clean"

# synthesis, full size unless SEG_LOG2 is given
synth: $(BUILD)/rtl_files.f
	@mkdir -p $(BUILD)/synth
	$(STAGE) synth-$(SEG_LOG2) --inputs $(RTL) flow/synth.tcl flow/ecp5_io_cells.v flow/global_loads.py --outputs $(BUILD)/synth/algedi.json -- \
	  env TOP=algedi_top FILELIST=$(BUILD)/rtl_files.f OUT=$(BUILD)/synth SEG_LOG2=$(SEG_LOG2) \
	  sh -c 'yosys -c flow/synth.tcl > $(BUILD)/synth/yosys.log 2>&1 || { tail -40 $(BUILD)/synth/yosys.log; exit 1; }; \
	    $(PYTHON) flow/global_loads.py $(BUILD)/synth/algedi.json > $(BUILD)/synth/global_loads.log'
	@tail -1 $(BUILD)/synth/global_loads.log
	$(PYTHON) scripts/check_alignwd.py $(BUILD)/synth/algedi.json

# packing for the device, the CI stand-in for place and route
pack: synth
	@mkdir -p $(BUILD)/pack
	$(STAGE) pack --inputs $(BUILD)/synth/algedi.json $(LPF) --outputs $(BUILD)/pack/pack.log -- \
	  sh -c 'nextpnr-ecp5 $(DEVICE_FLAGS) --json $(BUILD)/synth/algedi.json --lpf $(LPF) --pack-only > $(BUILD)/pack/pack.log 2>&1 || { tail -40 $(BUILD)/pack/pack.log; exit 1; }'
	@grep -E "(TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL):" $(BUILD)/pack/pack.log
	@packed=$$(grep -c "IOLOGIC component shell\.g_sram_dq\[" $(BUILD)/pack/pack.log); \
	  echo "pack: $$packed of 72 SRAM DQ pins take their registers into the I/O logic"; test "$$packed" -eq 72

# place and route of one seed, failing on a missed clock, hold, region or crossing
PNR_SCRIPTS := flow/pnr.sh flow/regions.py flow/copy_parts.py flow/region_repair.py flow/route_settings.py flow/route_clocks.py scripts/clock_targets.py \
  scripts/timing_summary.py scripts/check_regions.py scripts/check_globals.py scripts/check_crossings.py scripts/check_ram_crossings.py \
  scripts/placement_png.py scripts/io_budgets.py scripts/io_clock_tree.py

pnr: synth
	@mkdir -p $(BUILD)/pnr/seed$(SEED)
	$(STAGE) pnr-seed$(SEED) --inputs $(BUILD)/synth/algedi.json $(LPF) $(PNR_SCRIPTS) --outputs $(BUILD)/pnr/seed$(SEED)/algedi.bit -- \
	  sh flow/pnr.sh $(BUILD)/synth/algedi.json $(BUILD)/pnr/seed$(SEED) $(SEED)

# Route the committed seed (SEED) and three others side by side. A failing
# seed must not stop the others, so every seed runs to its verdict and the
# summary then judges the committed seed and the rest.
release-timing: synth
	-$(MAKE) -k -j4 $(addprefix pnr-seed-,$(SEEDS))
	$(PYTHON) scripts/timing_summary.py --release $(addprefix $(BUILD)/pnr/seed,$(SEED) $(filter-out $(SEED),$(SEEDS)))

pnr-seed-%:
	$(MAKE) pnr SEED=$*

checks:
	$(PYTHON) scripts/check_lpf.py $(LPF)
	$(PYTHON) scripts/pin_plan.py --check

unit:
	$(PYTHON) tests/run_unit.py

ooc: $(BUILD)/rtl_files.f
	$(PYTHON) flow/ooc.py --out $(BUILD)/ooc --filelist $(BUILD)/rtl_files.f

model:
	$(MAKE) -C formal

model-ci:
	$(MAKE) -C formal ci BUILD=$(abspath $(BUILD))/formal

accuracy:
	$(PYTHON) scripts/accuracy_run.py

-include tests/tb/tb.mk
-include tests/xcheck/xcheck.mk

SCOPE ?= control
FAULTS_ARGS ?=

# netlist fault campaign of one protected block or the datapath, outside CI
faults:
	$(PYTHON) tests/faults/campaign.py --scope $(SCOPE) $(FAULTS_ARGS)

# the datapath judge on a planted upset that spoils two records
faults-plant:
	$(PYTHON) tests/faults/campaign.py --scope datapath --broken two_records --reuse $(FAULTS_ARGS)

mutation:
	$(PYTHON) tests/mutation/run_mutants.py

# every reset assignment of the SRAM controller dropped in turn, judged by
# the SRAM unit bench (outside CI)
RESET_SWEEP_FILES := rtl/sram/sram_queue.sv rtl/sram/sram_readout.sv rtl/sram/record_manager.sv rtl/sram/header_store.sv
reset-sweep:
	$(PYTHON) tests/mutation/reset_sweep.py --out $(BUILD)/reset_sweep $(RESET_SWEEP_FILES)

# Stages are independent and write to their own build folders, so make -j
# runs them side by side, the longest first. Synthesis runs once, and packing
# reads its netlist. The file list is made before the .WAIT because make
# returns to a waiting prerequisite only after starting the rest of the list,
# which would hold synthesis back behind every short stage.
ci: override SEG_LOG2 = 12
ci: $(BUILD)/rtl_files.f .WAIT tb-smoke tb-plant-read-tags pack unit mutation xcheck xcheck-plant accuracy checks lint model-ci

# The routes take longest. make fills its job slots in an order of its own,
# and twice left the routes waiting behind hours of benches, so they run in
# a make of their own beside the benches, after synthesis. The coverage runs
# judge every smoke and directed case against the model, as tb-directed does,
# so the release runs those cases once, with coverage.
BENCH_PARTS := ci tb-full tb-coverage tb-netlist accuracy

# The unit suites run pytest under PYTHON, so check it first rather than
# fail an hour into the benches.
release:
	@$(PYTHON) -c "import numpy, pytest" || { echo "release: $(PYTHON) lacks NumPy or pytest, give PYTHON= a Python 3 with both"; exit 1; }
	$(MAKE) synth
	$(MAKE) -j1 release-timing > $(BUILD)/release-timing.log 2>&1 & \
	  $(MAKE) -k $(BENCH_PARTS); benches=$$?; \
	  wait $$!; timing=$$?; cat $(BUILD)/release-timing.log; \
	  echo "release: benches exit $$benches, release-timing exit $$timing"; \
	  test $$benches -eq 0 && test $$timing -eq 0
	$(MAKE) flash-image

clean:
	rm -rf $(BUILD)/*
