#!/usr/bin/env bash
# the hold cell check on typed netlists: one with both hold buffers on listed cells, one with a buffer outside the list
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/reports/test_hold_cells}
mkdir -p "$work"
check=scripts/check_hold_cells.py
cases=tests/cases/hold_cells

python3 "$check" "$cases/hold_cells.txt" "$cases/good.v" > "$work/good.log" \
  || { cat "$work/good.log"; echo "hold cells: failed on hold buffers of the listed cells"; exit 1; }
grep -q '^pass  hold_cells: 0 of 2 hold buffers' "$work/good.log" || { cat "$work/good.log"; echo "hold cells: the two hold buffers were not counted"; exit 1; }

if python3 "$check" "$cases/hold_cells.txt" "$cases/bad.v" > "$work/bad.log"; then
  cat "$work/bad.log"; echo "hold cells: passed a hold buffer outside the list"; exit 1
fi
grep -q '^  u_loader/hold2 BUFx2_ASAP7_75t_SL$' "$work/bad.log" && grep -q '^FAIL  hold_cells: 1 of 2 hold buffers' "$work/bad.log" \
  && ! grep -q '^  hold1 ' "$work/bad.log" || { cat "$work/bad.log"; echo "hold cells: the offender was not named alone"; exit 1; }

# inputs that leave the check unable to judge
: > "$work/empty"
printf 'BUFx2_ASAP7_75t_R\nBUFx2_ASAP7_75t_*\n' > "$work/pattern.txt"
sed 's/hold\([12]\) /buffer\1 /' "$cases/good.v" > "$work/no_hold.v"
sed 's/^ BUFx3_ASAP7_75t_SL \\u_loader\/_17775_  (/ BUFx3_ASAP7_75t_SL \\u_loader\/_17775_ /' "$cases/good.v" > "$work/unparsed.v"
for input in "missing $work/missing $cases/good.v" "empty $work/empty $cases/good.v" "pattern $work/pattern.txt $cases/good.v" \
    "netlist_missing $cases/hold_cells.txt $work/missing" "netlist_empty $cases/hold_cells.txt $work/empty" \
    "unparsed $cases/hold_cells.txt $work/unparsed.v" "no_hold $cases/hold_cells.txt $work/no_hold.v"; do
  read -r name list netlist <<< "$input"
  if python3 "$check" "$list" "$netlist" > "$work/$name.log" 2>&1; then
    cat "$work/$name.log"; echo "hold cells: passed with input $name"; exit 1
  fi
  grep -q '^FAIL  hold_cells: ' "$work/$name.log" || { cat "$work/$name.log"; echo "hold cells: no verdict with input $name"; exit 1; }
done
echo "hold cells: passes listed hold buffers, fails and names one outside the list, fails on a missing, empty or unreadable list or netlist and on a netlist without hold buffers"
