#!/bin/sh
# Capture unit test: the pin and pack checkers, lint, the PRBS-7 relations, a
# four-state reset check, then every word phase of both ports, a clock
# return, each reset alone, port B FIFO codeword errors, short stops of either
# port clock, and trainings that must fail.
# Usage: tests/unit/capture/run.sh [build folder]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
rtl=${RTL_ROOT:-rtl}
build=${1:-${BUILD_DIR:-build}/capture/tb}
mkdir -p "$build"

sources="
  $rtl/common/secded_pkg.sv
  $rtl/core/algedi_pkg.sv
  $rtl/common/sync_bits.sv
  $rtl/common/cdc_handshake.sv
  $rtl/common/secded_enc.sv $rtl/common/secded_enc_staged.sv
  $rtl/common/secded_dec.sv
  $rtl/common/event_counter.sv
  $rtl/capture/capture_fifo.sv
  $rtl/capture/capture_slip.sv
  $rtl/capture/capture_delay.sv
  $rtl/capture/capture_spi.sv
  $rtl/capture/capture_train.sv
  $rtl/capture/adc_capture.sv
"

echo "capture: pin constraint checker"
sh tests/unit/capture/test_check_lpf.sh || { echo "capture: FAIL, pin constraint checker"; exit 1; }

echo "capture: ALIGNWD pack check"
sh tests/unit/capture/test_check_alignwd.sh || { echo "capture: FAIL, ALIGNWD pack check"; exit 1; }

echo "capture: lint"
verilator --lint-only -Wall tests/unit/capture/capture_lint.vlt $sources --top-module adc_capture ||
  { echo "capture: FAIL, lint"; exit 1; }

echo "capture: PRBS-7 relations of the training"
python3 tests/unit/capture/check_prbs_masks.py "$rtl/capture/capture_train.sv" ||
  { echo "capture: FAIL, PRBS-7 relations"; exit 1; }

echo "capture: four-state reset check in Icarus"
if ! iverilog -g2012 -o "$build/xcheck.vvp" -s tb_capture_xcheck $sources \
    tests/unit/capture/tb_capture_xcheck.sv > "$build/xcheck_build.log" 2>&1; then
  cat "$build/xcheck_build.log"
  echo "capture: FAIL, four-state check did not build"
  exit 1
fi
vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
sed 's/^/    /' "$build/xcheck.log"
grep -q "^PASS xcheck" "$build/xcheck.log" || { echo "capture: FAIL, unknown outputs after reset"; exit 1; }

echo "capture: tap reload blanking in Icarus"
if ! iverilog -g2012 -o "$build/reload.vvp" -s tb_tap_reload $sources \
    tests/unit/capture/tb_tap_reload.sv > "$build/reload_build.log" 2>&1; then
  cat "$build/reload_build.log"
  echo "capture: FAIL, tap reload bench did not build"
  exit 1
fi
vvp -n "$build/reload.vvp" > "$build/reload.log" 2>&1 || true
sed 's/^/    /' "$build/reload.log"
grep -q "^PASS tap_reload" "$build/reload.log" || { echo "capture: FAIL, tap reload blanking"; exit 1; }

echo "capture: building the testbench in $build"
if ! verilator --binary --timing -O2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_adc_capture \
    -Mdir "$build/obj" -o tb_adc_capture $sources tests/unit/capture/tb_adc_capture.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  echo "capture: FAIL, testbench did not build"
  exit 1
fi

total=0
failed=0

# Each line is a case name and its plusargs. The port phases cover every word
# boundary of both ports; port B skew and jitter are in ps. Where both ports
# share a phase the clock edges coincide and the sampled FIFO fill must
# alternate.
while read -r name args; do
  [ -z "$name" ] && continue
  total=$((total + 1))
  log="$build/$name.log"
  echo "capture: running $name"
  # shellcheck disable=SC2086
  if "$build/obj/tb_adc_capture" +name="$name" $args > "$log" 2>&1 && grep -q "^PASS $name" "$log"; then
    grep -E "trained in|FIFO entry age|consecutive|failure reported|reset alone$|error: entry|stopped for|moved|differ from the stream" "$log" | sed 's/^/    /'
    echo "capture: pass $name"
  else
    cat "$log"
    echo "capture: FAIL $name"
    failed=$((failed + 1))
  fi
