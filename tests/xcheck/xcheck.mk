# Four-state top-level run

XCHECK_PYTHON ?= $(if $(PYTHON),$(PYTHON),python3)

.PHONY: xcheck xcheck-plant

# every control output known after its domain reset, Icarus Verilog
xcheck:
	$(XCHECK_PYTHON) tests/xcheck/run_xcheck.py

# the run must flag a flop planted without its reset in a copy of the RTL
xcheck-plant:
	$(XCHECK_PYTHON) tests/xcheck/run_xcheck.py --plant phy_reset
