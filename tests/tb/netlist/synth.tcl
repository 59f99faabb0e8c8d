# Netlist for the post-synthesis bench

yosys -import

set top $::env(TOP)
set filelist $::env(FILELIST)
set out $::env(OUT)
set seg_log2 $::env(SEG_LOG2)
set phy_reset_log2 $::env(PHY_RESET_LOG2)

# read the design as the synthesis flow does, at the bench's sizes
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang --best-effort-hierarchy --empty-blackboxes $primitives flow/ecp5_io_cells.v -f $filelist -I rtl/dsp --top $top \
  -G SEG_LOG2=$seg_log2 -G PHY_RESET_LOG2=$phy_reset_log2

# Keep the names of the three nets that the ADC model probes. They keep their
# drivers anyway, but the mapped sample valid flop loses its name otherwise.
setattr -set keep 1 algedi_core*/w:dp_clk algedi_core*/w:smp_valid algedi_core*/w:smp_word

# map to ECP5 without wide LUT muxes, then move the reset buffer loads as the flow does
synth_ecp5 -nowidelut -top $top -json $out/netlist.json
tee -o $out/utilization.txt stat
exec python3 flow/global_loads.py $out/netlist.json

# write the mapped netlist under its own name, for a wrapper with the probes
design -reset
read_json $out/netlist.json
yosys rename $top algedi_netlist
write_verilog -noattr $out/netlist.v
