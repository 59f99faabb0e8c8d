# Post-synthesis bench

`make tb-netlist` runs the smoke cases of the top-level testbench on the synthesized netlist instead of the RTL. `run_tb.py --netlist` synthesizes `algedi_top` with `synth.tcl` at the sizes of the cases (SEG_LOG2 6 and the bench's PHY reset of 2^13 transmit clocks), builds the same testbench around the mapped netlist in Verilator and judges the records, responses and interlock pin exactly as in an RTL run. The synthesis is done once per source hash into `build/tb/netlist_seg6_*`, and a model built for other sizes stops at time zero.

`synth.tcl` reads and maps the design with the commands of the synthesis flow (`read_slang`, `synth_ecp5 -nowidelut`) and moves the reset buffer loads with `flow/global_loads.py`, as `make synth` does. It then renames the top to `algedi_netlist` and writes it with `write_verilog`. The wrapper `algedi_top.sv` instantiates the netlist under the top's own name and ports, and exposes the capture output (`core.dp_clk`, `core.smp_valid`, `core.smp_word`) under the names that the ADC model probes. These three nets carry a `keep` attribute in the bench's synthesis only, because the mapped sample valid flop loses its name otherwise. Their logic is the same as in the flow's netlist.

## Cell models

| Cells | Model |
|---|---|
| LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 | `ecp5/cells_sim.v` of the Yosys install, read as a library where it lies |
| Tristate drivers of MDIO and ADC SDIO (`$_TBUF_`) | `simcells.v` of the Yosys install |
| TRELLIS_IO, the SRAM data pads | `TRELLIS_IO.sv`, because Verilator cannot build the Yosys model, which tests its tristate input for Z |
| DP16KD | `DP16KD.sv`, because the Yosys cell is an empty black box |
| MULT18X18D | `MULT18X18D.sv`, because Yosys has no model of it |
| IDDRX2F, IDDRX1F, DELAYF, ECLKSYNCB, CLKDIVF, DCCA, EHXPLLL, ODDRX1F, USRMCLK | the testbench's behavioural models in `tests/tb/ecp5_models`, because Yosys has none |

The DP16KD model covers what `synth_ecp5` maps to: data widths 9, 18 and 36 (36 as the pseudo dual port that writes through DIA and DIB and reads onto DOA and DOB), write modes NORMAL, WRITETHROUGH and READBEFOREWRITE, byte enables on the low address bits, initial values and output reset. A read on one port in the cycle of a write to the same word on the other port returns the old word. The MULT18X18D model is the unregistered signed or unsigned 18 by 18 product. Both report any other setting as a primitive misuse, which fails the run.

The internal probes of the RTL bench (the upsets and resets that `tb_top.sv` forces, and the record timing monitor `tb_times.sv`) are left out of the netlist build with `TB_NO_PROBES`. The netlist is simulated with zero delays, so it shows that synthesis kept the function, not the timing.

## Checks

The second step of `make tb-netlist` judges the records of the netlist run of `smoke_pulses` again with a sample of the first sample packet changed in the expectation, and passes only if that comparison fails.
