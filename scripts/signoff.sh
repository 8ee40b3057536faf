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

# Lay out both parts' ECO 4 tops, whose register places the ECO 5 tops start from
build_eco4() {
  make eco4-copy eco4-top
}

# Apply ECO 5 to the copies of both parts and lay out each part's top anew
build_eco5() {
  make eco5-copy eco5-top
}

step build build_levels
step grade_build build_grade
# Sign off the tiles first, beside the tops' layouts, then both tops together
# A top's levels check needs its tile's run to have ended when the top's run starts: with all of them started
# together every top failed it, though the tiles ended first, and counted no tile power. The own steps read only the
# layouts, and the power split waits for the tops.
for level in sfu_tile sfu_tile_900mhz; do
  signoff_start $level
done
step eco3_copy make eco3-copy
step eco4_build build_eco4
step eco4_grade_build make eco4-grade-top
step eco5_build build_eco5
step eco5_grade_build make eco5-grade-top
step eco5_grade_spares make eco5-grade-spares
step eco5_flat_timing make eco5-flat-timing
step eco5_grade_flat_timing make eco5-grade-flat-timing
step eco5_scan make eco5-scan
step eco5_grade_scan make eco5-grade-scan
step eco5_reset_check make eco5-reset-check
step eco5_grade_reset_check make eco5-grade-reset-check
step eco5_floorplan make eco5-floorplan
step eco5_grade_floorplan make eco5-grade-floorplan
step eco5_slvt make eco5-slvt
step eco5_grade_slvt make eco5-grade-slvt
step eco5_handoff make eco5-handoff
step eco5_grade_handoff make eco5-grade-handoff
step eco5_hold_trace make eco5-hold-trace
step eco5_grade_hold_trace make eco5-grade-hold-trace
step eco3_faults make eco3-faults
step eco4_faults make eco4-faults
step eco5_faults make eco5-faults
step tile signoff_wait sfu_tile
step grade_tile signoff_wait sfu_tile_900mhz
for level in cashel_sfu_eco5 cashel_sfu_900mhz_eco5; do
  signoff_start $level
done
step eco5 signoff_wait cashel_sfu_eco5
step eco5_grade signoff_wait cashel_sfu_900mhz_eco5
step eco5_power make eco5-power
step eco5_grade_power make eco5-grade-power
step_summary
