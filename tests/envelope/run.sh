#!/usr/bin/env bash
# workloads at the corners of the warp envelope, display popping in every clk_pix cycle
set -euo pipefail
cd "$(dirname "$0")/../.."
bench=$1
work=${2:-build/tb/envelope}
mkdir -p "$work"

# rows of 2560 pixels in 64-pixel strips, four rows a frame, source positions drawn at random, a
# new homography set on every fourth strip; perspective along and across rows (|h6| = |h7| =
# 2^-20), so w' changes along the row and from row to row
perspective="+slope_log2=-20 +w_low=0.75 +w_high=1.5"
# rows of 256 pixels, four 64-pixel strips: every row starts at one source phase, with a new
# homography set on its first strip
rows="+pairs_per_row=128 +rows_per_frame=4"
# rows numbered from 300 in the descriptors, the homography given by its derivatives at the row start
row_start="+first_row=300 +row_start_derivatives"
# every strip of a row is the row's first strip: the largest counts of the envelope's count bound
# (bound.py) on every strip, at row starts where bound.py measured the longest strip period
count_06="+scale=0.6 +roll=1 +w_low=1.5 $rows $row_start +repeat_strip +phase_u=2.11901 +phase_v=0.77213"
count_07="+scale=0.7 +roll=1 +w_low=0.75 $rows $row_start +repeat_strip +phase_u=5.88692 +phase_v=0.56194"
count_08="+scale=0.8 +roll=0 +w_low=0.75 $rows $row_start +repeat_strip +phase_u=8.0 +phase_v=0.88036"
# the row starts of scale 0.652, 0.63 and 0.682 with h6 = h7 = +2^-20 and w' = 0.75, where one
# crossing of a texel row replays in two quads
point="+slope_log2=-20 +w_low=0.75 $rows $row_start"
point_0652="+scale=0.652 +roll=0.94 +phase_u=6.0 +phase_v=0.975 $point"
point_063="+scale=0.63 +roll=0.95 +phase_u=7.375 +phase_v=0.0 $point"
point_0682="+scale=0.682 +roll=0.90 +phase_u=5.875 +phase_v=0.975 $point"
# no roll with h6 = h7 = +2^-20: v is level along the row but rises inside each quad and falls
# back at the next, and the rows start 0.0005 texel below a texel row
level_v="+roll=0 +phase_u=2.0 +phase_v=0.9995 $point"

# name, then plusargs
inside=(
  "scale07_roll1 +seed=3 +frames=16 +scale=0.7 +roll=1 $perspective"
  "scale05_roll1 +seed=4 +frames=12 +scale=0.5 +roll=-1 $perspective"
  "scale085_roll025 +seed=1 +frames=16 +scale=0.85 +roll=0.25 +w_low=0.75 +w_high=1.5"
  "count_scale06_roll1 +seed=2 +frames=40 $count_06"
  "count_scale07_roll1 +seed=1 +frames=40 $count_07"
  "count_scale08_roll0 +seed=2 +frames=40 $count_08"
  "point_scale0652_roll094_perspective +seed=1 +frames=40 $point_0652"
  "point_scale063_roll095_perspective +seed=1 +frames=40 $point_063"
  "point_scale0682_roll090_perspective +seed=1 +frames=40 $point_0682"
  "level_v_scale07_perspective +seed=1 +frames=20 +scale=0.7 $level_v"
  "random_phase_scale085_roll025 +seed=22 +frames=200 +scale=0.85 +roll=0.25 +w_low=0.75 $rows $row_start +random_phase"
  "random_phase_scale07_roll1_perspective +seed=21 +frames=200 +scale=0.7 +roll=1 $point +random_phase"
)

# the core free of credit waits: the supply must reach the panel rate, and the shortfall against
# the drain must stay within the one that DEPTH is sized for
supply=(
  "supply_scale07_roll1 +seed=3 +frames=12 +scale=0.7 +roll=1 $perspective"
  "supply_scale085_roll025 +seed=2 +frames=12 +scale=0.85 +roll=0.25 +w_low=0.75 +w_high=1.5"
  "supply_count_scale06_roll1 +seed=2 +frames=40 $count_06"
  "supply_count_scale07_roll1 +seed=1 +frames=40 $count_07"
  "supply_count_scale08_roll0 +seed=2 +frames=40 $count_08"
  "supply_point_scale0652_roll094_perspective +seed=1 +frames=40 $point_0652"
  "supply_level_v_scale07_perspective +seed=1 +frames=20 +scale=0.7 $level_v"
  "supply_random_phase_scale085_roll025 +seed=22 +frames=600 +scale=0.85 +roll=0.25 +w_low=0.75 $rows $row_start +random_phase"
  "supply_random_phase_scale07_roll1_perspective +seed=21 +frames=600 +scale=0.7 +roll=1 $point +random_phase"
)

