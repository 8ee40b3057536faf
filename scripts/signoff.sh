#!/usr/bin/env bash
# Sign-off of every level

set -u -o pipefail
cd "$(dirname "$0")/.."

JOBS=${JOBS:-4}
source scripts/signoff_steps.sh

# Accept SIGNOFF PASS, count SIGNOFF OPEN as open, and write the figures to runs/signoff.csv
# RELEASE=1 applies the release bars instead, which compare the figures with the record.
FLAGS=(--record)
if [[ ${RELEASE:-0} == 1 ]]; then
  FLAGS=(--release)
fi

signoff_pass() {
  local name=$1
  mkdir -p build/signoff
  signoff run "signoff/$name.toml" "${FLAGS[@]}" -j $JOBS 2>&1 | tee "build/signoff/$name.log"
  grep -qE "^SIGNOFF (PASS|OPEN)" "build/signoff/$name.log"
}

# Run the sign-offs side by side, JOBS threads each
# A run takes 15 to 75 minutes, most of a top's in the rule check, so five runs in a row took most of the time. Each
# run writes its own folder and log, and the steps below wait for them one by one.
signoff_start() {
  local name=$1
  mkdir -p build/signoff
  rm -f "build/signoff/$name.status"
  echo "signoff: started the sign-off of $name, log in build/signoff/$name.log"
  ( signoff_pass "$name" > "build/signoff/$name.out" 2>&1; echo $? > "build/signoff/$name.status" ) &
}

signoff_wait() {
  local name=$1
  while [[ ! -e build/signoff/$name.status ]]; do
    sleep 20
  done
  cat "build/signoff/$name.out"
  return "$(cat "build/signoff/$name.status")"
}

# Lay out release 1.2's tile and release 1.1's top, whose routed top is the slot that the 850 MHz part's top keeps
build_levels() {
  make tile-final tile-views top-final
}

# Lay out the 900 MHz grade's tile, then release 1.4's top from ECO 1's copy, the slot of the grade's top
build_grade() {
  make grade-tile grade-top
}

# Apply ECO 3 to the copies of both parts and lay out each part's top anew
build_eco3() {
  make eco3-copy eco3-top
}

step build build_levels
step grade_build build_grade
step eco3_build build_eco3
step eco3_grade_build make eco3-grade-top
step eco3_grade_spares make eco3-grade-spares
# Sign off the tiles first, then both tops together
# A top's levels check needs its tile's run to have ended when the top's run starts: with all of them started
# together every top failed it, though the tiles ended first, and counted no tile power. The own steps read only the
# layouts and run beside the tiles, and the power split waits for the tops.
for level in sfu_tile sfu_tile_900mhz; do
  signoff_start $level
done
step eco3_flat_timing make eco3-flat-timing
step eco3_grade_flat_timing make eco3-grade-flat-timing
step eco3_scan make eco3-scan
step eco3_grade_scan make eco3-grade-scan
step eco3_reset_check make eco3-reset-check
step eco3_grade_reset_check make eco3-grade-reset-check
step eco3_floorplan make eco3-floorplan
step eco3_grade_floorplan make eco3-grade-floorplan
step eco3_slvt make eco3-slvt
step eco3_grade_slvt make eco3-grade-slvt
step eco3_handoff make eco3-handoff
step eco3_grade_handoff make eco3-grade-handoff
step eco3_hold_trace make eco3-hold-trace
step eco3_grade_hold_trace make eco3-grade-hold-trace
step eco3_faults make eco3-faults
step tile signoff_wait sfu_tile
step grade_tile signoff_wait sfu_tile_900mhz
for level in cashel_sfu_eco3 cashel_sfu_900mhz_eco3; do
  signoff_start $level
done
step eco3 signoff_wait cashel_sfu_eco3
step eco3_grade signoff_wait cashel_sfu_900mhz_eco3
step eco3_power make eco3-power
step eco3_grade_power make eco3-grade-power
step_summary
