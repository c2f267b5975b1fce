#!/usr/bin/env bash
set -uo pipefail

views=$1
logs=$2
here=$(dirname "$0")
checks=" ${VIEW_CHECKS:-ports gds place timing netlist} "
mkdir -p "$logs"
export NUM_THREADS=${NUM_THREADS:-4}
status=0
verdicts=()

# port names, directions and sides
if [[ $checks == *" ports "* ]]; then
  python3 "$here/ports.py" --netlist "$views/mpc.v" --lef "$views/mpc.lef" --slow "$views/mpc_ss.lib" --fast "$views/mpc_ff.lib" \
    > "$logs/ports.log" 2>&1 || status=1
  verdicts+=(ports)
fi

# layout against the abstract
if [[ $checks == *" gds "* ]]; then
  timeout 600 "${PYTHON_EXE:-python3}" -B "$here/gds.py" --gds "$views/mpc.gds" --lef "$views/mpc.lef" \
    --technology "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" > "$logs/gds.log" 2>&1 || status=1
  verdicts+=(gds)
fi

# both eyes placed in an empty die
if [[ $checks == *" place "* ]]; then
  MPC_VIEW_LEF=$views/mpc.lef timeout 600 openroad -no_init -exit "$here/place.tcl" > "$logs/place.log" 2>&1 || status=1
  verdicts+=(place)
fi

# the pair timed at each corner
if [[ $checks == *" timing "* ]]; then
  for corner in ss ff; do
    MPC_VIEW_CORNER=$corner MPC_VIEW_LIB=$views/mpc_$corner.lib MPC_VIEW_LEF=$views/mpc.lef \
      timeout 600 openroad -no_init -exit "$here/timing.tcl" > "$logs/timing_$corner.log" 2>&1 || status=1
    verdicts+=(timing_$corner)
  done
fi

# parasitics and the constraints of both modes on the netlist alone
if [[ $checks == *" netlist "* ]]; then
  MPC_VIEW_NETLIST=$views/mpc.v MPC_VIEW_SPEF=$views/mpc.spef MPC_VIEW_SDC_FILES="$views/mpc_func.sdc $views/mpc_shift.sdc" \
    MPC_VIEW_WORK=$logs/netlist timeout 1200 openroad -no_init -exit "$here/netlist.tcl" > "$logs/netlist.log" 2>&1 || status=1
  verdicts+=(netlist)
fi

# a check that stopped before its verdict, for a crash or a time-out, has failed
if [ ${#verdicts[@]} -eq 0 ]; then
  echo "views-check: no check named in '$checks'"
  exit 1
fi
for check in "${verdicts[@]}"; do
  grep -h -E "^(pass|FAIL) " "$logs/$check.log"
  if ! grep -q -E "^check_[a-z]+: all passed" "$logs/$check.log"; then
    verdict=$(grep -h -E "^check_[a-z]+: " "$logs/$check.log" | tail -n 1)
    echo "FAIL  $check: ${verdict:-no verdict}, see $logs/$check.log"
    status=1
  fi
done

if [ $status -ne 0 ]; then
  echo "views-check: failed"
  exit 1
fi
echo "views-check: all passed"
