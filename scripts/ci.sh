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
  python3 -m pytest -v -p no:cacheprovider tests/test_checks.py tests/test_flat_summary.py tests/test_signoff_steps.py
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


tile_floorplan() {
  python3 scripts/check_floorplan.py --level tile --def "$TILE_OUT"/place_detail.def \
    --lef "$LEF_DIR"/asap7_tech_1x_201209.lef "$LEF_DIR"/asap7sc7p5t_28_L_1x_220121a.lef \
    "$LEF_DIR"/asap7sc7p5t_28_SL_1x_220121a.lef "$LEF_DIR"/asap7sc7p5t_28_R_1x_220121a.lef \
    --settings flow/common/*.tcl flow/tile/*.tcl --chains "$TILE_OUT"/scan_chains_place.txt \
    --pending tb/pending
}

# Build the 850 MHz part's floorplan and hold it to the floorplan targets
# Its cells have no place yet, so utilization counts the synthesized cells and the chains wait for placement.
eco5_floorplan() {
  make eco5-run GOALS=top-floorplan || return 1
  python3 scripts/check_flow_logs.py --done '^floorplan: done' "$ECO5_DIR"/reports/floorplan.log || return 1
  python3 scripts/check_floorplan.py --level top --stage floorplan --def "$ECO5_DIR"/floorplan.def \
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
  make eco5-reset-check eco5-grade-reset-check && make reset-check-break
}

# Reset from a random start state of the whole block, at one seed
reset_random() {
  make eco5-bench-reset-random RESET_RANDOM_SEEDS=1
}

# Hold the routed tile to the SLVT share
slvt() {
  python3 scripts/check_slvt.py --name sfu_tile "$TILE_OUT"/sfu_tile.v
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

# Apply the patches to fresh copies of both parts' sources, ECO 3's, then ECO 4's, then ECO 5's
eco3_copy() {
  rm -f "$ECO3_DIR"/copy.done "$ECO3_GRADE_DIR"/copy.done
  make eco3-copy
}

eco4_copy() {
  rm -f "$ECO4_DIR"/copy.done "$ECO4_GRADE_DIR"/copy.done
  make eco4-copy
}

eco5_copy() {
  rm -f "$ECO5_DIR"/copy.done "$ECO5_GRADE_DIR"/copy.done
  make eco5-copy
}

# Run the 850 MHz part's bench with coverage and mutants, and the 900 MHz grade's bench
# The grade's copy differs by ECO 2's refusal of MODE 2 alone, whose coverage and mutants run in make signoff,
# which keeps CI under 40 minutes.
eco5_bench() {
  signoff_step build/ci/eco5_bench.log signoff/cashel_sfu_eco5.toml --only lock,design,bench,mutants,coverage \
    --out build/signoff/ci_eco5
}

eco5_grade_bench() {
  signoff_step build/ci/eco5_grade_bench.log signoff/cashel_sfu_900mhz_eco5.toml --only lock,design,bench \
    --out build/signoff/ci_eco5_grade
}

# Synthesize each part's top from its copy against its tile's views and hold the netlist to its constraints
# The views come from the routed tiles, so these steps lay both tiles out first.
eco5_early() {
  make tile-views eco5-run GOALS=top-synth || return 1
  signoff_step build/ci/eco5_early.log signoff/cashel_sfu_eco5.toml --early "$ECO5_DIR"/synth.v \
    --out build/signoff/ci_eco5_early
}

eco5_grade_early() {
  make grade-tile eco5-grade-run GOALS=top-synth || return 1
  signoff_step build/ci/eco5_grade_early.log signoff/cashel_sfu_900mhz_eco5.toml --early "$ECO5_GRADE_DIR"/synth.v \
    --out build/signoff/ci_eco5_grade_early
}

mkdir -p build/ci
TILE_OUT=$(make_var TILE_OUT)
ECO3_DIR=$(make_var ECO3_DIR)
ECO3_GRADE_DIR=$(make_var ECO3_GRADE_DIR)
ECO4_DIR=$(make_var ECO4_DIR)
ECO4_GRADE_DIR=$(make_var ECO4_GRADE_DIR)
ECO5_DIR=$(make_var ECO5_DIR)
ECO5_GRADE_DIR=$(make_var ECO5_GRADE_DIR)
GRADE_TILE_OUT=$(make_var GRADE_TILE_OUT)
step model model_tests
step cases cases_current
step own_checks own_check_tests
step tile_design tile_design
step tile_flow tile_flow
step tile_equiv tile_equiv
step tile_early tile_early
step tile_floorplan tile_floorplan
step tile_scan tile_scan
step eco3_copy eco3_copy
step eco3_model copy_model "$ECO3_DIR"
step eco3_grade_model copy_model "$ECO3_GRADE_DIR"
step eco3_faults make eco3-faults
step eco4_copy eco4_copy
step eco4_model copy_model "$ECO4_DIR"
step eco4_grade_model copy_model "$ECO4_GRADE_DIR"
step eco4_faults make eco4-faults
step eco5_copy eco5_copy
step eco5_model copy_model "$ECO5_DIR"
step eco5_grade_model copy_model "$ECO5_GRADE_DIR"
step eco5_bench eco5_bench
step eco5_grade_bench eco5_grade_bench
step eco5_faults make eco5-faults
step eco5_early eco5_early
step eco5_floorplan eco5_floorplan
step reset_check reset_check
step reset_random reset_random
step slvt slvt
step grade_tile_early grade_tile_early
step eco5_grade_early eco5_grade_early

if [[ $failed -gt 0 ]]; then
  echo "ci: failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
[[ $failed -eq 0 ]]
