#!/bin/bash
set -u

check=${1:-}
case $check in
  flat_timing)
    modes=${FLAT_MODES:-"func shift atspeed"}
    corners=${FLAT_CORNERS:-"slow fast"}
    ;;
  clock_tree)
    modes=${FLAT_MODES:-"func"}
    corners=${FLAT_CORNERS:-"slow typ fast"}
    ;;
  bist_timing)
    modes=${FLAT_MODES:-"func"}
    corners=${FLAT_CORNERS:-"slow fast"}
    ;;
  *)
    echo "usage: $0 flat_timing|clock_tree|bist_timing"
    echo "FAIL flat_sta"
    exit 2
    ;;
esac

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
top_dir=${SIGNOFF_TOP:-$project/build/signoff/glm_top}
lane_dir=${SIGNOFF_LANE:-$project/build/signoff/glm_lane}
out=${FLAT_OUT:-$project/build/checks/$check}
lanes=${FLAT_LANES:-"u_lane0 u_lane1 u_lane2 u_lane3"}
sta=${STA:-sta}
threads=${FLAT_THREADS:-2}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$out"

export FLAT_SDC=${FLAT_SDC:-$project/constraints/glm_top.sdc}
export FLAT_LANES=$lanes
export FLAT_TOP_NETLIST=$top_dir/layout/final.v
export FLAT_LANE_NETLIST=$lane_dir/layout/final.v

# CORNERS
# The SRAM views of the fast corner are characterized at -55 C, the cells at -40 C.
corner_names() {
  case $1 in
    slow) echo slow_1p08V_125C slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C fast_1p32V_m55C ;;
    *) return 1 ;;
  esac
}

failed=0
for corner in $corners; do
  if ! names=$(corner_names "$corner"); then
    echo "unknown corner $corner"
    failed=1
    continue
  fi
  set -- $names
  cell_corner=$1
  sram_corner=$2
  export FLAT_CORNER=$cell_corner
  export FLAT_TOP_SPEF=$top_dir/parasitics/$cell_corner.spef
  export FLAT_LANE_SPEF=$lane_dir/parasitics/$cell_corner.spef
  export FLAT_BOUNDARY_SPEF=$out/boundary_$cell_corner.spef
  export FLAT_LIBS="$cells/sg13g2_stdcell_$cell_corner.lib \
$srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram_corner.lib \
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_corner.lib"

  if ! python3 "$here/boundary_spef.py" --top "$FLAT_TOP_SPEF" --lane "$FLAT_LANE_SPEF" --instances $lanes \
      --out "$FLAT_BOUNDARY_SPEF" > "$out/boundary_$cell_corner.log" 2>&1; then
    cat "$out/boundary_$cell_corner.log"
    echo "$corner: the boundary parasitics could not be joined"
    failed=1
    continue
  fi

  for mode in $modes; do
    export FLAT_MODE=$mode
    export FLAT_REPORT=$out/${mode}_$cell_corner.rpt
    log=$out/${mode}_$cell_corner.log
    "$sta" -no_init -no_splash -threads "$threads" -exit "$here/$check.tcl" > "$log" 2>&1
    status=$?
    grep -v -E "^(PASS|FAIL) $check$|^\[?(INFO|WARNING)|^Warning" "$log" | sed "s/^/  /"
    warnings=$(grep -c -E "^\[?WARNING|^Warning" "$log")
    if [ "$warnings" -gt 0 ]; then
      echo "  $warnings warnings in $log"
    fi
    verdict=$(tail -n 1 "$log")
    if [ $status -ne 0 ] || [ "$verdict" != "PASS $check" ]; then
      echo "$mode $corner: failed (exit $status), see $log"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL $check"
  exit 1
fi
echo "PASS $check"
