# Steps with a log each, counted, for scripts/ci.sh and scripts/signoff.sh
# The caller sets step_label (the prefix of each line), step_logs (the log folder) and step_tail
# (the lines of a failed step's log to show) before its first step.
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "$step_label: $name started"
  if "$@" > "$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "$step_label: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "$step_label: $name FAILED in $((SECONDS - start)) s, last lines of $step_logs/$name.log:"
    tail -n "$step_tail" "$step_logs/$name.log"
  fi
}

# Print the counts, and fail if any step failed
steps_summary() {
  if [ "$failed" -gt 0 ]; then
    echo "$step_label: failed steps: ${failures[*]}"
  fi
  echo "$step_label: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
