#!/usr/bin/env bash
# long workloads at the corners of the warp envelope, display popping in every clk_pix cycle
set -euo pipefail
cd "$(dirname "$0")/../.."
bench=$1
work=${2:-build/tb/envelope}
mkdir -p "$work"

# rows of 2560 pixels in 64-pixel strips, four rows a frame
perspective="+slope_log2=-20 +w_low=0.75 +w_high=1.5"

# name, then plusargs
inside=(
  "scale085_roll1_perspective +seed=1 +frames=32 +scale=0.85 +roll=1 $perspective"
  "scale085_roll05_perspective +seed=2 +frames=16 +scale=0.85 +roll=0.5 $perspective"
  "scale085 +seed=3 +frames=16 +scale=0.85"
  "scale05_roll1_perspective +seed=4 +frames=12 +scale=0.5 +roll=1 $perspective"
)

# the core free of credit waits, for its own shortfall against the drain
supply=(
  "supply_scale085_roll1_perspective +seed=2 +frames=12 +scale=0.85 +roll=1 $perspective"
  "supply_scale085_roll05 +seed=3 +frames=12 +scale=0.85 +roll=0.5"
)

# each must end on blank pops after alignment
outside=(
  "unit_scale +seed=1 +frames=8 +scale=1.0 +strip=56"
  "fast_display +seed=1 +frames=8 +scale=0.85 +roll=1 $perspective +pix_period_ns=2.3"
)

failed=0

for run in "${inside[@]}" "${supply[@]}"; do
  name=${run%% *}
  arguments=${run#* }
  [[ $name == supply_* ]] && arguments="$arguments +supply +pix_period_ns=0.9"
  "$bench" $arguments > "$work/$name.log" 2>&1 || true
  grep -E '^(SUPPLY|SHORTFALL|BLANKS)' "$work/$name.log" | sed "s/^/$name: /"
  if ! grep -q '^BENCH PASS' "$work/$name.log"; then
    grep -E '^(ERROR|BENCH)' "$work/$name.log" | head -n 5
    echo "envelope: $name failed inside the envelope"
    failed=1
  fi
done

for run in "${outside[@]}"; do
  name=${run%% *}
  "$bench" ${run#* } > "$work/$name.log" 2>&1 || true
  grep -E '^(SUPPLY|BLANKS)' "$work/$name.log" | sed "s/^/$name: /"
  if ! grep -q 'blank pops after alignment' "$work/$name.log" || ! grep -q '^BENCH FAIL' "$work/$name.log"; then
    grep -E '^(ERROR|BENCH)' "$work/$name.log" | head -n 5
    echo "envelope: $name outside the envelope was not caught by its blank pops"
    failed=1
  fi
done

exit $failed
