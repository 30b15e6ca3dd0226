#!/bin/bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
project=$(cd "$here/../.." && pwd)
build=${BUILD:-$project/build}
out=${FILL_TIMING_OUT:-$build/checks/fill_timing}
pnr=${PNR:?PNR is not set}
sta=${STA:-sta}
threads=${FILL_TIMING_THREADS:-2}
rules=${EXTRACTION_RULES:?EXTRACTION_RULES is not set}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib
srams=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/lib
abstract=$build/glm_lane/abstract
signoff_lane=${SIGNOFF_LANE:-$build/signoff/glm_lane}
signoff_top=${SIGNOFF_TOP:-$build/signoff/glm_top}
modes=${FILL_TIMING_MODES:-"func shift atspeed"}
export PROJECT_DIR=$project
rm -rf "$out"
mkdir -p "$out"
failed=0
. "$here/fill_bounds.sh"

# CORNERS
# Sign-off's extraction corners, as for the hand-off views: resistance and capacitance scaled from nominal.
corner_scale() {
  case $1 in
    slow) echo "--resistance 1.17 --capacitance 1.12" ;;
    fast) echo "--resistance 0.83 --capacitance 0.88" ;;
  esac
}
cell_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}
sram_corner() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    fast) echo fast_1p32V_m55C ;;
  esac
}

# EXTRACTION
# Each level's refilled database is extracted with its fill grounded and with the fill left out.
for corner in slow fast; do
  python3 "$project/flow/views/corner_rules.py" "$rules" "$out/$corner.rules" $(corner_scale $corner) || failed=1
  for level in glm_lane glm_top; do
    for fill in with without; do
      folder=$out/$fill/$level
      mkdir -p "$folder/layout" "$folder/parasitics"
      signoff_dir=$signoff_lane
      [ $level = glm_top ] && signoff_dir=$signoff_top
      ln -sf "$signoff_dir/layout/final.v" "$folder/layout/final.v"
      spef=$folder/parasitics/$(cell_corner $corner).spef
      extract=1
      [ $fill = without ] && extract=0
      if ! DESIGN_ODB=$build/$level/refill/10_refill.odb EXTRACTION_RULES=$out/$corner.rules EXTRACT_FILL=$extract \
          DESIGN_SPEF=$spef $pnr "$project/flow/views/extract.tcl" > "$folder/extract_$corner.log" 2>&1 \
          || [ ! -s "$spef" ]; then
        echo "$level $corner $fill fill: extraction failed, see $folder/extract_$corner.log"
        failed=1
      fi
    done
  done
done

# CAPACITANCE
for corner in slow fast; do
  for level in glm_lane glm_top; do
    spef=parasitics/$(cell_corner $corner).spef
    python3 "$here/spef_compare.py" --with-fill "$out/with/$level/$spef" --without-fill "$out/without/$level/$spef" \
      --label "$level $corner" || failed=1
  done
done

# LEVELS
# The lane alone, and the top alone with its lanes by their timing views.
for fill in with without; do
  for corner in slow fast; do
    cell=$(cell_corner $corner)
    sram=$(sram_corner $corner)
    lane_libs="$cells/sg13g2_stdcell_$cell.lib $srams/RM_IHPSG13_2P_512x32_c2_bm_bist_$sram.lib \
$srams/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram.lib"
    for mode in $modes; do
      for level in glm_lane glm_top; do
        libs=$lane_libs
        sdc=$project/constraints/glm_lane.sdc
        if [ $level = glm_top ]; then
          libs="$cells/sg13g2_stdcell_$cell.lib $abstract/glm_lane_$corner.lib"
          sdc=$project/constraints/glm_top.sdc
        fi
        log=$out/$fill/$level/${mode}_$cell.log
        LEVEL_TOP=$level LEVEL_NETLIST=$out/$fill/$level/layout/final.v LEVEL_SPEF=$out/$fill/$level/parasitics/$cell.spef \
          LEVEL_SDC=$sdc LEVEL_LIBS="$libs" LEVEL_MODE=$mode LEVEL_CORNER=$cell \
          "$sta" -no_init -no_splash -threads "$threads" -exit "$here/level_timing.tcl" > "$log" 2>&1
        grep -E "^(setup|hold) " "$log" | sed "s/^/$fill fill  $level  /"
        judge "$log" "$(judged_kind $fill $corner)" $mode $cell "$level $mode $corner $fill fill" || failed=1
      done
    done
  done

  # FLAT
  SIGNOFF_TOP=$out/$fill/glm_top SIGNOFF_LANE=$out/$fill/glm_lane FLAT_OUT=$out/$fill/flat FLAT_THREADS=$threads \
    FLAT_MODES="$modes" FLAT_CORNERS="slow fast" "$here/flat_sta.sh" flat_timing > "$out/$fill/flat.log" 2>&1
  grep -E "^  (setup|hold|scan_en) " "$out/$fill/flat.log" | sed "s/^  /$fill fill  flat  /"
  for corner in slow fast; do
    cell=$(cell_corner $corner)
    for mode in $modes; do
      judge "$out/$fill/flat/${mode}_$cell.log" "$(judged_kind $fill $corner)" $mode $cell "flat $mode $corner $fill fill" \
        || failed=1
    done
  done
done

if [ $failed -ne 0 ]; then
  echo "FAIL fill_timing"
  exit 1
fi
echo "PASS fill_timing"
