#!/bin/sh
# Out-of-context synthesis and timing of the SRAM controller and its slices
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/sram/ooc}
mkdir -p "$out"

package=$root/rtl/core/algedi_pkg.sv

echo "ooc_sram: synthesis"
yosys -q -l "$out/yosys.log" -p "
  read_slang --best-effort-hierarchy $package $root/rtl/common/secded_pkg.sv \
    $root/rtl/common/sync_bits.sv $root/rtl/common/secded_enc.sv $root/rtl/common/secded_enc_staged.sv $root/rtl/common/secded_dec.sv \
    $root/rtl/sram/sram_tmr.sv $root/rtl/sram/sram_queue.sv $root/rtl/sram/header_store.sv \
    $root/rtl/sram/record_manager.sv $root/rtl/sram/sram_readout.sv $root/rtl/sram/sram_event_counter.sv \
    $root/rtl/common/stream_fifo2.sv $root/rtl/common/stream_slice.sv $root/rtl/sram/sram_ctrl.sv \
    $root/rtl/sram/sram_ooc_top.sv --top sram_ooc_top
  synth_ecp5 -nowidelut -top sram_ooc_top -json $out/sram_ooc.json
  tee -o $out/stat.txt stat
"

seed=${SEED:-1}
echo "ooc_sram: place and route at 133 MHz, seed $seed"
# a missed target still writes the report, which is read below
rm -f "$out/report.json"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/sram_ooc.json" --freq 133 --report "$out/report.json" --log "$out/nextpnr.log" --quiet || true
[ -f "$out/report.json" ] || { echo "ooc_sram: FAIL, nextpnr wrote no report"; exit 1; }

python3 - "$out" <<'PY'
import json
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
stat = (out / "stat.txt").read_text()
section = stat[stat.rfind("=== design hierarchy ==="):] if "design hierarchy" in stat else stat
def count(name):
    found = re.findall(rf"^\s+(\d+)\s+{name}\s*$", section, re.M)
    return int(found[0]) if found else 0
report = json.loads((out / "report.json").read_text())
luts = report["utilization"]["TRELLIS_COMB"]["used"]
ebr = report["utilization"]["DP16KD"]["used"]
flops = report["utilization"]["TRELLIS_FF"]["used"]
fmax = min(item["achieved"] for item in report["fmax"].values())
print(f"ooc_sram: LUT4 {count('LUT4')} (yosys), TRELLIS_COMB {luts}, FF {flops}, DP16KD {ebr}, Fmax {fmax:.1f} MHz")
if fmax < 133.0:
    print("ooc_sram: FAIL, below 133 MHz")
    sys.exit(1)
print("ooc_sram: pass")
PY
