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
step signoff    signoff run signoff/gdc.toml --only lock,design,bench,mutants

# Layout through global placement
step flow       make ci-flow
step equiv      make equiv-place
step early      make early
step floorplan  make check-floorplan-placed
step floorplan_bad make check-floorplan-bad

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
