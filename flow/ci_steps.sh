#!/usr/bin/env bash
# ============================================================================
# ci_steps.sh : CI steps in order, with a summary
# ============================================================================
set -u

logs=$1
shift
mkdir -p "$logs"
budget=${CI_BUDGET:-9600}

declare -A outcome
names=()
results=()
times=()
notes=()

for entry in "$@"; do
  step=${entry%%:*}
  needed=""
  if [[ $entry == *:* ]]; then
    needed=${entry#*:}
  fi
  start=$SECONDS
  note=""

  # Every step is started, so that all failures of one run show. A step
  # whose input step failed, or that finds the budget spent, fails unrun.
  left=$((budget - SECONDS))
  if [[ -n $needed && ${outcome[$needed]:-} != pass ]]; then
    outcome[$step]=fail
    note="not run: $needed did not pass"
  elif ((left <= 60)); then
    outcome[$step]=fail
    note="not run: CI time budget spent"
  else
    echo "=== $step"
    timeout --kill-after=30 "$left" ${MAKE:-make} --no-print-directory "ci-$step" \
      < /dev/null > "$logs/$step.log" 2>&1
    status=$?
    if ((status == 0)); then
      outcome[$step]=pass
    else
      outcome[$step]=fail
      note="exit $status, log $logs/$step.log"
      ((status == 124)) && note="timed out, log $logs/$step.log"
      tail -n 40 "$logs/$step.log"
    fi
  fi
  [[ -n $note ]] && echo "=== $step: $note"

  names+=("$step")
  results+=("${outcome[$step]}")
  times+=($((SECONDS - start)))
  notes+=("$note")
done

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
echo
echo "CI summary"
printf '%-28s %-6s %8s  %s\n' step result time note
for index in "${!names[@]}"; do
  seconds=${times[$index]}
  printf '%-28s %-6s %5d:%02d  %s\n' "${names[$index]}" "${results[$index]}" \
    $((seconds / 60)) $((seconds % 60)) "${notes[$index]}"
  if [[ ${results[$index]} == pass ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
printf '%-28s %-6s %5d:%02d\n' total "" $((SECONDS / 60)) $((SECONDS % 60))
echo
echo "$passed passed, $failed failed"
((failed == 0))
