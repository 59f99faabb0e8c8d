#!/bin/sh
# Segment buffer unit tests
set -e
rtl=${RTL_ROOT:-rtl}
out=${BUILD_DIR:-build}/unit/segment
here=$(dirname "$0")
mkdir -p "$out"

# build the bench
echo "segment: building tb_segment"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_segment -Mdir "$out/tb_segment" \
  "$rtl/core/algedi_pkg.sv" "$rtl/common/secded_pkg.sv" "$rtl/segment/segment_pkg.sv" \
  "$rtl/common/sync_bits.sv" "$rtl/common/reset_sync.sv" "$rtl/common/secded_enc.sv" "$rtl/common/secded_dec.sv" "$rtl/common/async_fifo.sv" \
  "$rtl/segment/event_counter.sv" "$rtl/segment/segment_ram.sv" "$rtl/segment/segment_write.sv" \
  "$rtl/segment/segment_drain.sv" "$rtl/segment/segment_buffer.sv" "$here/tb_segment.sv" \
  > "$out/tb_segment.build.log" 2>&1 || { tail -20 "$out/tb_segment.build.log"; exit 1; }

# the clean run must pass
"$out/tb_segment/Vtb_segment" +wrong=none | tee "$out/run_none.log"
grep -q "segment: PASSED" "$out/run_none.log"

# each planted wrong expectation must fail
for planted in start pre_valid lost short corrected uncorrectable order scrub reset blanked parity; do
  if "$out/tb_segment/Vtb_segment" +wrong="$planted" > "$out/run_$planted.log" 2>&1; then
    echo "segment: planted '$planted' was not caught"
    exit 1
  fi
  grep -m 2 "FAIL" "$out/run_$planted.log" || true
  echo "segment: planted '$planted' caught"
done
