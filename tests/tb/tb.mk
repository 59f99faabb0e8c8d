# Top-level testbench

TB_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)
TB_JOBS ?= 2
TB_BUILD_JOBS ?= 3
TB_COVERAGE_JOBS ?= 5
TB_BUILD ?= build/tb
TB_RUN := $(TB_PYTHON) tests/tb/run_tb.py --jobs $(TB_JOBS) --build-jobs $(TB_BUILD_JOBS) --build-dir $(TB_BUILD)
TB_EYE_DIR := build/tb/eye

.PHONY: tb-smoke tb-smoke-cases tb-directed tb-resets tb-plant-resets tb-plant-read-tags tb-plant-order tb-full tb-release tb-coverage tb-models tb-plant tb-plant-checks tb-netlist flash-image

# CI: short segments, stalls, errors, a clock loss and drifting clocks
tb-smoke: tb-smoke-cases tb-models

tb-smoke-cases:
	$(TB_RUN) --suite smoke

# review findings, each against the model
tb-directed:
	$(TB_RUN) --suite directed

# domain resets alone, in traffic and with an access right after, also run by tb-directed
tb-resets:
	$(TB_RUN) --suite resets

# a record FIFO whose write side ignores an eth_tx_clk reset must be reported
TB_PLANT_DIR := $(TB_BUILD)/plant_resets
tb-plant-resets: tb-plant-read-tags
	rm -rf $(TB_PLANT_DIR) && mkdir -p $(TB_PLANT_DIR) && cp -r rtl $(TB_PLANT_DIR)/rtl
	patch -p1 -d $(TB_PLANT_DIR) < tests/cases/resets/record_fifo_write_side_free.patch
	! $(TB_RUN) --rtl $(TB_PLANT_DIR)/rtl --case reset_eth_tx_packet --suffix _planted
	grep -q "record FIFO took a word while its eth_tx_clk side was in reset" $(TB_BUILD)/runs/reset_eth_tx_packet_planted/sim.log

# an SRAM queue whose read tags survive an sram_clk reset must spoil the
# records after a reset in a readout read (CI)
TB_TAGS_DIR := $(TB_BUILD)/plant_read_tags
tb-plant-read-tags:
	rm -rf $(TB_TAGS_DIR) && mkdir -p $(TB_TAGS_DIR) && cp -r rtl $(TB_TAGS_DIR)/rtl
	patch -p1 -d $(TB_TAGS_DIR) < tests/cases/resets/queue_read_tags_kept.patch
	$(TB_RUN) --rtl $(TB_TAGS_DIR)/rtl --case reset_sram_read --suffix _read_tags_kept > $(TB_TAGS_DIR)/judge.txt 2>&1; \
	  status=$$?; cat $(TB_TAGS_DIR)/judge.txt; test $$status -ne 0
	grep -q "(samples of pulse [12], segment" $(TB_TAGS_DIR)/judge.txt
	@echo "tb-plant-read-tags: the spoiled records after the reset were reported"

# a segment write count or record FIFO pointer published ahead of its memory write must be reported
TB_ORDER_DIR := $(TB_BUILD)/plant_order
tb-plant-order:
	for plant in segment_count_early record_pointer_early; do \
	  rm -rf $(TB_ORDER_DIR)/$$plant && mkdir -p $(TB_ORDER_DIR)/$$plant && cp -r rtl $(TB_ORDER_DIR)/$$plant/rtl && \
	  patch -p1 -d $(TB_ORDER_DIR)/$$plant < tests/cases/order/$$plant.patch && \
	  ! $(TB_RUN) --rtl $(TB_ORDER_DIR)/$$plant/rtl --case smoke_pulses --suffix _$$plant && \
	  grep -q "published with" $(TB_BUILD)/runs/smoke_pulses_$$plant/sim.log || exit 1; \
	  echo "tb-plant-order: $$plant caught"; \
	done

# release: full-length segments
tb-full:
	$(TB_RUN) --suite full

tb-release: tb-full tb-directed tb-coverage tb-netlist

# smoke cases on the synthesized netlist, then a planted mismatch judged on its records
tb-netlist:
	$(TB_RUN) --netlist --wall-timeout 7200 --case smoke_pulses --case smoke_clock_loss --suffix _netlist
	! $(TB_RUN) --case smoke_pulses --plant --judge-only --suffix _netlist

# line coverage of rtl/ over the smoke and directed cases, in run folders of
# their own, because make -j runs the same cases without coverage beside them
tb-coverage:
	$(TB_PYTHON) tests/tb/run_tb.py --jobs $(TB_COVERAGE_JOBS) --build-jobs $(TB_BUILD_JOBS) --build-dir $(TB_BUILD) \
	  --coverage --wall-timeout 7200 --suite smoke --suite directed --suffix _cov

# eye of the DELAYF and IDDRX2F models at three lane skews
tb-models:
	mkdir -p $(TB_EYE_DIR)
	verilator --binary --timing -Wno-fatal --timescale 1ps/1ps --Mdir $(TB_EYE_DIR)/obj -o eye_tb \
	  --top-module eye_tb tests/tb/ecp5_models/*.sv tests/tb/eye_tb.sv > $(TB_EYE_DIR)/build.log
	for skew in 0 -300 350; do $(TB_EYE_DIR)/obj/eye_tb +skew_ps=$$skew || exit 1; done

# the record comparison must fail on a planted mismatch
tb-plant:
	! $(TB_RUN) --case traffic --plant --suffix _planted

# every register and flash expectation, and each flash model check, must catch its planted fault
tb-plant-checks:
	$(TB_RUN) --case flash_update --case register_map --plant-checks --suffix _planted_checks
	$(TB_RUN) --case flash_update --plant-model --suffix _planted_model

# lint the testbench with the design, waivers in tb_lint.vlt
.PHONY: tb-lint
tb-lint:
	verilator --lint-only -Wall -Wno-fatal --timing --timescale 1ps/1ps --top-module tb_top -Irtl/dsp tests/tb/tb_lint.vlt \
	  tests/tb/ecp5_models/ecp5_sim_pkg.sv $(filter-out %ecp5_sim_pkg.sv,$(wildcard tests/tb/ecp5_models/*.sv)) \
	  tests/tb/tb_pkg.sv tests/tb/tb_adc.sv tests/tb/tb_sram.sv tests/tb/tb_phy.sv tests/tb/tb_flash.sv tests/tb/tb_top.sv tests/tb/tb_ports.sv tests/tb/tb_resets.sv tests/tb/tb_write_order.sv \
	  $(shell $(TB_PYTHON) scripts/rtl_files.py rtl) 2>&1 | grep -A3 '%Warning.*tests/tb\|%Error' ; test $$? -eq 1

# golden and update images in one flash file, from a release bitstream
FLASH_BIT ?= $(BUILD)/pnr/seed$(SEED)/algedi.bit
FLASH_GOLDEN ?= $(FLASH_BIT)
FLASH_UPDATE ?= $(FLASH_BIT)
FLASH_OUT ?= $(BUILD)/flash

flash-image:
	mkdir -p $(FLASH_OUT)
	! sh flow/flash_layout.sh tests/cases/flash/not_a_bitstream.bit $(FLASH_UPDATE) $(FLASH_OUT)/bad.bin
	sh flow/flash_layout.sh $(FLASH_GOLDEN) $(FLASH_UPDATE) $(FLASH_OUT)/algedi_flash.bin
