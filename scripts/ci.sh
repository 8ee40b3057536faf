#!/usr/bin/env bash
# Continuous integration steps

set -u -o pipefail
cd "$(dirname "$0")/.."

LEF_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lef
JOBS=4
passed=0
failed=0
failures=()

# Run one step and count its verdict
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "ci: step $name started"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "ci: step $name FAILED in $((SECONDS - start)) s"
  fi
}

# Run signoff and accept PASS, OPEN or PARTIAL as its last line
signoff_step() {
  local log=$1
  shift
  mkdir -p "$(dirname "$log")"
  signoff run "$@" -j $JOBS 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}
  local verdict
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  [[ $status -eq 0 && $verdict =~ ^SIGNOFF\ (PASS|OPEN|PARTIAL) ]]
}

# Print a variable of the make flow
make_var() {
  make --no-print-directory -s -f Makefile -f - print-variable <<< "print-variable: ; @echo \$($1)"
}

model_tests() {
  python3 -m pytest -v -p no:cacheprovider model/test_model.py
}

# Regenerate the case files apart and compare them with the committed ones
# The check inputs have a folder and a generator of their own, next to files written by hand.
cases_current() {
  local fresh
  local status=0
  fresh=$(mktemp -d)
  python3 model/gen_cases.py --out "$fresh/bench" || status=1
  if ! diff -r -q --exclude=checks "$fresh/bench" tests/cases; then
    echo "ci: tests/cases differs from what model/gen_cases.py writes"
    status=1
  fi

  python3 tests/cases/checks/make_inputs.py --out "$fresh/checks" || status=1
  local file
  for file in "$fresh"/checks/*; do
    if ! cmp -s "$file" "tests/cases/checks/${file##*/}"; then
      echo "ci: tests/cases/checks/${file##*/} differs from what make_inputs.py writes"
      status=1
    fi
  done
  rm -rf "$fresh"
  return $status
}

own_check_tests() {
  python3 -m pytest -v -p no:cacheprovider tests/test_checks.py tests/test_flat_summary.py tests/test_signoff_steps.py \
    tests/test_mask_list.py tests/test_eco_window.py
}

top_bench() {
  signoff_step build/ci/top_bench.log signoff/cashel_sfu.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_top
}

tile_design() {
  signoff_step build/ci/tile_design.log signoff/sfu_tile.toml --only lock,design --out build/signoff/ci_tile
}

# Lay the tile out through scan stitching and detailed placement, then read its logs
tile_flow() {
  make tile-place || return 1
  python3 scripts/check_flow_logs.py "$TILE_OUT"/synth/synth.log || return 1
  python3 scripts/check_flow_logs.py --done '^stage: saved' "$TILE_OUT"/logs/*.log
}

tile_equiv() {
  make tile-equiv-place
}

tile_early() {
  signoff_step build/ci/tile_early.log signoff/sfu_tile.toml --early "$TILE_OUT"/place_detail.def \
    --out build/signoff/ci_tile_early
}

top_early() {
  local netlist
  netlist=$(make_var TOP_BUILD)/synth.v
  make tile-views top-synth || return 1
  signoff_step build/ci/top_early.log signoff/cashel_sfu.toml --early "$netlist" \
    --out build/signoff/ci_top_early
}

tile_floorplan() {
  python3 scripts/check_floorplan.py --level tile --def "$TILE_OUT"/place_detail.def \
    --lef "$LEF_DIR"/asap7_tech_1x_201209.lef "$LEF_DIR"/asap7sc7p5t_28_L_1x_220121a.lef \
    "$LEF_DIR"/asap7sc7p5t_28_SL_1x_220121a.lef "$LEF_DIR"/asap7sc7p5t_28_R_1x_220121a.lef \
    --settings flow/common/*.tcl flow/tile/*.tcl --chains "$TILE_OUT"/scan_chains_place.txt \
    --pending tb/pending
}

# Build the top's floorplan and hold it to the floorplan targets
# Its cells have no place yet, so utilization counts the synthesized cells and the chains wait for placement.
top_floorplan() {
  local top_out
  top_out=$(make_var TOP_BUILD)
  make top-floorplan || return 1
  python3 scripts/check_flow_logs.py --done '^floorplan: done' "$top_out"/reports/floorplan.log || return 1
  python3 scripts/check_floorplan.py --level top --stage floorplan --def "$top_out"/floorplan.def \
    --lef "$LEF_DIR"/asap7_tech_1x_201209.lef "$LEF_DIR"/asap7sc7p5t_28_L_1x_220121a.lef \
    "$LEF_DIR"/asap7sc7p5t_28_SL_1x_220121a.lef "$LEF_DIR"/asap7sc7p5t_28_R_1x_220121a.lef \
    "$LEF_DIR"/fakeram_256x128.lef "$LEF_DIR"/fakeram7_128x64.lef "$(make_var TILE_LEF)" \
    --settings flow/common/*.tcl flow/top/*.tcl --pending tb/pending
}

# Shift through every chain of the routed tile, and see a broken chain fail
tile_scan() {
  make tile-scan && make tile-scan-break
}

# Check the control outputs after reset in four states, and see a broken reset fail
reset_check() {
  make reset-check && make reset-check-break
}

# Reset from a random start state of the whole block, at one seed
reset_random() {
  make bench-reset-random RESET_RANDOM_SEEDS=1
}

# Hold the routed tile and the synthesized top to the SLVT share
slvt() {
  python3 scripts/check_slvt.py --name sfu_tile "$TILE_OUT"/sfu_tile.v || return 1
  python3 scripts/check_slvt.py --name cashel_sfu "$(make_var TOP_BUILD)"/synth.v
}

# Apply the ECO 1 patches to a fresh copy of the sources
eco1_copy() {
  rm -f "$ECO1_DIR"/copy.done
  make eco1-copy
}

eco1_bench() {
  signoff_step build/ci/eco1_bench.log signoff/cashel_sfu_eco1.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_eco1
}

eco1_early() {
  make eco1-synth || return 1
  signoff_step build/ci/eco1_early.log signoff/cashel_sfu_eco1.toml --early "$ECO1_DIR"/synth.v \
    --out build/signoff/ci_eco1_early
}

# Test a copy's model, and check that the copy holds every case of the release and all that its model writes
copy_model() {
  local copy=$1
  local status=0
  python3 -m pytest -v -p no:cacheprovider "$copy"/model/test_model.py || status=1

  local file
  for file in tests/cases/*.hex; do
    if [[ ! -s $copy/tests/cases/${file##*/} ]]; then
      echo "ci: the copy has no case file ${file##*/}"
      status=1
    fi
  done

  local fresh
  fresh=$(mktemp -d)
  python3 "$copy"/model/gen_cases.py --out "$fresh" > /dev/null || status=1
  if ! diff -r -q "$fresh" "$copy"/tests/cases; then
    echo "ci: $copy/tests/cases differs from what the copy's model writes"
    status=1
  fi
  echo "ci: the copy holds $(ls "$copy"/tests/cases | wc -l) case files, $(ls "$fresh" | wc -l) written again"
  rm -rf "$fresh"
  return $status
}

