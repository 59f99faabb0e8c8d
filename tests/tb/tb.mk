# Top-level testbench

TB_PYTHON ?= python3
TB_JOBS ?= 2
TB_RUN := $(TB_PYTHON) tests/tb/run_tb.py --jobs $(TB_JOBS)
TB_EYE_DIR := build/tb/eye

.PHONY: tb-smoke tb-directed tb-full tb-release tb-coverage tb-models tb-plant tb-plant-checks

# CI: short segments, stalls, errors, a clock loss and drifting clocks
tb-smoke: tb-models
	$(TB_RUN) --suite smoke

# review findings, each against the model
tb-directed:
	$(TB_RUN) --suite directed

# release: full-length segments
tb-full:
	$(TB_RUN) --suite full

tb-release: tb-full tb-directed tb-coverage

# line coverage of rtl/ over the smoke and directed cases
tb-coverage:
	$(TB_RUN) --coverage --suite smoke --suite directed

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
	  tests/tb/tb_pkg.sv tests/tb/tb_adc.sv tests/tb/tb_sram.sv tests/tb/tb_phy.sv tests/tb/tb_flash.sv tests/tb/tb_top.sv \
	  $(shell $(TB_PYTHON) scripts/rtl_files.py rtl) 2>&1 | grep -A3 '%Warning.*tests/tb\|%Error' ; test $$? -eq 1
