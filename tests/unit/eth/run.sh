#!/bin/sh
# Ethernet readout and flash updater unit tests
set -e
rtl=${RTL_ROOT:-rtl}
out=${BUILD_DIR:-build}/unit/eth
mkdir -p "$out"
here=$(dirname "$0")

common="$rtl/core/algedi_pkg.sv $rtl/common/secded_pkg.sv $rtl/eth/eth_pkg.sv $rtl/common/sync_bits.sv
  $rtl/common/reset_sync.sv $rtl/common/secded_enc.sv $rtl/common/secded_enc_staged.sv $rtl/common/secded_dec.sv $rtl/common/cdc_handshake.sv"

# Build each testbench with its initial blocks kept whole, because Verilator
# 5.046 can split a long one between a fork and its join and then fails to compile.
for bench in tb_eth_readout tb_flash_updater; do
  echo "eth: building $bench"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --output-split-cfuncs 0 --top-module "$bench" -Mdir "$out/$bench" \
    $common "$rtl"/eth/eth_*.sv "$rtl/eth/flash_updater.sv" "$here/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { tail -20 "$out/$bench.build.log"; exit 1; }
done

# run each testbench clean, then once per check with its expectation planted wrong
for bench in tb_eth_readout tb_flash_updater; do
  echo "eth: running $bench"
  "$out/$bench/V$bench" | tee "$out/$bench.log"
  count=$(grep -o "^ok   check [0-9]*" "$out/$bench.log" | sort -u | wc -l)
  echo "eth: $bench passed $count checks, planting a wrong expectation in each"
  missed=""
  check=1
  while [ "$check" -le "$count" ]; do
    if "$out/$bench/V$bench" +break=$check > "$out/$bench.break$check.log" 2>&1; then
      missed="$missed $check"
    elif ! grep -q "^FAIL check $check " "$out/$bench.break$check.log"; then
      missed="$missed $check"
    fi
    check=$((check + 1))
  done
  if [ -n "$missed" ]; then
    echo "eth: $bench did not fail on the planted expectation of checks:$missed"
    exit 1
  fi
  echo "eth: $bench failed on every planted expectation"
done
