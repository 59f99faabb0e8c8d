`verilator_config
// the vendor primitives are black boxes, from the Yosys data folder and the flow
lint_off -file "*/ecp5/cells_bb.v"
lint_off -file "*ecp5_io_cells.v"
// the triplicated register cell shares its file with its wrapper
lint_off -rule DECLFILENAME -file "*/sram_tmr.sv"