# Synthesize the 900 MHz grade's tile and hold its netlist to the grade's constraints
grade_tile_early() {
  make grade-tile-synth || return 1
  signoff_step build/ci/grade_tile_early.log signoff/sfu_tile_900mhz.toml --early "$GRADE_TILE_OUT"/synth/sfu_tile.v \
    --out build/signoff/ci_grade_tile_early
}

# Synthesize the grade's top from the copy against the grade's tile views
# The views come from the routed tile, so this step lays the grade's tile out first.
grade_top_early() {
  make grade-top-synth || return 1
  signoff_step build/ci/grade_top_early.log signoff/cashel_sfu_900mhz.toml --early "$GRADE_TOP_OUT"/synth.v \
    --out build/signoff/ci_grade_top_early
}

# Apply ECO 1's and ECO 2's patches to a fresh copy of the sources
eco2_copy() {
  rm -f "$ECO2_DIR"/copy.done
  make eco2-copy
}

# Run the level's bench, and show the new term's mutants killed
# The level's coverage and sign-off mutants equal the grade top's and run in make signoff, which keeps CI under
# 40 minutes.
eco2_bench() {
  signoff_step build/ci/eco2_bench.log signoff/cashel_sfu_900mhz_eco2.toml --only lock,design,bench \
    --out build/signoff/ci_eco2
}

# Synthesize ECO 2's copy against the grade's tile views and hold its netlist to the level's constraints
eco2_early() {
  make eco2-synth || return 1
  signoff_step build/ci/eco2_early.log signoff/cashel_sfu_900mhz_eco2.toml --early "$ECO2_DIR"/synth.v \
    --out build/signoff/ci_eco2_early
}

mkdir -p build/ci
TILE_OUT=$(make_var TILE_OUT)
ECO1_DIR=$(make_var ECO1_DIR)
ECO2_DIR=$(make_var ECO2_DIR)
GRADE_TILE_OUT=$(make_var GRADE_TILE_OUT)
GRADE_TOP_OUT=$(make_var GRADE_TOP_OUT)
step model model_tests
step cases cases_current
step own_checks own_check_tests
step top_bench top_bench
step tile_design tile_design
step tile_flow tile_flow
step tile_equiv tile_equiv
step tile_early tile_early
step top_early top_early
step tile_floorplan tile_floorplan
step top_floorplan top_floorplan
step tile_scan tile_scan
step reset_check reset_check
step reset_random reset_random
step slvt slvt
step eco1_copy eco1_copy
step eco1_model copy_model "$ECO1_DIR"
step eco1_bench eco1_bench
step eco1_early eco1_early
step grade_tile_early grade_tile_early
step grade_top_early grade_top_early
step eco2_copy eco2_copy
step eco2_model copy_model "$ECO2_DIR"
step eco2_bench eco2_bench
step eco2_mutants make eco2-mutants
step eco2_early eco2_early

if [[ $failed -gt 0 ]]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
