#!/bin/sh
# Drain handshake cone check
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${1:-$root/rtl}
out=${OUT:-${BUILD_DIR:-$root/build}/unit/sram}/cone
mkdir -p "$out"

# Stop every cone at the flops, so a listed net lies on a path within one
# clock. A net keeps one name of its aliases, so both port names are asked.
stop='-$adff:-$dff:-$dffe:-$adffe:-$sdff:-$sdffe:-$sdffce:-$aldff:-$aldffe'

echo "drain cone: elaborate the controller and its slices from $rtl"
yosys -q -l "$out/yosys.log" -p "
  read_slang $rtl/core/algedi_pkg.sv $rtl/common/secded_pkg.sv $rtl/common/sync_bits.sv \
    $rtl/common/secded_enc.sv $rtl/common/secded_enc_staged.sv $rtl/common/secded_dec.sv $rtl/common/stream_fifo2.sv $rtl/common/stream_slice.sv \
    $rtl/sram/sram_tmr.sv $rtl/sram/sram_queue.sv $rtl/sram/header_store.sv $rtl/sram/record_manager.sv \
    $rtl/sram/sram_readout.sv $rtl/sram/sram_event_counter.sv $rtl/sram/sram_ctrl.sv $rtl/sram/sram_ooc_top.sv \
    --top sram_ooc_top
  proc
  flatten
  opt_clean
  tee -q -o $out/fifo_requests.txt select -list w:*drain_in_slice.filled_next %ci*:$stop w:*drain_req w:*queue_req %u %i
  tee -q -o $out/take_requests.txt select -list w:*manager.drain_take %ci*:$stop w:*drain_req w:*queue_req %u %i
  tee -q -o $out/fifo_grants.txt select -list w:*drain_in_slice.filled_next %ci*:$stop w:*drain_grant w:*queue_grant %u %i
"

# the grant must reach the FIFOs, the requests must not
status=0
if [ -s "$out/fifo_grants.txt" ]; then
  echo "drain cone: the drain grant reaches the FIFO pointers"
else
  echo "drain cone: FAIL, the drain grant is not in the FIFO pointers' cone, so the check sees nothing"
  status=1
fi
for part in fifo take; do
  if [ -s "$out/${part}_requests.txt" ]; then
    echo "drain cone: FAIL, the queue's drain requests reach the $part logic within one clock"
    status=1
  else
    echo "drain cone: no path from the drain requests to the $part logic within one clock"
  fi
done
exit "$status"
