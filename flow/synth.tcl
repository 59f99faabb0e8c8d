# Synthesis of the whole image

yosys -import

set top $::env(TOP)
set filelist $::env(FILELIST)
set out $::env(OUT)
set seg_log2 $::env(SEG_LOG2)

# Read the design with the ECP5 primitives as black boxes. The I/O cells
# that cells_bb.v lacks are declared in the flow, and synth_ecp5 maps them.
set primitives [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
read_slang --best-effort-hierarchy --empty-blackboxes $primitives flow/ecp5_io_cells.v -f $filelist -I rtl/dsp --top $top -G SEG_LOG2=$seg_log2

# map to ECP5 without wide LUT muxes
synth_ecp5 -nowidelut -top $top -json $out/algedi.json

tee -o $out/utilization.txt stat
tee -o $out/utilization_hier.txt stat -top $top
