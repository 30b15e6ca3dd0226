#!/usr/bin/env bash
set -euo pipefail

views=$1
out=$2
work=$views/work
passed=0
failed=0
rm -rf "$out"
mkdir -p "$out"

# CASES
expect_pass() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "pass: $name"
    passed=$((passed + 1))
  else
    echo "FAIL: $name should pass"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

# A bad case passes only if the check fails and names the fault that was put in.
expect_fault() {
  local name=$1 fault=$2
  shift 2
  if "$@" > "$out/$name.log" 2>&1; then
    echo "FAIL: $name was not caught"
    failed=$((failed + 1))
  elif grep -qF -- "$fault" "$out/$name.log"; then
    echo "pass: $name caught ($(grep -F -m 1 -- "$fault" "$out/$name.log"))"
    passed=$((passed + 1))
  else
    echo "FAIL: $name failed without naming '$fault'"
    tail -5 "$out/$name.log"
    failed=$((failed + 1))
  fi
}

link() {
  SIGNOFF_MODE=func TECH_LEF=$TECH_LEF VIEW_LEF=$1 VIEW_LIB=$2 VIEW_SDC=$work/liberty.sdc \
    WRAPPER=$work/wrapper.v WRAPPER_TOP=glm_lane_view_check $PNR flow/views/link_view.tcl
}

mode_timing() {
  LIB_FILES=$LIB_FILES RC_SCRIPT=$RC_SCRIPT DESIGN_ODB=$DESIGN_ODB DESIGN_SPEF=$views/glm_lane_typ.spef \
    MODE_SOURCE=$1 MODE_REPORT=$out/mode_report.txt $PNR flow/views/mode_sdc.tcl
  diff "$work/func_source.txt" "$out/mode_report.txt"
}

# GOOD VIEWS
expect_pass good_lef $VIEW_CHECK lef "$work/design.dump" "$views/glm_lane.lef"
expect_pass good_gds $VIEW_CHECK gds "$views/glm_lane.gds" "$views/glm_lane.lef" "$LAYER_MAP"
expect_pass good_liberty $VIEW_CHECK liberty "$work/design.dump" "$views/glm_lane_typ.lib"
expect_pass good_link link "$views/glm_lane.lef" "$views/glm_lane_typ.lib"
expect_pass good_spef $VIEW_CHECK spef "$work/design.dump" "$views/glm_lane_typ.spef"
expect_pass good_netlist $VIEW_CHECK netlist "$work/design.dump" "$views/glm_lane.v"
expect_pass good_sdc mode_timing "$views/glm_lane_func.sdc"

# LEF
awk '/^  PIN app_valid$/ { pin = 1 } pin && $1 == "RECT" { $3 += 5; $5 += 5 } /^  END app_valid$/ { pin = 0 } { print }' \
  "$views/glm_lane.lef" > "$out/moved_pin.lef"
expect_fault lef_moved_pin "pin app_valid" $VIEW_CHECK gds "$views/glm_lane.gds" "$out/moved_pin.lef" "$LAYER_MAP"

sed 's/^  SIZE .*/  SIZE 1240.32 BY 1077.72 ;/' "$views/glm_lane.lef" > "$out/size.lef"
expect_fault lef_size "bounding box" $VIEW_CHECK gds "$views/glm_lane.gds" "$out/size.lef" "$LAYER_MAP"
expect_fault lef_size_design "SIZE" $VIEW_CHECK lef "$work/design.dump" "$out/size.lef"

awk '/^  PIN app_valid$/ { pin = 1 } pin && $1 == "DIRECTION" { $2 = "OUTPUT" } /^  END app_valid$/ { pin = 0 } { print }' \
  "$views/glm_lane.lef" > "$out/direction.lef"
expect_fault lef_direction "pin app_valid is output" $VIEW_CHECK lef "$work/design.dump" "$out/direction.lef"
expect_fault lef_direction_link "app_valid is input in Liberty, OUTPUT in LEF" link "$out/direction.lef" "$views/glm_lane_typ.lib"

# LIBERTY
awk '/pin\("app_valid"\)/ { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{"); depth -= gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }' "$views/glm_lane_typ.lib" > "$out/missing_pin.lib"
expect_fault liberty_missing_pin "pin app_valid missing" $VIEW_CHECK liberty "$work/design.dump" "$out/missing_pin.lib"
expect_fault liberty_missing_pin_link "app_valid has no Liberty pin" link "$views/glm_lane.lef" "$out/missing_pin.lib"

awk '/type \("app_pixel"\)/ { bus = 1 } bus && /bit_width/ { sub(/8/, "7") } bus && /bit_from/ { sub(/7/, "6") } bus && /\}/ { bus = 0 } { print }' \
  "$views/glm_lane_typ.lib" > "$out/bus_width.lib"
expect_fault liberty_bus_width "bus app_pixel is 7 bits wide" $VIEW_CHECK liberty "$work/design.dump" "$out/bus_width.lib"
expect_fault liberty_bus_width_link "app_pixel[7] has no Liberty pin" link "$views/glm_lane.lef" "$out/bus_width.lib"

sed 's/cell ("glm_lane")/cell ("glm_lane_spare")/' "$views/glm_lane_typ.lib" > "$out/unlinked.lib"
expect_fault liberty_unlinked "has no Liberty cell" link "$views/glm_lane.lef" "$out/unlinked.lib"

# PARASITICS
awk '/^\*NAME_MAP/ { map = 1; print; next } map && !renamed { $2 = $2 "_spare"; renamed = 1 } { print }' \
  "$views/glm_lane_typ.spef" > "$out/renamed_net.spef"
expect_fault spef_renamed_net "not in the database" $VIEW_CHECK spef "$work/design.dump" "$out/renamed_net.spef"

# NETLIST
awk '/^ sg13g2_/ && !renamed { $2 = $2 "_spare"; renamed = 1 } { print }' "$views/glm_lane.v" > "$out/renamed_instance.v"
expect_fault netlist_renamed_instance "missing" $VIEW_CHECK netlist "$work/design.dump" "$out/renamed_instance.v"

awk '/\.CLK\(/ && !moved { sub(/\.CLK\([^)]*\)/, ".CLK(clk)"); moved = 1 } { print }' "$views/glm_lane.v" > "$out/moved_pin.v"
expect_fault netlist_moved_pin "not so in the database" $VIEW_CHECK netlist "$work/design.dump" "$out/moved_pin.v"

# MODES
sed 's/-period 8.3330/-period 8.0000/' "$views/glm_lane_func.sdc" > "$out/period.sdc"
expect_fault sdc_period "worst setup" mode_timing "$out/period.sdc"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
