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
  "$rtl/common/sync_bits.sv" "$rtl/common/reset_sync.sv" "$rtl/common/secded_enc.sv" "$rtl/common/secded_enc_staged.sv" "$rtl/common/secded_dec.sv" "$rtl/common/async_fifo.sv" \
  "$rtl/common/event_counter.sv" "$rtl/segment/segment_ram.sv" "$rtl/segment/segment_write.sv" \
  "$rtl/segment/segment_drain.sv" "$rtl/segment/segment_buffer.sv" "$here/tb_segment.sv" \
  > "$out/tb_segment.build.log" 2>&1 || { tail -20 "$out/tb_segment.build.log"; exit 1; }

# the clean run must pass
"$out/tb_segment/Vtb_segment" +wrong=none | tee "$out/run_none.log"
grep -q "segment: PASSED" "$out/run_none.log"

# each planted wrong expectation must fail
for planted in start pre_valid lost short corrected uncorrectable order scrub reset blanked parity entry stage; do
  if "$out/tb_segment/Vtb_segment" +wrong="$planted" > "$out/run_$planted.log" 2>&1; then
    echo "segment: planted '$planted' was not caught"
    exit 1
  fi
  grep -m 2 "FAIL" "$out/run_$planted.log" || true
  echo "segment: planted '$planted' caught"
done

# event counter bench
echo "segment: building tb_event_counter"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_event_counter -Mdir "$out/tb_event_counter" \
  "$rtl/common/event_counter.sv" "$here/tb_event_counter.sv" \
  > "$out/tb_event_counter.build.log" 2>&1 || { tail -20 "$out/tb_event_counter.build.log"; exit 1; }
"$out/tb_event_counter/Vtb_event_counter" +wrong=none | tee "$out/event_none.log"
grep -q "event_counter: PASSED" "$out/event_none.log"
for planted in exact pulse flood resume reset; do
  if "$out/tb_event_counter/Vtb_event_counter" +wrong="$planted" > "$out/event_$planted.log" 2>&1 \
     && ! grep -q "event_counter: FAILED" "$out/event_$planted.log"; then
    echo "segment: planted '$planted' in the event counter was not caught"
    exit 1
  fi
  grep -m 2 "FAIL" "$out/event_$planted.log" || true
  echo "segment: planted '$planted' in the event counter caught"
done

# a counter whose backlog wraps must fail the bench
echo "segment: building tb_event_counter on a wrapping counter"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_event_counter -Mdir "$out/tb_event_wrap" \
  "$here/../../cases/event_counter/wrapping_event_counter.sv" "$here/tb_event_counter.sv" \
  > "$out/tb_event_wrap.build.log" 2>&1 || { tail -20 "$out/tb_event_wrap.build.log"; exit 1; }
"$out/tb_event_wrap/Vtb_event_counter" > "$out/event_wrap.log" 2>&1 || true
if ! grep -q "event_counter: FAILED" "$out/event_wrap.log"; then
  echo "segment: the wrapping counter was not caught"
  exit 1
fi
grep -m 1 "FAIL" "$out/event_wrap.log"
echo "segment: the wrapping counter caught"
