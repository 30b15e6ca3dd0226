#!/usr/bin/env bash
# Writes the report excerpts of a release run into runs/:
#   glm_LEVEL_signoff.txt  the sign-off runs inside make signoff
#   glm_LEVEL_release.txt  the signoff run --release of each level
#   own_checks.txt         the rest of make signoff's log, after the two sign-off runs
# Usage: runs/excerpts.sh RELEASE COMMIT SIGNOFF_LOG LANE_RELEASE_LOG TOP_RELEASE_LOG
# SIGNOFF_LOG is make signoff's whole output; the release logs are those of signoff run --release.
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
release=$1 commit=$2 signoff_log=$3 lane_log=$4 top_log=$5
for file in "$signoff_log" "$lane_log" "$top_log"; do
  test -s "$file" || { echo "missing or empty: $file"; exit 1; }
done
note="Written by runs/excerpts.sh."
scan_note="The notes that each scan_in port is taken as 0 in the crossings check are left out."

# One sign-off run: from its 'signoff ...: LEVEL' line to its verdict line.
one_run() {
  local level=$1 log=$2
  awk -v level="$level" '
    $0 ~ "^signoff [^ ]*: " level " " { on = 1 }
    on && !/^        note: scan_in\[[0-9]+\] is taken as 0/ { print }
    on && $0 ~ "^SIGNOFF [A-Z]+ " level ":" { exit }' "$log"
}

for level in glm_lane glm_top; do
  {
    echo "Excerpt of signoff run signoff/$level.toml inside make signoff in the release $release run (commit $commit). $note"
    [ $level = glm_top ] && echo "$scan_note"
    echo
    one_run $level "$signoff_log"
  } > "$here/${level}_signoff.txt"
  grep -q "^SIGNOFF [A-Z]* $level:" "$here/${level}_signoff.txt" || { echo "no verdict of $level in $signoff_log"; exit 1; }
done

for level in glm_lane glm_top; do
  log=$lane_log
  [ $level = glm_top ] && log=$top_log
  {
    echo "Excerpt of signoff run signoff/$level.toml --release in the release $release run (commit $commit). $note"
    [ $level = glm_top ] && echo "$scan_note"
    echo
    one_run $level "$log"
  } > "$here/${level}_release.txt"
  grep -q "^SIGNOFF [A-Z]* $level:" "$here/${level}_release.txt" || { echo "no verdict of $level in $log"; exit 1; }
done

# Own checks: everything after the top's verdict. Command lines longer than 200 characters are left out with
# their continuation lines.
{
  echo "Own checks, stuck-at and at-speed tests and views of make signoff in the release $release run (commit $commit), after the two sign-off runs; the two groups of checks ran side by side, so their lines interleave. Command lines longer than 200 characters and their continuation lines are left out. $note"
  echo
  awk '
    after && skip { if ($0 !~ /\\$/) skip = 0; next }
    after && length($0) > 200 { if ($0 ~ /\\$/) skip = 1; next }
    after { print }
    /^SIGNOFF [A-Z]+ glm_top:/ { after = 1 }' "$signoff_log"
} > "$here/own_checks.txt"
