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

# Route the placed netlist. nextpnr does not keep the clock targets that it
# derived in packing when it reads the placed netlist back, so the router
# sees every clock at its 12 MHz default and does not work towards the
# targets; scripts/timing_summary.py judges the routed frequencies against
# them. Router2 has no pass limit, so a run that does not converge is
# stopped and fails.
python3 flow/route_settings.py "$out/placed.json" "$out/route_input.json" "$timing_driven"
echo "pnr: routing"
timeout "${ROUTE_TIMEOUT:-10800}" nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
  --json "$out/route_input.json" --lpf constraints/algedi.lpf --no-pack --no-place \
  --router2-heatmap "$out/heat" \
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
