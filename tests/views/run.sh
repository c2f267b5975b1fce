#!/usr/bin/env bash
set -euo pipefail

good=$(realpath "$1")
work=$2
mkdir -p "$work"

# each case links the good views and breaks one of them
prepare() {
  rm -rf "${work:?}/$1"
  mkdir -p "$work/$1"
  for view in mpc.v mpc.spef mpc.gds mpc.lef mpc_ss.lib mpc_ff.lib mpc_func.sdc mpc_shift.sdc; do
    ln -s "$good/$view" "$work/$1/$view"
  done
  rm "$work/$1/$2"
}

# a broken view that equals the good one would prove nothing
changed() {
  if cmp -s "$good/$1" "$work/$2/$1"; then
    echo "test_views: $2 left $1 unchanged"
    exit 1
  fi
}

# abstract without the pin fill_tdata[5]
prepare lef_pin mpc.lef
sed '/^  PIN fill_tdata\[5\]$/,/^  END fill_tdata\[5\]$/d' "$good/mpc.lef" > "$work/lef_pin/mpc.lef"
changed mpc.lef lef_pin

# abstract with clk_ring half a track along the south edge
prepare pin_track mpc.lef
awk '/^  PIN clk_ring$/ { inside = 1 } inside && $1 == "RECT" { $2 += 0.024; $4 += 0.024 } /^  END clk_ring$/ { inside = 0 } { print }' \
  "$good/mpc.lef" > "$work/pin_track/mpc.lef"
changed mpc.lef pin_track

# slow model with pix_sof renamed
prepare lib_port mpc_ss.lib
sed 's/pin("pix_sof")/pin("pix_start")/' "$good/mpc_ss.lib" > "$work/lib_port/mpc_ss.lib"
changed mpc_ss.lib lib_port

# fast model that carries the slow corner's delays, as one written with both corners loaded does
prepare fast_slow mpc_ff.lib
sed 's/^library (mpc_ss)/library (mpc_ff)/' "$good/mpc_ss.lib" > "$work/fast_slow/mpc_ff.lib"
changed mpc_ff.lib fast_slow

# layout without the label of pix_sof
prepare gds_label mpc.gds
"${PYTHON_EXE:-python3}" - "$good/mpc.gds" "$work/gds_label/mpc.gds" <<'PYTHON'
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
for index in layout.layer_indexes():
    for shape in list(top.shapes(index).each(db.Shapes.STexts)):
        if shape.text_string == "pix_sof":
            top.shapes(index).erase(shape)
layout.write(sys.argv[2])
PYTHON
changed mpc.gds gds_label

# parasitics without the first net
prepare spef_net mpc.spef
awk '!done && /^\*D_NET/ { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip { print }' "$good/mpc.spef" > "$work/spef_net/mpc.spef"
changed mpc.spef spef_net

# functional constraints that still need the sign-off helpers
prepare sdc_helpers mpc_func.sdc
cp constraints/mpc_func.sdc "$work/sdc_helpers/mpc_func.sdc"
changed mpc_func.sdc sdc_helpers

# every case must fail, with the named item of the named check
# each case runs only the checks expected to fail on it, since the netlist check takes a minute and a half
cases="lef_pin:ports:lef_pins lef_pin:place:connections lef_pin:timing_ss:pins lef_pin:timing_ff:pins
  pin_track:place:macros lib_port:ports:lib_ports_slow lib_port:timing_ss:pins lib_port:timing_ss:unconstrained
  fast_slow:ports:corner_order gds_label:gds:gds_labels spef_net:netlist:parasitics sdc_helpers:netlist:plain_mpc_func
  sdc_helpers:netlist:round_trip_mpc_func"
status=0
for expected in $cases; do
  IFS=: read -r case check item <<< "$expected"
  if [ ! -e "$work/$case/status" ]; then
    checks=$(tr ' ' '\n' <<< "$cases" | sed -n "s/^$case:\([a-z]*\).*/\1/p" | sort -u | tr '\n' ' ')
    if VIEW_CHECKS=$checks scripts/views/check.sh "$work/$case" "$work/$case/logs" > "$work/$case/check.log" 2>&1; then
      echo passed > "$work/$case/status"
    else
      echo failed > "$work/$case/status"
    fi
  fi
  if [ "$(cat "$work/$case/status")" != failed ]; then
    echo "test_views: the checks passed the $case views"
    status=1
  elif ! grep -h "^FAIL  $item:" "$work/$case/logs/$check.log" | sed "s/^/$case: /"; then
    echo "test_views: $check did not report $item on the $case views"
    grep -h -E "^(FAIL|check_)" "$work/$case/logs/$check.log" || tail -n 5 "$work/$case/logs/$check.log"
    status=1
  fi
done
if [ $status -ne 0 ]; then
  exit 1
fi
echo "test_views: every check failed its broken views as expected"