done <<EOF
a0_b0 +phase_a=0 +phase_b=0 +skew_ab=0 +jitter=60 +seed=11 +alternate=1
a0_b1 +phase_a=0 +phase_b=1 +skew_ab=-250 +seed=12
a0_b2 +phase_a=0 +phase_b=2 +skew_ab=180 +seed=13
a0_b3 +phase_a=0 +phase_b=3 +skew_ab=-90 +seed=14
a1_b0 +phase_a=1 +phase_b=0 +skew_ab=310 +seed=15
a1_b1 +phase_a=1 +phase_b=1 +skew_ab=0 +jitter=60 +seed=16 +alternate=1
a1_b2 +phase_a=1 +phase_b=2 +skew_ab=-400 +seed=17
a1_b3 +phase_a=1 +phase_b=3 +skew_ab=75 +seed=18
a2_b0 +phase_a=2 +phase_b=0 +skew_ab=-150 +seed=19
a2_b1 +phase_a=2 +phase_b=1 +skew_ab=220 +seed=20
a2_b2 +phase_a=2 +phase_b=2 +skew_ab=0 +jitter=60 +seed=21 +alternate=1
a2_b3 +phase_a=2 +phase_b=3 +skew_ab=-330 +seed=22
a3_b0 +phase_a=3 +phase_b=0 +skew_ab=40 +seed=23
a3_b1 +phase_a=3 +phase_b=1 +skew_ab=-210 +seed=24
a3_b2 +phase_a=3 +phase_b=2 +skew_ab=390 +seed=25
a3_b3 +phase_a=3 +phase_b=3 +skew_ab=0 +jitter=60 +seed=26 +alternate=1
clock_return +phase_a=1 +phase_b=2 +skew_ab=0 +jitter=40 +seed=27 +retrain=1
dp_reset_alone +phase_a=2 +phase_b=1 +skew_ab=130 +seed=31 +reset_alone=1
adc_b_reset_alone +phase_a=0 +phase_b=3 +skew_ab=-60 +seed=32 +reset_alone=2
ctrl_reset_alone +phase_a=3 +phase_b=0 +skew_ab=280 +seed=33 +reset_alone=3
stuck_lane_a5 +phase_a=1 +phase_b=3 +seed=41 +stuck_lane=5 +stuck_value=0
stuck_lane_b4 +phase_a=2 +phase_b=0 +seed=42 +stuck_lane=16 +stuck_value=1
stuck_lane_b0 +phase_a=0 +phase_b=2 +seed=43 +stuck_lane=12 +stuck_value=0
port_b_dead +phase_a=3 +phase_b=1 +seed=44 +port_b_dead=1
fifo_errors_a1_b2 +phase_a=1 +phase_b=2 +skew_ab=120 +seed=51 +double_error=1
fifo_errors_a3_b0 +phase_a=3 +phase_b=0 +skew_ab=-270 +seed=52 +double_error=1
short_stops_a2_b3 +phase_a=2 +phase_b=3 +skew_ab=170 +seed=61 +short_stops=1
short_stops_a1_b1 +phase_a=1 +phase_b=1 +skew_ab=0 +jitter=60 +seed=62 +short_stops=1
drift_later_a2_b2 +phase_a=2 +phase_b=2 +skew_ab=-200 +seed=71 +drift_ps=400
drift_earlier_a2_b2 +phase_a=2 +phase_b=2 +skew_ab=200 +seed=72 +drift_ps=-400
drift_later_half_a2_b2 +phase_a=2 +phase_b=2 +skew_ab=6050 +seed=73 +drift_ps=400
drift_earlier_half_a2_b2 +phase_a=2 +phase_b=2 +skew_ab=6450 +seed=74 +drift_ps=-400
drift_later_a1_b2 +phase_a=1 +phase_b=2 +skew_ab=-110 +seed=75 +drift_ps=6000
drift_earlier_a3_b0 +phase_a=3 +phase_b=0 +skew_ab=110 +seed=76 +drift_ps=-6000
EOF

echo "capture: $((total - failed)) of $total cases passed"
[ "$failed" -eq 0 ]
