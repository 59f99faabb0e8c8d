#!/bin/sh
# Out-of-context synthesis and timing of the three control copies
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
out=${OUT:-$root/build/ctrl/ooc}
mkdir -p "$out"

# package: the edge field name is a keyword to every tool, so a renamed copy
# is used until the package is fixed
package=$root/rtl/core/algedi_pkg.sv
if grep -Eq '^\s+logic(\s+\[[^]]*\])?\s+edge;' "$package"; then
  echo "ooc_ctrl: algedi_pkg declares a field named edge; synthesizing a renamed copy"
  sed -E 's/^(\s+logic(\s+\[[^]]*\])?\s+)edge;/\1edge_type;/' "$package" > "$out/algedi_pkg.sv"
  package=$out/algedi_pkg.sv
fi

# read_slang flattens unless told to keep the hierarchy, and a flat netlist
# would let synthesis merge the copies' voters
echo "ooc_ctrl: synthesis"
yosys -q -l "$out/yosys.log" -p "
  read_slang --keep-hierarchy $package $root/rtl/ctrl/ctrl_pkg.sv $root/rtl/common/sync_bits.sv \
    $root/rtl/common/reset_sync.sv $root/rtl/common/vote3.sv $root/rtl/ctrl/ctrl_copy.sv \
    $root/rtl/ctrl/ctrl_ooc_top.sv --top ctrl_ooc_top
  synth_ecp5 -nowidelut -top ctrl_ooc_top -json $out/ctrl_ooc.json
  tee -q -o $out/stat.txt stat
"

# clocks a third above their targets
cat > "$out/clocks.py" <<'PY'
ctx.addClock("dp_clk", 107)
ctx.addClock("ctrl_clk", 67)
PY

seed=${SEED:-1}
echo "ooc_ctrl: place and route, seed $seed"
# a missed target still writes the report, which is read below
rm -f "$out/report.json"
FLOORPLAN_COPIES_ONLY=1 nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context --placer static --seed "$seed" \
  --json "$out/ctrl_ooc.json" --pre-pack "$out/clocks.py" --pre-place "$root/flow/regions.py" \
  --report "$out/report.json" --log "$out/nextpnr.log" > "$out/nextpnr.out" 2>&1 || true
[ -f "$out/report.json" ] || { echo "ooc_ctrl: FAIL, nextpnr wrote no report"; exit 1; }

python3 - "$out" <<'PY'
import json
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
stat = (out / "stat.txt").read_text()
copies = re.findall(r"^=== (ctrl_copy\S*) ===\n(.*?)(?=^===)", stat, re.M | re.S)
if len(copies) != 3:
    print(f"ooc_ctrl: FAIL, {len(copies)} control copy modules after synthesis, expected 3")
    sys.exit(1)
for name, section in copies:
    counts = {kind: int(n) for n, kind in re.findall(r"^\s+(\d+)\s+(LUT4|CCU2C|TRELLIS_FF)\s*$", section, re.M)}
    print(f"ooc_ctrl: {name.split('.')[-2]}: LUT4 {counts.get('LUT4', 0)}, CCU2C {counts.get('CCU2C', 0)} "
          f"({counts.get('LUT4', 0) + 2 * counts.get('CCU2C', 0)} LUT sites), FF {counts.get('TRELLIS_FF', 0)}")
for line in (out / "nextpnr.out").read_text().splitlines():
    if line.startswith("regions: "):
        print("ooc_ctrl:", line[len("regions: "):])
report = json.loads((out / "report.json").read_text())
targets = {"dp_clk": 107.0, "ctrl_clk": 67.0}
failed = False
for clock, target in targets.items():
    entry = report["fmax"].get(clock)
    if entry is None:
        print(f"ooc_ctrl: FAIL, no timing for {clock}")
        failed = True
        continue
    print(f"ooc_ctrl: {clock} Fmax {entry['achieved']:.1f} MHz, target {target:.0f} MHz")
    failed |= entry["achieved"] < target
print("ooc_ctrl: FAIL" if failed else "ooc_ctrl: pass")
sys.exit(1 if failed else 0)
PY
