#!/usr/bin/env bash
# Sign-off of every level

set -u -o pipefail
cd "$(dirname "$0")/.."

LEF_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
JOBS=${JOBS:-4}
source scripts/signoff_steps.sh

make_var() {
  make --no-print-directory -s -f Makefile -f - print-variable <<< "print-variable: ; @echo \$($1)"
}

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

build_levels() {
  make tile-final tile-views top-final
}

# Apply ECO 1 to a copy of the sources, synthesize the copy and lay the ECO out on the routed top
build_eco1() {
  make eco1-copy eco1-synth eco1-final
}

# Lay out the 900 MHz grade's tile, then its top from the copy
build_grade() {
  make grade-tile grade-top
}

# Apply ECO 2 to its own copy, synthesize the copy and make the metal change on the grade's routed top
build_eco2() {
  make eco2-copy eco2-synth eco2-final
}

floorplan_checks() {
  local cells="$LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef"
  cells="$cells $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_R_1x_220121a.lef"
  python3 scripts/check_floorplan.py --level tile --def "$TILE_OUT"/place_detail.def --lef $cells \
    --settings flow/common/*.tcl flow/tile/*.tcl --chains "$TILE_OUT"/scan_chains.txt --pending tb/pending \
    || return 1
  python3 scripts/check_floorplan.py --level top --def "$TOP_OUT"/place.def \
    --lef $cells "$LEF_DIR"/fakeram_256x128.lef "$LEF_DIR"/fakeram7_128x64.lef "$TILE_OUT"/views/sfu_tile.lef \
    --settings flow/common/*.tcl flow/top/*.tcl --chains "$TOP_OUT"/scan_chains.txt --pending tb/pending
}

# Hold the ECO level to the top's floorplan and scan targets
# The ECO keeps the top's placement and has no placement stage of its own, so its routed DEF is read, and its
# placed utilization is that of the top's placed DEF with the cells that the ECO added.
eco1_floorplan() {
  local cells="$LEF_DIR/asap7_tech_1x_201209.lef $LEF_DIR/asap7sc7p5t_28_L_1x_220121a.lef"
  cells="$cells $LEF_DIR/asap7sc7p5t_28_SL_1x_220121a.lef $LEF_DIR/asap7sc7p5t_28_R_1x_220121a.lef"
  python3 scripts/check_floorplan.py --level top --def "$ECO1_LAYOUT"/cashel_sfu_eco1.def \
    --lef $cells "$LEF_DIR"/fakeram_256x128.lef "$LEF_DIR"/fakeram7_128x64.lef "$TILE_OUT"/views/sfu_tile.lef \
    --settings flow/common/*.tcl flow/top/*.tcl eco/eco1/*.tcl --chains "$ECO1_LAYOUT"/scan_chains.txt \
    --package "$ECO1_DIR"/rtl/sfu_pkg.sv --pending tb/pending \
    --start-placed "$TOP_OUT"/place.def --start-routed "$TOP_OUT"/cashel_sfu.def
}

slvt_checks() {
  python3 scripts/check_slvt.py --name sfu_tile "$TILE_OUT"/sfu_tile.v || return 1
  python3 scripts/check_slvt.py --name cashel_sfu "$TOP_OUT"/cashel_sfu.v
}

# Split each level's power at the typical corner by group and threshold
power_split() {
  python3 scripts/power_groups.py --run build/signoff/sfu_tile --def "$TILE_OUT"/sfu_tile.def \
    --config signoff/sfu_tile.toml | tee build/signoff/sfu_tile_power.md || return 1
  python3 scripts/power_groups.py --run build/signoff/cashel_sfu --def "$TOP_OUT"/cashel_sfu.def \
    --lef "$TILE_OUT"/views/sfu_tile.lef --config signoff/cashel_sfu.toml --block sfu_tile=build/signoff/sfu_tile \
    | tee build/signoff/cashel_sfu_power.md
}

eco1_power() {
  python3 scripts/power_groups.py --run build/signoff/cashel_sfu_eco1 --def "$ECO1_LAYOUT"/cashel_sfu_eco1.def \
    --lef "$TILE_OUT"/views/sfu_tile.lef --config signoff/cashel_sfu_eco1.toml --block sfu_tile=build/signoff/sfu_tile \
    | tee build/signoff/cashel_sfu_eco1_power.md
}

TILE_OUT=$(make_var TILE_OUT)
TOP_OUT=$(make_var TOP_BUILD)
ECO1_DIR=$(make_var ECO1_DIR)
ECO1_LAYOUT=$(make_var ECO1_LAYOUT)
step build build_levels
step eco1_build build_eco1
step grade_build build_grade
step grade_spares make grade-spares
step eco2_build build_eco2
step eco2_spares make eco2-spares
# Sign off the tiles first, then the four tops together
# A top's levels check needs its tile's run to have ended when the top's run starts: with all five started
# together every top failed it, though the tiles ended first, and counted no tile power. The own steps read only the layouts and
# run beside the tiles, and the power split waits for the tops.
for level in sfu_tile sfu_tile_900mhz; do
  signoff_start $level
done
step flat_timing make flat-timing
step eco1_flat_timing make eco1-flat-timing
step grade_flat_timing make grade-flat-timing
step eco2_flat_timing make eco2-flat-timing
step scan make tile-scan top-scan
step eco1_scan make eco1-scan
step grade_scan make grade-scan
step eco2_scan make eco2-scan
step reset_check make reset-check
step eco1_reset_check make eco1-reset-check
step grade_reset_check make grade-reset-check
step eco2_reset_check make eco2-reset-check
step eco2_mutants make eco2-mutants
step floorplan floorplan_checks
step eco1_floorplan eco1_floorplan
step grade_floorplan make grade-floorplan
step eco2_floorplan make eco2-floorplan
step slvt slvt_checks
step eco1_slvt python3 scripts/check_slvt.py --name cashel_sfu_eco1 "$ECO1_LAYOUT"/cashel_sfu_eco1.v
step grade_slvt make grade-slvt
step eco2_slvt make eco2-slvt
step handoff make handoff
step eco1_handoff make eco1-handoff
step grade_handoff make grade-handoff
step eco2_handoff make eco2-handoff
step hold_trace make hold-trace
step eco1_hold_trace make eco1-hold-trace
step grade_hold_trace make grade-hold-trace
step eco2_hold_trace make eco2-hold-trace
step tile signoff_wait sfu_tile
step grade_tile signoff_wait sfu_tile_900mhz
for level in cashel_sfu cashel_sfu_eco1 cashel_sfu_900mhz cashel_sfu_900mhz_eco2; do
  signoff_start $level
done
step top signoff_wait cashel_sfu
step eco1 signoff_wait cashel_sfu_eco1
step grade_top signoff_wait cashel_sfu_900mhz
step eco2 signoff_wait cashel_sfu_900mhz_eco2
step power power_split
step eco1_power eco1_power
step grade_power make grade-power
step eco2_power make eco2-power
step eco2_mask_list make eco2-mask-list
step_summary
