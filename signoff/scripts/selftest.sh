#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
cases=$project/tests/cases/signoff_scripts
work=${SELFTEST_OUT:-$project/build/checks/selftest}
openroad=${OPENROAD:-openroad}
lefs=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef
rm -rf "$work"
mkdir -p "$work"
failed=0

# Run one case and compare its verdict with the expected one.
expect() {
  local want=$1
  local name=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  local verdict
  verdict=$(tail -n 1 "$work/$name.log")
  local got=pass
  if [ $status -ne 0 ] || [[ $verdict != PASS* ]]; then
    got=fail
  fi
  if [ $got = "$want" ]; then
    printf "ok    %-28s %s\n" "$name" "$verdict"
  else
    printf "WRONG %-28s expected %s, got %s\n" "$name" "$want" "$got"
    tail -n 15 "$work/$name.log" | sed "s/^/      /"
    failed=1
  fi
}

# UTILIZATION
utilization() {
  UTIL_DEF=$1 UTIL_LEFS="$lefs/sg13g2_tech.lef $lefs/sg13g2_stdcell.lef" \
    "$openroad" -no_init -no_splash -threads 1 -exit "$here/utilization.tcl"
}
expect pass utilization_at_target utilization "$cases/utilization/floorplan.def"
expect fail utilization_sparse utilization "$cases/utilization/floorplan_sparse.def"
expect fail utilization_missing utilization "$cases/utilization/none.def"

# IR DROP AND CURRENT DENSITY
# Each case is a top and a lane folder laid out as signoff writes them, with one file swapped.
ir_level() {
  local folder=$1
  mkdir -p "$folder/ir" "$folder/layout"
  cp "$cases/ir_em/final.def" "$folder/layout/"
  for file in VDD.current.csv VSS.current.csv VDD.voltage.csv VSS.voltage.csv; do
    cp "$cases/ir_em/$file" "$folder/ir/"
  done
}
ir_case() {
  local name=$1
  ir_level "$work/$name/top"
  ir_level "$work/$name/lane"
}
ir_em() {
  python3 "$here/ir_em.py" --top "$work/$1/top" --lane "$work/$1/lane" --out "$work/$1/maps"
}
ir_case ir_good
ir_case ir_high_drop
cp "$cases/ir_em/VDD_high_drop.voltage.csv" "$work/ir_high_drop/lane/ir/VDD.voltage.csv"
ir_case ir_over_limit
cp "$cases/ir_em/VDD_over_limit.current.csv" "$work/ir_over_limit/top/ir/VDD.current.csv"
ir_case ir_bad_header
cp "$cases/ir_em/VDD_bad_header.current.csv" "$work/ir_bad_header/lane/ir/VDD.current.csv"
ir_case ir_missing
rm "$work/ir_missing/lane/ir/VSS.current.csv"
expect pass ir_em_good ir_em ir_good
expect fail ir_em_high_drop ir_em ir_high_drop
expect fail ir_em_over_limit ir_em ir_over_limit
expect fail ir_em_bad_header ir_em ir_bad_header
expect fail ir_em_missing ir_em ir_missing

# FLAT TIMING AND CLOCK TREE
# A small top with four copies of a small lane, each with a flop pair and an SRAM.
sta_level() {
  local folder=$1
  local netlist=$2
  local spef=$3
  mkdir -p "$folder/layout" "$folder/parasitics"
  cp "$cases/timing/$netlist" "$folder/layout/final.v"
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    cp "$cases/timing/$spef" "$folder/parasitics/$corner.spef"
  done
}
sta_case() {
  sta_level "$work/$1/top" glm_top.v "$2"
  sta_level "$work/$1/lane" glm_lane.v "$3"
}
flat() {
  local check=$1
  local name=$2
  shift 2
  env SIGNOFF_TOP="$work/$name/top" SIGNOFF_LANE="$work/$name/lane" FLAT_OUT="$work/$name/$check" \
    FLAT_SDC="$cases/timing/glm_top.sdc" CLOCK_SRAM_PINS=4 CLOCK_SRAM_CLOCK_PINS="A_CLK B_CLK" FLAT_THREADS=1 "$@" "$here/flat_sta.sh" "$check"
}
sta_case sta_good top.spef lane.spef
sta_case sta_long_net top.spef lane_long_net.spef
sta_case sta_slow_branch top_slow_clock_branch.spef lane.spef
sta_case sta_missing top.spef lane.spef
sta_case sta_unjoined top.spef lane_no_clock_port_net.spef
rm "$work/sta_missing/lane/parasitics/slow_1p08V_125C.spef"
# The small design has no scan enable, so its build input stands in for it, and the real name must fail.
expect pass flat_timing_good flat flat_timing sta_good FLAT_SCAN_ENABLE=build_in
expect fail flat_timing_no_enable flat flat_timing sta_good FLAT_MODES=shift FLAT_CORNERS=slow
expect fail flat_timing_long_net flat flat_timing sta_long_net FLAT_MODES=func FLAT_CORNERS=slow
expect fail flat_timing_missing flat flat_timing sta_missing FLAT_MODES=func FLAT_CORNERS=slow
expect fail flat_timing_unjoined flat flat_timing sta_unjoined FLAT_MODES=func FLAT_CORNERS=slow
expect pass clock_tree_good flat clock_tree sta_good
expect fail clock_tree_slow_branch flat clock_tree sta_slow_branch FLAT_CORNERS=slow
expect fail clock_tree_sram_count flat clock_tree sta_good FLAT_CORNERS=slow CLOCK_SRAM_PINS=28
# The small design's macros leave their BIST clocks open, which must count as missed.
expect fail clock_tree_bist_open flat clock_tree sta_good FLAT_CORNERS=slow CLOCK_SRAM_PINS=8 "CLOCK_SRAM_CLOCK_PINS=A_CLK A_BIST_CLK"

# The small design has no memory test, so the BIST path groups are empty and must fail.
expect fail bist_timing_no_paths flat bist_timing sta_good FLAT_CORNERS=slow

# TOPMETAL2 SPACE BESIDE A WIDE LINE
# Each case is drawn by the check itself; bars 3 um apart, a cell that is not there and a layout without
# TopMetal2 must fail.
tm2() {
  local case=$1 top=$2
  python3 "$here/tm2_wide_space.py" --draw "$case" --gds "$work/tm2_$case.gds" &&
    python3 "$here/tm2_wide_space.py" --gds "$work/tm2_$case.gds" --top "$top"
}
expect pass tm2_cases python3 "$here/tm2_wide_space.py" --selftest
expect fail tm2_bars_3um tm2 bars_3um selftest
expect fail tm2_notch tm2 notch selftest
expect pass tm2_bars_5um tm2 bars_5um selftest
expect fail tm2_wrong_cell tm2 bars_5um glm_top
expect fail tm2_no_metal tm2 no_metal selftest

if [ $failed -ne 0 ]; then
  echo "FAIL selftest"
  exit 1
fi
echo "PASS selftest"
