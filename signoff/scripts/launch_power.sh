#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
out=${LAUNCH_OUT:?LAUNCH_OUT is not set}
activity=${LAUNCH_ACTIVITY:?LAUNCH_ACTIVITY is not set}
pattern=${LAUNCH_PATTERN:?LAUNCH_PATTERN is not set}
top_scope=${LAUNCH_TOP_SCOPE:?LAUNCH_TOP_SCOPE is not set}
lanes=${LAUNCH_LANES:-u_lane0 u_lane1 u_lane2 u_lane3}
period=${LAUNCH_PERIOD:-8.333}
counts=${LAUNCH_COUNTS:-}
mode=${LAUNCH_MODE:-}
scale=${LAUNCH_SCALE:-1.25}
top=${SIGNOFF_TOP:?SIGNOFF_TOP is not set}
lane=${SIGNOFF_LANE:?SIGNOFF_LANE is not set}
sources=${LANE_SOURCES:?LANE_SOURCES is not set}
lane_lib=${LANE_VIEW_LIB:?LANE_VIEW_LIB is not set}
tech_lef=${TECH_LEF:?TECH_LEF is not set}
lefs=${MACRO_LEFS:?MACRO_LEFS is not set}
cells=${POWER_CELL_LIB:?POWER_CELL_LIB is not set}
srams=${POWER_SRAM_LIBS:?POWER_SRAM_LIBS is not set}
openroad=${OPENROAD:-openroad}
threads=${LAUNCH_THREADS:-2}
least=${LAUNCH_MIN_ANNOTATED:-0.9}
rm -rf "$out"
mkdir -p "$out/power" "$out/ir/top" "$out/ir/lane"
failed=0

# Runs one tool session a thread, at most $threads at once.
running=0
start() {
  "$@" &
  running=$((running + 1))
  if [ $running -ge $threads ]; then
    wait -n || true
    running=$((running - 1))
  fi
}
finish() {
  wait
  running=0
}

# WINDOW
python3 "$here/launch_power.py" window "$activity" --period "$period" || failed=1
dump=$activity
if [[ $activity == *.vcd ]]; then
  dump=$out/activity.vcd
  python3 "$here/launch_power.py" vcd-scope "$activity" --scope "$top_scope" --out "$dump" || failed=1
fi

# POWER
# Each level on its own final layout at the typical corner, the launch from the dump and the workload from
# sign-off's workload activity, both by test_power.tcl.
power() {
  local name=$1 level_dir=$2 sdc=$3 libs=$4 source=$5 scope=$6 power_mode=$7
  POWER_LEVEL_DIR=$level_dir POWER_SDC=$sdc POWER_CELL_LIB=$cells POWER_SRAM_LIBS=$libs POWER_ACTIVITY=$source \
    POWER_SCOPE=$scope POWER_MODE=$power_mode POWER_INSTANCES=$out/power/$name.tsv POWER_MIN_ANNOTATED=$least \
    $openroad -no_init -no_splash -threads 1 -exit "$here/test_power.tcl" > "$out/power/$name.log" 2>&1
}
start power top "$top" "$project/constraints/glm_top.sdc" "$srams $lane_lib" "$dump" "$top_scope" "$mode"
lane_logs=()
for name in $lanes; do
  start power "$name" "$lane" "$project/constraints/glm_lane.sdc" "$srams" "$dump" "$top_scope/$name" "$mode"
  lane_logs+=("$out/power/$name.log")
done
start power workload_top "$top" "$project/constraints/glm_top.sdc" "$srams $lane_lib" \
  "$top/activity/activity.tcl" none func