# each must end on blank pops after alignment, or with the core free of credit waits (supply_*) on
# a supply below the panel rate or a shortfall above the one that DEPTH is sized for: the strip with
# the largest counts at scale 0.8 and roll 0.25 degree on every strip, a stream that no warp of the
# envelope gives, since at that roll at most one strip in four crosses a texel row; the level v of
# the rows above at scale 0.85, where the envelope has no perspective; a display that pops one
# pixel per core cycle
outside=(
  "count_scale08_roll025 +seed=2 +frames=40 +scale=0.8 +roll=0.25 +w_low=0.75 $rows $row_start +repeat_strip +phase_u=7.94766 +phase_v=0.97182"
  "supply_count_scale08_roll025 +seed=2 +frames=40 +scale=0.8 +roll=0.25 +w_low=0.75 $rows $row_start +repeat_strip +phase_u=7.94766 +phase_v=0.97182"
  "level_v_scale085_perspective +seed=1 +frames=20 +scale=0.85 $level_v"
  "fast_display +seed=1 +frames=8 +scale=0.85 +roll=0.25 +w_low=0.75 +w_high=1.5 +pix_period_ns=2.0"
)

failed=0

# the count bound: no row start of the quantized lattice exceeds it at the envelope's corners, and
# taken at a smaller scale than the lattice's it must be exceeded
for corner in "0.6 1 0.75" "0.6 -1 1.5" "0.5 1 0.75" "0.7 1 0.75" "0.7 -1 1.5" "0.85 0 0.75" "0.85 0 1.5" \
  "0.85 0.25 0.75" "0.85 -0.25 1.5"; do
  python3 tests/envelope/bound.py check $corner || { echo "envelope: count bound exceeded at $corner"; failed=1; }
done
if python3 tests/envelope/bound.py check 0.7 1 0.75 --bound-scale 0.6 > "$work/bound_negative.log"; then
  echo "envelope: the count bound check passed a lattice that exceeds the bound"
  failed=1
fi
# the strip period at the largest counts, on a few row starts that reach them, where such strips
# can follow each other (at scale 0.746 to 0.85 with a roll they can't: the outside cases above)
for corner in "0.6 1 1.5" "0.7 1 0.75" "0.8 0 0.75"; do
  python3 tests/envelope/bound.py period $corner --bench "$bench" --phases 3 --seeds 1 --threads 3 --min-supply 0.82 \
    || { echo "envelope: supply below the panel rate at the count bound at $corner"; failed=1; }
done

# ISSUED per 1,000 BUSY cycles, from the counters that the bench reads at the end of a run
issued_per_busy() {
  sed -n 's/^SUMMARY .* issued=\([0-9]*\) busy=\([0-9]*\) .*/\1 \2/p' "$1" | awk '$2 > 0 { printf "ISSUED/BUSY %.0f per 1000\n", 1000 * $1 / $2 }'
}

# every run goes to the background, at most JOBS at a time, and the logs are read in order after
jobs_max=${JOBS:-4}
for run in "${inside[@]}" "${supply[@]}" "${outside[@]}"; do
  name=${run%% *}
  arguments=${run#* }
  [[ $name == supply_* ]] && arguments="$arguments +supply +pix_period_ns=0.9 +min_supply=0.82"
  while (( $(jobs -rp | wc -l) >= jobs_max )); do wait -n || true; done
  { "$bench" $arguments > "$work/$name.log" 2>&1 || true; } &
done
wait

for run in "${inside[@]}" "${supply[@]}"; do
  name=${run%% *}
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
  grep -E '^(SUPPLY|SHORTFALL|BLANKS)' "$work/$name.log" | sed "s/^/$name: /"
  caught='blank pops after alignment'
  [[ $name == supply_* ]] && caught='is below 0.82|exceeds the .* ns that the FIFO depth allows for'
  if ! grep -Eq "$caught" "$work/$name.log" || ! grep -q '^BENCH FAIL' "$work/$name.log"; then
    grep -E '^(ERROR|BENCH)' "$work/$name.log" | head -n 5
    echo "envelope: $name outside the envelope was not caught"
    failed=1
  fi
done

exit $failed
