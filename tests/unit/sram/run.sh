#!/bin/sh
# SRAM controller unit test
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${OUT:-${BUILD_DIR:-$root/build}/unit/sram}
mkdir -p "$out"

package=$root/rtl/core/algedi_pkg.sv

# lint the controller and the out-of-context top around it
for top in sram_ctrl sram_ooc_top; do
  echo "sram unit: lint $top"
  verilator --lint-only -Wall -Wno-DECLFILENAME -Wno-UNUSEDPARAM --top-module "$top" \
    "$package" "$root/rtl/common/secded_pkg.sv" "$root/rtl/common/sync_bits.sv" \
    "$root/rtl/common/secded_enc.sv" "$root/rtl/common/secded_enc_staged.sv" "$root/rtl/common/secded_dec.sv" "$root/rtl/common/stream_fifo2.sv" \
    "$root/rtl/common/stream_slice.sv" "$root"/rtl/sram/*.sv
done

# the drain requests must not reach the drain FIFOs within one clock
OUT="$out" sh "$root/tests/unit/sram/drain_cone.sh" || { echo "sram unit: FAIL"; exit 1; }

echo "sram unit: build"
verilator --binary --timing -Wno-fatal -Wno-TIMESCALEMOD -Wno-INITIALDLY --top-module sram_ctrl_tb \
  -Mdir "$out/obj" -o sram_ctrl_tb \
  "$package" "$root/rtl/common/secded_pkg.sv" "$root/rtl/common/sync_bits.sv" \
  "$root/rtl/common/secded_enc.sv" "$root/rtl/common/secded_enc_staged.sv" "$root/rtl/common/secded_dec.sv" "$root/rtl/common/stream_fifo2.sv" \
  "$root/rtl/common/stream_slice.sv" "$root"/rtl/sram/*.sv "$root/tests/unit/sram/sram_model.sv" "$root/tests/unit/sram/sram_ctrl_tb.sv" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }

echo "sram unit: cases"
python3 "$root/tests/unit/sram/sram_cases.py" --out "$out/case"

run() {
  "$out/obj/sram_ctrl_tb" +stimulus="$out/case/stimulus.txt" +expected="$out/case/expected.txt" "$@"
}

echo "sram unit: run"
run > "$out/run.log" 2>&1 || true
grep -E "FAIL|PASS|packets, |peak" "$out/run.log" | head -20
grep -qx PASS "$out/run.log" || { echo "sram unit: FAIL"; exit 1; }

# every check must fail once when its expectation is wrong
status=0
for check in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23; do
  run +break="$check" > "$out/break_$check.log" 2>&1 || true
  if grep -qx FAIL "$out/break_$check.log"; then
    echo "sram unit: break $check caught: $(grep -m1 'FAIL ' "$out/break_$check.log" | sed 's/^ *[0-9]* //')"
  else
    echo "sram unit: break $check NOT caught"
    status=1
  fi
done

[ "$status" -eq 0 ] && echo "sram unit: pass" || echo "sram unit: FAIL"
exit "$status"
