#!/usr/bin/env bash
set -uo pipefail
work=$1
top=$2
log=$3
shift 3
threads=${THREADS:-4}
limit=${SIM_TIMEOUT:-1800}

# Poppy starts every register at X; cell models run without their specify blocks.
mkdir -p "$work"
timeout --kill-after=30 "$limit" poppy sim --top "$top" --cache "$work" --threads "$threads" \
  --build-threads "$threads" --timescale 1ns/1ps -nospecify "$@" > "$log" 2>&1
status=$?
if [[ $status -eq 124 || $status -eq 137 ]]; then
  echo "four_state.sh: the simulation did not end within $limit s" >> "$log"
fi
exit $status
