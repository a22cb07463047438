#!/bin/sh
# the three planted runs in folder $1, one line each; exits with the number missed
missed=0

judge() {
  name=$1 log=$2 line=$3 verdict=$4
  if grep -q "$line" "$log" && grep -q "$verdict" "$log"; then
    echo "planted $name: caught"
  else
    echo "planted $name: MISSED"
    missed=$((missed + 1))
  fi
}

judge "x strobe" "$1/plant_x_strobe.log" "^FAIL sdram_ras_n" "^FAIL four-state"
judge "x heartbeat" "$1/plant_x_state.log" "^FAIL led is" "^FAIL four-state"
judge "held reset" "$1/plant_no_release.log" "^FAIL led and test was sampled 0 times" "^FAIL four-state: 0 unknown samples"
exit "$missed"
