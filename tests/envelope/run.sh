#!/usr/bin/env bash
# workloads at the corners of the warp envelope, display popping in every clk_pix cycle
set -euo pipefail
cd "$(dirname "$0")/../.."
bench=$1
work=${2:-build/tb/envelope}
mkdir -p "$work"

# rows of 2560 pixels in 64-pixel strips, four rows a frame, source positions drawn at random
perspective="+slope_log2=-20 +w_low=0.75 +w_high=1.5"
# rows of 256 pixels, four 64-pixel strips: every row starts at one source phase, with a new
# homography set on its first strip
rows="+pairs_per_row=128 +rows_per_frame=4"
# with a fixed phase, w' is w_low throughout
phase_perspective="+slope_log2=-20 +w_low=0.75"

# name, then plusargs
inside=(
  "scale085_roll025 +seed=1 +frames=16 +scale=0.85 +roll=0.25"
  "scale07_roll1_perspective +seed=2 +frames=16 +scale=0.7 +roll=1 $perspective"
  "scale05_roll1_perspective +seed=4 +frames=12 +scale=0.5 +roll=1 $perspective"
  "phase_scale07_roll1 +seed=5 +frames=40 +scale=0.7 +roll=1 $rows +phase_u=6.25 +phase_v=0.7"
  "phase_scale065_roll1 +seed=6 +frames=40 +scale=0.65 +roll=1 $rows +phase_u=6.75 +phase_v=0.85"
  "phase_scale065_roll1_perspective +seed=8 +frames=40 +scale=0.65 +roll=1 $rows +phase_u=6.25 +phase_v=0.95 $phase_perspective"
  "phase_scale08_roll025 +seed=7 +frames=40 +scale=0.8 +roll=0.25 $rows +phase_u=6.25 +phase_v=0.9"
  "random_phase_scale085_roll025 +seed=5 +frames=200 +scale=0.85 +roll=0.25 $rows +random_phase"
)

# the core free of credit waits: the supply must reach the panel rate, and the shortfall against
# the drain must stay within the one that DEPTH is sized for
supply=(
  "supply_scale085_roll025 +seed=2 +frames=12 +scale=0.85 +roll=0.25"
  "supply_phase_scale07_roll1 +seed=5 +frames=40 +scale=0.7 +roll=1 $rows +phase_u=6.25 +phase_v=0.7"
  "supply_phase_scale065_roll1 +seed=6 +frames=40 +scale=0.65 +roll=1 $rows +phase_u=6.75 +phase_v=0.85"
  "supply_phase_scale065_roll1_perspective +seed=8 +frames=40 +scale=0.65 +roll=1 $rows +phase_u=6.25 +phase_v=0.95 $phase_perspective"
  "supply_phase_scale08_roll025 +seed=7 +frames=40 +scale=0.8 +roll=0.25 $rows +phase_u=6.25 +phase_v=0.9"
  "supply_random_phase_scale085_roll025 +seed=5 +frames=200 +scale=0.85 +roll=0.25 $rows +random_phase"
)

# each must end on blank pops after alignment
outside=(
  "phase_scale085_roll1 +seed=1 +frames=40 +scale=0.85 +roll=1 $rows +phase_u=4.0 +phase_v=0.8"
  "unit_scale +seed=1 +frames=8 +scale=1.0 +strip=56"
  "fast_display +seed=1 +frames=8 +scale=0.85 +roll=1 $perspective +pix_period_ns=2.3"
)

failed=0

# ISSUED per 1,000 BUSY cycles, from the counters that the bench reads at the end of a run
issued_per_busy() {
  sed -n 's/^SUMMARY .* issued=\([0-9]*\) busy=\([0-9]*\) .*/\1 \2/p' "$1" | awk '$2 > 0 { printf "ISSUED/BUSY %.0f per 1000\n", 1000 * $1 / $2 }'
}

for run in "${inside[@]}" "${supply[@]}"; do
  name=${run%% *}
  arguments=${run#* }
  [[ $name == supply_* ]] && arguments="$arguments +supply +pix_period_ns=0.9 +min_supply=0.82"
  "$bench" $arguments > "$work/$name.log" 2>&1 || true
  { grep -E '^(SUPPLY|SHORTFALL|BLANKS)' "$work/$name.log"; [[ $name == supply_* ]] || issued_per_busy "$work/$name.log"; } \
    | sed "s/^/$name: /"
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
