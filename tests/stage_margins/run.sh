#!/usr/bin/env bash
# the stage-margin check and table on made-up slacks and their clock and data parts
set -euo pipefail
cd "$(dirname "$0")/../.."
work=${1:-build/reports/test_stage_margins}
mkdir -p "$work"
script=scripts/stage_margins/margins.py

header=endpoint,slack_ps,startpoint,launch_ps,launch_wire_ps,capture_ps,capture_wire_ps,crpr_ps,setup_ps,data_ps,data_wire_ps

# endpoint, launch, capture, crpr, setup and data in ps; the slack is what a 1000 ps period and 30 ps of uncertainty leave
path() {
  awk -v name="$1" -v launch="$2" -v capture="$3" -v crpr="$4" -v setup="$5" -v data="$6" 'BEGIN {
    printf "%s,%.2f,%s/QN,%.2f,0.00,%.2f,0.00,%.2f,%.2f,%.2f,0.00\n", name, 970 + capture + crpr - setup - launch - data, name, launch, capture, crpr, setup, data
  }'
}

{ echo $header; path a/D 500 480 20 20 955; path b/D 500 480 20 20 948; path c/D 500 480 20 20 940; } > "$work/final.csv"
{ echo $header; path a/D 0 0 0 20 930; path b/D 0 0 0 20 938; path c/D 0 0 0 20 925; } > "$work/place.csv"
# a/D: the capture clock arrives 10 ps later and the data 8 ps later than in the final views
{ echo $header; path a/D 500 490 20 20 963; path b/D 500 480 20 20 947; path c/D 500 480 20 20 939; } > "$work/route.csv"

python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route.csv" --table "$work/table.csv" --write > /dev/null
python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route.csv" --table "$work/table.csv" > "$work/good.log" \
  || { cat "$work/good.log"; echo "stage margins: failed on slacks within the margins"; exit 1; }
grep -q 'stage_route: clock part +0.0 / +9.0 / +10.0 ps, data part +1.0 / +1.0 / +1.0 ps' "$work/good.log" \
  || { cat "$work/good.log"; echo "stage margins: wrong clock and data parts at route"; exit 1; }

# margins from the view ahead of the ECO stage, taken here as the routed view, plus a 5 ps allowance
python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route.csv" --table "$work/table_eco.csv" --write \
  --before-eco "$work/route.csv" --eco-allowance 5 > /dev/null
grep -q '^place,.*,28,' "$work/table_eco.csv" && grep -q '^route,.*,5,' "$work/table_eco.csv" \
  || { cat "$work/table_eco.csv"; echo "stage margins: wrong margins from the view ahead of the ECO stage"; exit 1; }
if python3 "$script" "$work/final.csv" place="$work/place.csv" --table "$work/table_eco.csv" --write --before-eco "$work/route.csv" \
    > "$work/allowance.log" 2>&1; then
  cat "$work/allowance.log"; echo "stage margins: wrote margins from the view ahead of the ECO stage with no allowance"; exit 1
fi

# one endpoint at placement 30 ps better than the final slack, beyond the 25 ps margin
{ echo $header; path a/D 0 0 0 20 930; path b/D 0 0 0 20 918; path c/D 0 0 0 20 925; } > "$work/place_bad.csv"
if python3 "$script" "$work/final.csv" place="$work/place_bad.csv" route="$work/route.csv" --table "$work/table.csv" > "$work/bad.log"; then
  cat "$work/bad.log"; echo "stage margins: passed an endpoint beyond its margin"; exit 1
fi
grep -q '^FAIL  stage_place:' "$work/bad.log" || { cat "$work/bad.log"; echo "stage margins: no stage_place failure reported"; exit 1; }

# an endpoint missing at a stage fails too
head -n 3 "$work/route.csv" > "$work/route_short.csv"
if python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route_short.csv" --table "$work/table.csv" > "$work/short.log"; then
  cat "$work/short.log"; echo "stage margins: passed with an endpoint missing"; exit 1
fi

# a slack that its parts don't add up to
sed 's/^c\/D,[^,]*,/c\/D,12.00,/' "$work/route.csv" > "$work/route_parts.csv"
if python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route_parts.csv" --table "$work/table.csv" > "$work/parts.log"; then
  cat "$work/parts.log"; echo "stage margins: passed with parts that miss the slack"; exit 1
fi
grep -q '^FAIL  stage_route_parts:' "$work/parts.log" || { cat "$work/parts.log"; echo "stage margins: no stage_route_parts failure reported"; exit 1; }

# slack without its parts, as the check wrote it before the parts
cut -d, -f1,2 "$work/route.csv" > "$work/route_slack_only.csv"
if python3 "$script" "$work/final.csv" place="$work/place.csv" route="$work/route_slack_only.csv" --table "$work/table.csv" > "$work/slack_only.log" 2>&1; then
  cat "$work/slack_only.log"; echo "stage margins: passed without the parts"; exit 1
fi
grep -q 'has no column startpoint' "$work/slack_only.log" || { cat "$work/slack_only.log"; echo "stage margins: the missing parts were not named"; exit 1; }
echo "stage margins: passes within the margins and splits the excess, fails beyond one, on a missing endpoint, on parts that miss the slack and without parts; writes margins from the view ahead of the ECO stage"
