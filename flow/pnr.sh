#!/bin/sh
# Place and route of one seed

netlist=$1
out=$2
seed=$3
lpf=${LPF:-constraints/algedi.lpf}
timing_driven=${TIMING_DRIVEN_ROUTE:-1}
mkdir -p "$out"

# Remove the outputs of an earlier run, so that no check reads a stale file.
rm -f "$out/placed.json" "$out/place.log" "$out/placement.png" "$out/regions.md" "$out/route_input.json" \
  "$out/report.json" "$out/routed.json" "$out/routed.sdf" "$out/algedi.config" "$out/nextpnr.log" \
  "$out/summary.md" "$out/globals.md" "$out/io_budgets.md" "$out/clock_tree.json" "$out/crossings.md" "$out/ram_crossings.md" "$out/algedi.bit" "$out/verdict.txt"
failed=""

# place
echo "pnr: placing seed $seed into $out"
# A placer that stalls fails the seed instead of holding the flow. A seed
# places in about 30 minutes beside the release benches, and two seeds
# once stayed in the strict legalisation for 50 minutes without end.
timeout "${PLACE_TIMEOUT:-3600}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf "$lpf" \
  --placer static --seed "$seed" --pre-place flow/regions.py --no-route \
  --write "$out/placed.json" --log "$out/place.log" > "$out/place.stdout" 2>&1 || {
  tail -30 "$out/place.log"; echo "pnr: FAILED, placement" | tee "$out/verdict.txt"; exit 1; }
python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png" || failed="$failed placement-picture"

# Route the placed netlist with router1. The static placer's refinement
# leaves a few hundred cells of the copies outside their regions, so
# flow/region_repair.py moves them back first. nextpnr does not keep the clock
# targets it derived in packing when it reads the placed netlist back, so
# flow/route_clocks.py sets them again, and the router works towards them.
# Without --timing-allow-fail nextpnr exits 1 when a clock misses its target
# or hold fails, after it has written the report, the netlist and the SDF
# file, so the checks below still run on them.
python3 flow/route_settings.py "$out/placed.json" "$out/route_input.json" "$timing_driven" || {
  echo "pnr: FAILED, route settings" | tee "$out/verdict.txt"; exit 1; }
echo "pnr: routing"
status=0
timeout "${ROUTE_TIMEOUT:-10800}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/route_input.json" --lpf "$lpf" --no-pack --no-place \
  --pre-route flow/region_repair.py --pre-route flow/route_clocks.py \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --sdf "$out/routed.sdf" --textcfg "$out/algedi.config" \
  --log "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  echo "pnr: nextpnr exited with $status"
  grep -E "^ERROR" "$out/nextpnr.log" | tail -20
  failed="$failed nextpnr"
fi

# judge the reports, also after a failed route
python3 scripts/timing_summary.py "$out" || failed="$failed timing"
# check the copy regions on the routed netlist
echo "pnr: checking the control copy regions"
python3 scripts/check_regions.py "$out/routed.json" > "$out/regions.md" || failed="$failed regions"
cat "$out/regions.md"
echo "pnr: checking the clock networks"
python3 scripts/check_globals.py "$out/routed.json" > "$out/globals.md" || failed="$failed globals"
cat "$out/globals.md"
# The reduced design of the flow test has no external interface to budget.
if [ "${IO_BUDGETS:-1}" = 1 ]; then
  echo "pnr: forming the I/O timing budgets"
  python3 scripts/io_budgets.py "$out" --clock-tree "$out/clock_tree.json" > "$out/io_budgets.md" || failed="$failed io-budgets"
  cat "$out/io_budgets.md"
else
  echo "pnr: I/O timing budgets not formed (IO_BUDGETS=0)" | tee "$out/io_budgets.md"
fi
echo "pnr: checking the clock crossings"
python3 scripts/check_crossings.py "$out/report.json" --netlist "$netlist" > "$out/crossings.md" || failed="$failed crossings"
cat "$out/crossings.md"
echo "pnr: checking the routed delays through crossing RAMs"
python3 scripts/check_ram_crossings.py "$out/routed.json" "$out/routed.sdf" > "$out/ram_crossings.md" || failed="$failed ram-crossings"
cat "$out/ram_crossings.md"

if [ -n "$failed" ]; then
  echo "pnr: FAILED,$failed" | tee "$out/verdict.txt"
  exit 1
fi

# pack the bitstream
ecppack --compress "$out/algedi.config" "$out/algedi.bit" || {
  echo "pnr: FAILED, bitstream" | tee "$out/verdict.txt"; exit 1; }
echo "pnr: passed, bitstream packed" | tee "$out/verdict.txt"