start power workload_lane "$lane" "$project/constraints/glm_lane.sdc" "$srams" "$lane/activity/activity.tcl" none func
finish
for log in "$out"/power/*.log; do
  grep -q "^PASS test_power" "$log" || { echo "power run failed, see $log"; failed=1; }
done

# IR DROP AND CURRENT DENSITY
# The top carries each lane at that lane's launch power, and the lane's grid is solved for the busiest lane.
worst=$(python3 "$here/launch_power.py" blocks --lanes $lanes --logs "${lane_logs[@]}" --out "$out/blocks.txt") \
  || { echo "$worst"; failed=1; }
solved=0
if [ $failed = 0 ]; then
  solved=1
  for net in VDD VSS; do
    start env IR_ODB="$top/layout/final.odb" IR_POWER="$out/power/top.tsv" IR_BLOCK_POWER="$(cat "$out/blocks.txt")" \
      IR_NET=$net IR_SUPPLY=1.2 IR_OUT="$out/ir/top" \
      $openroad -no_init -no_splash -threads 1 -exit "$here/launch_ir.tcl" > "$out/ir/top_$net.log" 2>&1
    start env IR_ODB="$lane/layout/final.odb" IR_POWER="$out/power/$worst.tsv" IR_SOURCES="$sources" \
      IR_NET=$net IR_SUPPLY=1.2 IR_OUT="$out/ir/lane" \
      $openroad -no_init -no_splash -threads 1 -exit "$here/launch_ir.tcl" > "$out/ir/lane_$net.log" 2>&1
  done
  finish
  for log in "$out"/ir/*.log; do
    grep -q "^PASS launch_ir" "$log" || { echo "solver run failed, see $log"; failed=1; solved=0; }
  done
fi

# SOLVER SETUP
# The same runs on sign-off's workload power, each lane at its sign-off total, must give sign-off's results.
mkdir -p "$out/workload_ir/top" "$out/workload_ir/lane"
lane_watts=$(awk -F'\t' 'NR > 1 { total += $NF } END { printf "%.12g", total }' "$lane/power/instances.tsv")
blocks=$(awk -F'\t' -v watts="$lane_watts" '$2 == "glm_lane" { printf "%s %s ", $1, watts }' "$top/power/instances.tsv")
for net in VDD VSS; do
  start env IR_ODB="$top/layout/final.odb" IR_POWER="$top/power/instances.tsv" IR_BLOCK_POWER="$blocks" \
    IR_NET=$net IR_SUPPLY=1.2 IR_OUT="$out/workload_ir/top" \
    $openroad -no_init -no_splash -threads 1 -exit "$here/launch_ir.tcl" > "$out/workload_ir/top_$net.log" 2>&1
  start env IR_ODB="$lane/layout/final.odb" IR_POWER="$lane/power/instances.tsv" IR_SOURCES="$sources" \
    IR_NET=$net IR_SUPPLY=1.2 IR_OUT="$out/workload_ir/lane" \
    $openroad -no_init -no_splash -threads 1 -exit "$here/launch_ir.tcl" > "$out/workload_ir/lane_$net.log" 2>&1
done
finish
python3 "$here/launch_power.py" compare --own-top "$out/workload_ir/top" --own-lane "$out/workload_ir/lane" \
  --signoff-top "$top/ir" --signoff-lane "$lane/ir" || failed=1

# JUDGEMENT
if [ $solved = 1 ]; then
  python3 "$here/ir_em.py" --top "$top" --lane "$lane" --top-ir "$out/ir/top" --lane-ir "$out/ir/lane" \
    --load "the launch cycle" --scale "$scale" --out "$out/maps" --tech-lef "$tech_lef" \
    $(for lef in $lefs; do echo --lef "$lef"; done) > "$out/ir_em.log" 2>&1
  python3 "$here/launch_power.py" summary --pattern "$pattern" --activity "$activity" --lanes $lanes \
    --lane-logs "${lane_logs[@]}" --top-log "$out/power/top.log" --top-table "$out/power/top.tsv" \
    --workload-top-log "$out/power/workload_top.log" --workload-lane-log "$out/power/workload_lane.log" \
    --ir-em "$out/ir_em.log" --scale "$scale" ${counts:+--counts "$counts"} | tee "$out/summary.txt"
  [ "${PIPESTATUS[0]}" = 0 ] || failed=1
fi

if [ $failed = 0 ]; then
  echo "PASS launch_power"
else
  echo "FAIL launch_power"
fi
exit $failed
