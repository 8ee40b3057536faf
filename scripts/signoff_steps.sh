# Step accounting for the sign-off script

passed=0
opened=0
failed=0
open_steps=()
failed_steps=()

# Run one step and count its verdict
# A step that exits 0 but prints an open item (a sign-off run ending SIGNOFF OPEN, or an own check with a row
# under tb/pending) is open, not passed.
step() {
  local name=$1
  shift
  local start=$SECONDS
  local log
  log=$(mktemp)
  local status
  echo "signoff: step $name started"
  "$@" 2>&1 | tee "$log"
  status=${PIPESTATUS[0]}
  if [[ $status -eq 0 ]]; then
    if grep -qE '^(SIGNOFF OPEN|OPEN )|[0-9]+ passed, [1-9][0-9]* open' "$log"; then
      opened=$((opened + 1))
      open_steps+=("$name")
      echo "signoff: step $name OPEN in $((SECONDS - start)) s"
    else
      passed=$((passed + 1))
      echo "signoff: step $name passed in $((SECONDS - start)) s"
    fi
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    echo "signoff: step $name FAILED in $((SECONDS - start)) s"
  fi
  rm -f "$log"
}

# Print the counts last and give the exit status: 0 all passed, 1 a step failed, 3 steps open
step_summary() {
  if [[ $opened -gt 0 ]]; then
    echo "signoff: open steps: ${open_steps[*]}"
  fi
  if [[ $failed -gt 0 ]]; then
    echo "signoff: failed steps: ${failed_steps[*]}"
  fi
  echo "signoff: $passed passed, $opened open, $failed failed"
  if [[ $failed -gt 0 ]]; then
    return 1
  elif [[ $opened -gt 0 ]]; then
    return 3
  fi
  return 0
}
