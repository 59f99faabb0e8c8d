#!/bin/sh
# Out-of-context timing of the settling fit
set -e
rtl=${RTL_ROOT:-rtl}
out=${1:-${BUILD_DIR:-build}/ooc/settling_fit}
mkdir -p "$out"

# synthesize the core alone
echo "ooc: synthesizing settling_fit"
yosys -q -l "$out/yosys.log" -p "read_slang $rtl/core/algedi_pkg.sv $rtl/common/secded_pkg.sv \
  $rtl/common/sync_bits.sv $rtl/common/reset_sync.sv $rtl/common/vote3.sv $rtl/common/secded_enc.sv $rtl/common/secded_enc_staged.sv \
  $rtl/common/secded_dec.sv $rtl/common/async_fifo.sv $rtl/common/event_counter.sv $rtl/fit/fit_trace_ram.sv $rtl/fit/fit_window.sv \
  $rtl/fit/fit_pass.sv $rtl/fit/fit_arith.sv $rtl/fit/fit_decay.sv $rtl/fit/fit_engine.sv $rtl/fit/fit_scrub.sv \
  $rtl/fit/settling_fit.sv --top settling_fit; \
  synth_ecp5 -nowidelut -top settling_fit -json $out/settling_fit.json; tee -q -o $out/utilization.txt stat"
grep -E "LUT4|CCU2C|TRELLIS_FF|MULT18X18D|DP16KD" "$out/utilization.txt" | sort -u

# place and route, sram_clk at 133 MHz and dp_clk at 107 MHz
seed=${SEED:-1}
echo "ooc: placing and routing settling_fit, seed $seed"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/settling_fit.json" --pre-pack flow/ooc_fit_clocks.py --report "$out/report.json" \
  --log "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 || { tail -20 "$out/nextpnr.log"; exit 1; }
grep -A30 "Device utilisation" "$out/nextpnr.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|MULT18X18D|DP16KD"
grep "Max frequency" "$out/nextpnr.log" | tail -2
