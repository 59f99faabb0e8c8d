#!/bin/sh
# Settling fit unit test
set -e
rtl=${RTL_ROOT:-rtl}
out=${BUILD_DIR:-build}/unit/fit
here=$(dirname "$0")
mkdir -p "$out"

# vectors from the bit-exact model, a clean set and one with a spoiled expectation
echo "fit: generating vectors"
python3 "$here/make_vectors.py" "$out/vectors"
python3 "$here/make_vectors.py" --corrupt "$out/spoiled" > /dev/null

# build the bench
echo "fit: building tb_settling_fit"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 --top-module tb_settling_fit -Mdir "$out/tb" \
  "$rtl/core/algedi_pkg.sv" "$rtl/common/secded_pkg.sv" "$rtl/common/sync_bits.sv" "$rtl/common/reset_sync.sv" \
  "$rtl/common/vote3.sv" "$rtl/common/secded_enc.sv" "$rtl/common/secded_enc_staged.sv" "$rtl/common/secded_dec.sv" "$rtl/common/async_fifo.sv" "$rtl/common/event_counter.sv" \
  "$rtl/fit/fit_trace_ram.sv" "$rtl/fit/fit_window.sv" "$rtl/fit/fit_pass.sv" "$rtl/fit/fit_arith.sv" \
  "$rtl/fit/fit_decay.sv" "$rtl/fit/fit_engine.sv" "$rtl/fit/fit_scrub.sv" "$rtl/fit/settling_fit.sv" \
  "$here/tb_settling_fit.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

# the clean run must match every result
"$out/tb/Vtb_settling_fit" +vectors="$out/vectors" | tee "$out/run.log"
grep -q "^PASS" "$out/run.log"

# the spoiled expectation must be caught
if "$out/tb/Vtb_settling_fit" +vectors="$out/spoiled" > "$out/spoiled.log" 2>&1; then
  echo "fit: spoiled expectation was not caught"
  exit 1
fi
grep -m 2 "FAIL" "$out/spoiled.log"
echo "fit: spoiled expectation caught"

# the netlist after coarse synthesis must match too, without the bit flips
echo "fit: synthesizing the netlist"
python3 "$here/make_vectors.py" --no-flips "$out/netlist_vectors" > /dev/null
yosys -q -l "$out/netlist.log" -p "read_slang $rtl/core/algedi_pkg.sv $rtl/common/secded_pkg.sv \
  $rtl/common/sync_bits.sv $rtl/common/reset_sync.sv $rtl/common/vote3.sv $rtl/common/secded_enc.sv $rtl/common/secded_enc_staged.sv \
  $rtl/common/secded_dec.sv $rtl/common/async_fifo.sv $rtl/common/event_counter.sv $rtl/fit/fit_trace_ram.sv $rtl/fit/fit_window.sv \
  $rtl/fit/fit_pass.sv $rtl/fit/fit_arith.sv $rtl/fit/fit_decay.sv $rtl/fit/fit_engine.sv $rtl/fit/fit_scrub.sv \
  $rtl/fit/settling_fit.sv --top settling_fit; hierarchy -top settling_fit; proc; flatten; opt_expr; opt_clean; \
  opt -nodffe -nosdff; fsm; opt; wreduce; peepopt; opt_clean; opt; memory -nomap; opt_clean; \
  simplemap t:\$bwmux t:\$bweqx; opt_clean; write_verilog -noattr $out/settling_fit_netlist.v"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O2 -DNETLIST --top-module tb_settling_fit -Mdir "$out/netlist" \
  "$rtl/core/algedi_pkg.sv" "$out/settling_fit_netlist.v" "$here/tb_settling_fit.sv" > "$out/netlist_build.log" 2>&1 \
  || { tail -20 "$out/netlist_build.log"; exit 1; }
"$out/netlist/Vtb_settling_fit" +vectors="$out/netlist_vectors" > "$out/netlist_run.log"
grep -q "^PASS" "$out/netlist_run.log"
echo "fit: netlist matches the model"

# prove the early parity of the event word equal to the parity after correction
echo "fit: proving the event parity shortcut"
prove_parity() {
  yosys -l "$out/parity_$1.log" -p "read_slang $2 $rtl/common/secded_pkg.sv $rtl/common/secded_dec.sv \
    $here/parity_equiv.sv --top parity_equiv; proc; flatten; opt; sat -prove same 1 -verify" > /dev/null 2>&1
}
prove_parity proof "" || { tail -20 "$out/parity_proof.log"; exit 1; }
grep -q "SUCCESS" "$out/parity_proof.log"
if prove_parity planted "-D SHORT_TABLE"; then
  echo "fit: FAIL, the proof passed with a position missing from the table"
  exit 1
fi
echo "fit: parity shortcut proved, a missing position caught"
