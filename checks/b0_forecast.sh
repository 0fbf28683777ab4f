#!/bin/bash
# Runs the forecast's sessions for each level given (mrg_lane, mrg_split, mrg_engine or flat), one corner a session.
set -u
dir=$1
shift
mkdir -p "$dir/logs"
status=0

session() {
  local name=$1 step=$2 mode=$3 corner=$4
  shift 4
  local log=$dir/logs/${name}_${step}_${mode}_${corner}.log
  if ! env STEP=$step MODE=$mode CORNER=$corner B0_DIR="$dir" "$@" $PNR_RUN checks/b0_forecast.tcl > "$log" 2>&1 \
    || ! grep -q "^forecast $step of " "$log"; then
    echo "FAIL $name $step $mode $corner, see $log"
    tail -3 "$log"
    status=1
  fi
  grep -E "^(instances|port reference|setup|hold|  hold class|  worst|data nets|clock nets|changes|Hold cells) " "$log"
}

for name in "$@"; do
  if [ "$name" = flat ]; then
    for mode in func shift capture; do
      for corner in slow fast; do
        session flat time $mode $corner FLAT=1 TOP=mrg_engine
      done
    done
    continue
  fi

  level=(LEVEL=$name DATABASE=build/$name/14_final.odb SPEF=build/$name/$name.spef)
  for mode in func shift capture; do
    for corner in slow fast; do
      session $name time $mode $corner "${level[@]}"
    done
  done

  # Each trial works on a scratch copy of the routed database: the router's hold repair, and the padding of
  # the top's closing rounds.
  for trial in repair pad; do
    database=$dir/${name}_$trial.odb
    cp build/$name/14_final.odb "$database"
    trial_level=(LEVEL=$name TRIAL=$trial DATABASE=$database TRIAL_DATABASE=$database SPEF=build/$name/$name.spef)
    session ${name}_$trial design func slow "${trial_level[@]}"
    for mode in func capture shift; do
      session ${name}_$trial hold $mode fast "${trial_level[@]}"
    done
    for mode in func shift capture; do
      for corner in slow fast; do
        session ${name}_$trial check $mode $corner "${trial_level[@]}"
      done
    done
  done
done
exit $status
