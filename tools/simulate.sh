#!/usr/bin/env bash
set -u

log=$1
top=$2
pass_line=$3
shift 3
mkdir -p "$(dirname "$log")"

# RUN
started=$SECONDS
poppy sim "$@" --top "$top" --seed 1 --threads "${THREADS:-4}" --build-threads "${THREADS:-4}" > "$log" 2>&1
status=$?

# VERDICT
grep -E "^(ERROR|BENCH|FOUR-STATE)|error:" "$log" | head -12
echo "$top: poppy exit $status, $((SECONDS - started)) s, log $log"
if [ $status -ne 0 ] || ! grep -qxF "$pass_line" "$log"; then
  exit 1
fi
