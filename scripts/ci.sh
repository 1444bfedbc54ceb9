#!/usr/bin/env bash
# ===========================================================================
# ci.sh
# Landing checks, counted and summarized
# ===========================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=()

# Runs one named step with its log under build/ci
step() {
  local name="$1"
  shift
  local started=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name  $((SECONDS - started)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  $((SECONDS - started)) s"
    tail -n 25 "build/ci/$name.log"
  fi
}

# Physical flow in the background, since it takes longest
make place > build/ci/place.log 2>&1 &
flow_pid=$!

step model_selftest   python3 model/test_model.py
step model_cases      python3 model/rex_model.py tests/cases/*
step reset_x          bash scripts/reset_x.sh
step signoff_function signoff run signoff/rex_engine.toml --only lock,design,bench --out build/signoff/ci_function -j 4
step signoff_mutants  signoff run signoff/rex_engine.toml --only mutants --out build/signoff/ci_mutants -j 4
step signoff_coverage signoff run signoff/rex_engine.toml --only coverage --out build/signoff/ci_coverage -j 4

started=$SECONDS
if wait "$flow_pid"; then
  passed=$((passed + 1))
  echo "PASS  place  $((SECONDS - started)) s after the other steps"
  step floorplan_check make check
  step signoff_early   make signoff-early
  step reset_paths     make reset-paths
else
  failed=$((failed + 1))
  failures+=("place")
  echo "FAIL  place"
  tail -n 40 build/ci/place.log
fi

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
