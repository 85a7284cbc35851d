#!/usr/bin/env bash
# ============================================================================
# ci.sh  Integration steps with a pass and fail count
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - start)) s), last lines of $log:"
    tail -25 "$log" | sed 's/^/      /'
  fi
}

# Model and function
step model      python3 model/gdc_model.py --selftest
step cases      bash -c "python3 model/make_cases.py --out build/ci/cases && diff -r -q -x README.rst build/ci/cases tests/cases"

# The sign-off's function checks take about as long as the layout steps, so
# they run beside them on their own cores
signoff run signoff/gdc.toml --only lock,design,bench,coverage,mutants -j 4 --out build/ci/signoff \
  > build/ci/signoff.log 2>&1 &
signoff_job=$!
signoff_start=$SECONDS

# Layout through global placement
step flow       make ci-flow THREADS=8
step equiv      make equiv-place THREADS=8
step early      make early THREADS=8
step floorplan  make check-floorplan-placed THREADS=8
step floorplan_bad make check-floorplan-bad THREADS=8
step def_paths_bad make check-def-paths-bad THREADS=8

# Function checks of the sign-off
finish() {
  local name=$1 job=$2 log=$3
  if wait "$job"; then
    passed=$((passed + 1))
    echo "PASS  $name  ($((SECONDS - signoff_start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($((SECONDS - signoff_start)) s), lines of $log:"
  fi
  grep -E "^(PASS|FAIL|ERROR|OPEN|N/A) |^SIGNOFF|^figures" "$log" | sed 's/^/      /'
}
finish signoff "$signoff_job" build/ci/signoff.log

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
