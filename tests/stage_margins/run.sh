#!/usr/bin/env bash
# the stage-margin check passes on slacks within the table's margins and fails on one endpoint beyond a margin
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/reports/test_stage_margins}
mkdir -p "$work"
script=scripts/stage_margins/margins.py

printf 'endpoint,slack_ps\na/D,-5.0\nb/D,2.0\nc/D,10.0\n' > "$work/final.csv"
printf 'endpoint,slack_ps\na/D,20.0\nb/D,12.0\nc/D,25.0\n' > "$work/place.csv"
printf 'endpoint,slack_ps\na/D,-3.0\nb/D,3.0\nc/D,11.0\n' > "$work/route.csv"

python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route.csv" --table "$work/table.csv" --write > /dev/null
python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route.csv" --table "$work/table.csv" > "$work/good.log" \
  || { cat "$work/good.log"; echo "stage margins: failed on slacks within the margins"; exit 1; }

# one endpoint at placement 30 ps better than the final slack, beyond the 25 ps margin
printf 'endpoint,slack_ps\na/D,20.0\nb/D,32.0\nc/D,25.0\n' > "$work/place_bad.csv"
if python3 "$script" "$work/final.csv" place="$work/place_bad.csv" route="$work/route.csv" --table "$work/table.csv" > "$work/bad.log"; then
  cat "$work/bad.log"; echo "stage margins: passed an endpoint beyond its margin"; exit 1
fi
grep -q '^FAIL  stage_place:' "$work/bad.log" || { cat "$work/bad.log"; echo "stage margins: no stage_place failure reported"; exit 1; }

# an endpoint missing at a stage fails too
printf 'endpoint,slack_ps\na/D,-3.0\nb/D,3.0\n' > "$work/route_short.csv"
if python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route_short.csv" --table "$work/table.csv" > "$work/short.log"; then
  cat "$work/short.log"; echo "stage margins: passed with an endpoint missing"; exit 1
fi
echo "stage margins: passes within the margins, fails beyond one and on a missing endpoint"
