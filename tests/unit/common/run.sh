#!/bin/sh
# Common cells unit tests
set -e
rtl=${RTL_ROOT:-rtl}
out=${BUILD_DIR:-build}/unit/common
mkdir -p "$out"
here=$(dirname "$0")

# build and run each testbench
for bench in tb_secded tb_secded_staged tb_crossings tb_stream_slice tb_stream_fifo2; do
  echo "common: building $bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module "$bench" -Mdir "$out/$bench" \
    "$rtl/common/secded_pkg.sv" "$rtl/common/sync_bits.sv" "$rtl/common/secded_enc.sv" "$rtl/common/secded_enc_staged.sv" "$rtl/common/secded_dec.sv" \
    "$rtl/common/cdc_handshake.sv" "$rtl/common/async_fifo.sv" "$rtl/common/stream_slice.sv" \
    "$rtl/common/stream_fifo2.sv" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { tail -20 "$out/$bench.build.log"; exit 1; }
  "$out/$bench/V$bench"
done
