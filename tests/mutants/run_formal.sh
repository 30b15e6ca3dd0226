#!/usr/bin/env bash
set -euo pipefail
if [ $# -lt 4 ]; then
  echo "usage: $0 JOB TASK MUTANT OUT_DIR [pass|fail]" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
job=$1
task=$2
mutant=$3
out=$4
expect=${5:-pass}

rm -rf "$out"
mkdir -p "$out/gen"
ln -s "$root" "$out/root"
python3 "$here/make_mutant.py" "$mutant" "$out/gen" > /dev/null
cp "$here/$job.sby" "$out/"

cd "$out"
log=$task.log
timeout "${MUTANT_PROOF_TIMEOUT:-3600}" sby -f "$job.sby" "$task" > "$log" 2>&1 || true
grep -E "summary|DONE" "$log" | sed 's/^SBY [0-9:]* //'

# A pass needs the proof. A run that must fail needs a failing assertion
# found by the engine itself; the trace writer of this Yosys stops on some
# multiclock traces after that, so the engine's verdict is read.
if [ "$expect" = pass ]; then
  grep -q "DONE (PASS, rc=0)" "$log"
else
  grep -Eq "returned FAIL( for basecase)?$" "$log"
  grep -E "was asserted in frame|Assert failed" "$log" | head -3 | sed 's/^SBY [0-9:]* //' || true
fi
