#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends on a count of passed and failed steps
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
for step in "$@"; do
  start=$(date +%s)
  if make --no-print-directory "$step" > "build/ci/$step.log" 2>&1; then
    passed=$((passed + 1))
    verdict=PASS
  else
    failed=$((failed + 1))
    verdict=FAIL
  fi
  echo "$verdict $step ($(( $(date +%s) - start )) s)"
  if [ $verdict = FAIL ]; then
    tail -n 25 "build/ci/$step.log"
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
