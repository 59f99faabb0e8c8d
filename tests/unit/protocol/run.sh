#!/bin/sh
# Protocol counterexample replays
set -e
rtl=${RTL_ROOT:-rtl}
out=${BUILD_DIR:-build}/unit/protocol
here=$(dirname "$0")
root=$(cd "$here/../../.." && pwd)
mkdir -p "$out"

# build the bench on a segment buffer tree
build() {
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_release_scrub -Mdir "$2" \
    "$1/core/algedi_pkg.sv" "$1/common/secded_pkg.sv" "$1/segment/segment_pkg.sv" \
    "$1/common/sync_bits.sv" "$1/common/reset_sync.sv" "$1/common/secded_enc.sv" "$1/common/secded_enc_staged.sv" "$1/common/secded_dec.sv" \
    "$1/common/async_fifo.sv" "$1/common/event_counter.sv" "$1/segment/segment_ram.sv" \
    "$1/segment/segment_write.sv" "$1/segment/segment_drain.sv" "$1/segment/segment_buffer.sv" \
    "$here/tb_release_scrub.sv" > "$2.build.log" 2>&1 || { tail -20 "$2.build.log"; exit 1; }
}

# the design must keep a half from the capture while a scrub write-back is owed
echo "protocol: building tb_release_scrub"
build "$rtl" "$out/release_scrub"
"$out/release_scrub/Vtb_release_scrub" | tee "$out/release_scrub.log"
grep -q "release under scrub PASSED" "$out/release_scrub.log"

# a grant that ignores the scrub must be caught
echo "protocol: planting the release under a scrub"
rm -rf "$out/planted" && mkdir -p "$out/planted"
cp -r "$rtl" "$out/planted/rtl"
patch -s -p1 -d "$out/planted" < "$root/tests/cases/protocol/release_half_under_scrub.patch"
build "$out/planted/rtl" "$out/planted/release_scrub"
if "$out/planted/release_scrub/Vtb_release_scrub" > "$out/planted.log" 2>&1; then
  echo "protocol: planted release under a scrub was not caught"
  exit 1
fi
grep -m 2 "FAIL" "$out/planted.log"
grep -q "granted to the capture" "$out/planted.log"
echo "protocol: planted release under a scrub caught"
