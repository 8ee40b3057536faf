#!/usr/bin/env bash
# Sign-off of every level

set -u -o pipefail
cd "$(dirname "$0")/.."

LEF_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
JOBS=${JOBS:-6}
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

build_levels() {
  make tile-final tile-views top-final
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

TILE_OUT=$(make_var TILE_OUT)
TOP_OUT=$(make_var TOP_BUILD)
step build build_levels
step tile signoff_pass sfu_tile
step top signoff_pass cashel_sfu
step flat_timing make flat-timing
step scan make tile-scan top-scan
step reset_check make reset-check
step floorplan floorplan_checks
step slvt slvt_checks
step handoff make handoff
step hold_trace make hold-trace
step power power_split
step_summary
