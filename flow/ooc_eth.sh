#!/bin/sh
# Out-of-context synthesis and timing of the Ethernet readout
set -e
rtl=${RTL_ROOT:-rtl}
out=${BUILD_DIR:-build}/eth
mkdir -p "$out"

# package and cell list
cat > "$out/ooc_files.f" <<FILES
$rtl/core/algedi_pkg.sv
$rtl/common/secded_pkg.sv
$rtl/eth/eth_pkg.sv
$rtl/common/sync_bits.sv
$rtl/common/reset_sync.sv
$rtl/common/secded_enc.sv $rtl/common/secded_enc_staged.sv
$rtl/common/secded_dec.sv
$rtl/common/cdc_handshake.sv
FILES
ls "$rtl"/eth/eth_*.sv "$rtl/eth/flash_updater.sv" | grep -v eth_pkg.sv >> "$out/ooc_files.f"

# synthesize each top alone
for top in eth_readout flash_updater; do
  echo "ooc_eth: synthesizing $top"
  yosys -q -l "$out/$top.synth.log" -p "read_slang -f $out/ooc_files.f --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -q -o $out/$top.stat.txt stat"
done

# time every clock a third above its rate
cat > "$out/ooc_clocks.py" <<CLOCKS
for name, mhz in (("eth_tx_clk", 167), ("eth_rx_clk", 167), ("sram_clk", 133), ("ctrl_clk", 67)):
    if name in ctx.nets:
        ctx.addClock(name, mhz)
CLOCKS

# a missed clock still writes the report, which the summary then fails
seed=${SEED:-1}
for top in eth_readout flash_updater; do
  echo "ooc_eth: placing and routing $top"
  rm -f "$out/$top.report.json"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
    --json "$out/$top.json" --pre-pack "$out/ooc_clocks.py" \
    --report "$out/$top.report.json" --log "$out/$top.pnr.log" > /dev/null 2>&1 \
    || grep -q "Max frequency" "$out/$top.pnr.log" \
    || { tail -20 "$out/$top.pnr.log"; exit 1; }
done

# summarize LUTs, EBR and Fmax per clock
python3 - "$out" <<'SUMMARY'
import json, re, sys
out = sys.argv[1]
failed = 0
print("| Top | LUT4 | EBR | Clock | Fmax MHz | Target MHz |")
print("|---|---|---|---|---|---|")
for top in ("eth_readout", "flash_updater"):
    stat = open(f"{out}/{top}.stat.txt").read()
    luts = sum(int(n) for n in re.findall(r"(\d+)\s+LUT4\b", stat))
    ebr = sum(int(n) for n in re.findall(r"(\d+)\s+DP16KD\b", stat)) + sum(int(n) for n in re.findall(r"(\d+)\s+PDPW16KD\b", stat))
    report = json.load(open(f"{out}/{top}.report.json"))
    if not report.get("fmax"):
        print(f"ooc_eth: {top} report has no fmax section")
        failed += 1
    for clock, figures in sorted(report.get("fmax", {}).items()):
        met = figures["achieved"] >= figures["constraint"]
        failed += not met
        print(f"| {top} | {luts} | {ebr} | {clock} | {figures['achieved']:.1f} | {figures['constraint']:.0f}{'' if met else ' FAILED'} |")
sys.exit(1 if failed else 0)
SUMMARY
