# Step counting for the check scripts

passed=0
failed=0
failures=()

# Run one step and count it
step() {
  local name=$1
  shift
  echo "$step_tag: step $name"
  if "$@"; then
    echo "$step_tag: step $name passed"
    passed=$((passed + 1))
  else
    echo "$step_tag: step $name FAILED"
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

# Print the totals and set the exit status
summary() {
  if [ "$failed" -gt 0 ]; then
    echo "$step_tag: failed steps: ${failures[*]}"
  fi
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
