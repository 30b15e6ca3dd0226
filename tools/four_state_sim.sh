#!/usr/bin/env bash
set -uo pipefail
log=$1
top=$2
shift 2

POPPY=${POPPY:-poppy}
SIM_THREADS=${SIM_THREADS:-2}
SIM_SEED=${SIM_SEED:-1}

# The remaining arguments are sources and plusargs. A run passes only when the bench printed
# BENCH PASS, so a bench that ends without a verdict fails too.
mkdir -p "$(dirname "$log")"
options=(sim --top "$top" --seed "$SIM_SEED" --threads "$SIM_THREADS" --build-threads "$SIM_THREADS"
  -nospecify +define+FUNCTIONAL --timescale 1ns/1ps)
echo "$POPPY ${options[*]} $*" > "$log.cmd"
"$POPPY" "${options[@]}" "$@" > "$log" 2>&1
status=$?

grep -E "unknown|ready|BENCH" "$log"
if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log"; then
  echo "FAIL (exit $status), see $log"
  exit 1
fi
