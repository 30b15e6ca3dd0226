# BOUNDS
# Floating fill lies between the fill grounded and no fill at all. Setup is judged at the slow corner with the
# fill grounded and hold at the fast corner without fill. The other pairs are printed and must only finish.
judged_kind() {
  case $1/$2 in
    with/slow) echo setup ;;
    without/fast) echo hold ;;
  esac
}

# Fails a timing log whose judged line is missing or negative, or which stopped on an error.
judge() {
  local log=$1 kind=$2 mode=$3 cell=$4 where=$5
  if grep -q "^error:" "$log" || ! grep -q -E "^(PASS|FAIL) (level|flat)_timing$" "$log"; then
    echo "$where: did not finish, see $log"
    return 1
  fi
  [ -z "$kind" ] && return 0
  local line
  line=$(grep -E "^$kind +$mode $cell " "$log")
  if [ -z "$line" ]; then
    echo "$where: no $kind slack in $log"
    return 1
  fi
  if [ "${line##* }" != ok ]; then
    echo "$where: $kind slack negative, see $log"
    return 1
  fi
  line=$(grep -E "^scan_en $mode $cell " "$log")
  if [ -n "$line" ]; then
    local slack
    slack=$(echo "$line" | sed -E "s/.* $kind slack +(-?[0-9.]+) ns.*/\1/")
    if ! awk -v slack="$slack" 'BEGIN { exit !(slack + 0 >= 0 && slack ~ /^-?[0-9.]+$/) }'; then
      echo "$where: scan_en $kind slack $slack, see $log"
      return 1
    fi
  fi
  return 0
}
