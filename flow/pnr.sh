#!/bin/sh
# Place and route of one seed
set -e

netlist=$1
out=$2
seed=$3
timing_driven=${TIMING_DRIVEN_ROUTE:-1}
mkdir -p "$out"

# place
echo "pnr: placing seed $seed into $out"
nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$netlist" --lpf constraints/algedi.lpf \
  --placer static --seed "$seed" --pre-place flow/regions.py --no-route \
  --write "$out/placed.json" --log "$out/place.log" > "$out/place.stdout" 2>&1 || {
  tail -30 "$out/place.log"; exit 1; }
python3 scripts/placement_png.py "$out/placed.json" "$out/placement.png"

# Route the placed netlist with router1. nextpnr does not keep the clock
# targets it derived in packing when it reads the placed netlist back, so
# flow/route_clocks.py sets them again, and the router works towards them.
# A clock below its target does not stop the run: the timing summary judges
# every clock against the specification's target.
python3 flow/route_settings.py "$out/placed.json" "$out/route_input.json" "$timing_driven"
echo "pnr: routing"
timeout "${ROUTE_TIMEOUT:-10800}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/route_input.json" --lpf constraints/algedi.lpf --no-pack --no-place \
  --pre-route flow/route_clocks.py --timing-allow-fail \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/algedi.config" \
  --log "$out/nextpnr.log" > "$out/nextpnr.stdout" 2>&1 || status=$?

# reports are read even when timing failed
python3 scripts/timing_summary.py "$out" || true
python3 scripts/check_crossings.py "$out/report.json" --netlist "$netlist" > "$out/crossings.md" || crossing_status=$?
cat "$out/crossings.md"

if [ -n "$status" ]; then
  echo "pnr: nextpnr exited with $status"
  tail -30 "$out/nextpnr.log"
  exit "$status"
fi

if [ -n "$crossing_status" ]; then
  echo "pnr: a clock crossing is unsynchronized or over its bound"
  exit 1
fi

# pack the bitstream
ecppack --compress "$out/algedi.config" "$out/algedi.bit"
echo "pnr: bitstream packed"
