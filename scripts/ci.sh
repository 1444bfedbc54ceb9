#!/usr/bin/env bash
# ===========================================================================
# ci.sh
# Landing checks, counted and summarized
# ===========================================================================
set -uo pipefail

cd "$(dirname "$0")/.."
rm -rf build/ci
mkdir -p build/ci

jobs=6
gp_db=build/flow/results/asap7/rex_engine/base/3_3_place_gp.odb
fp_db=${gp_db%/*}/2_floorplan.odb
echo "$(nproc) cores, load $(cut -d ' ' -f 1-3 /proc/loadavg) at the start"

# One named step, with its log under build/ci and its verdict in build/ci/verdicts.
# A step's note lines follow its verdict, written at once since steps may run
# side by side.
step() {
  local name="$1"
  shift
  local started=$SECONDS
  local verdict=FAIL
  if "$@" > "build/ci/$name.log" 2>&1; then
    verdict=PASS
  fi
  local line
  line=$(printf '%-5s %-18s %5d s' "$verdict" "$name" $((SECONDS - started)))
  echo "$line" >> build/ci/verdicts
  printf '%s\n' "$line" "$(grep '^note: ' "build/ci/$name.log" | sed 's/^/      /')" | sed '/^$/d'
}

# ---------------------------------------------------------------------------
# Floorplan check on global placement
# ---------------------------------------------------------------------------

# Cells stand where global placement left them: off the rows, partly over the
# SRAMs, and now and then a repair buffer below the core, which the tap test
# then finds in a row without taps. The tests of legal cell positions are
# therefore left to make check on 3_place.odb. Every other test must pass, and
# the check must run to its end. The supply grid is judged on the floorplan
# instead, by the static drop analysis, which fails when a tap cell or SRAM
# is not joined to the supply pins.
legal_tests="keepout:sram_overlap keepout:taps grid:VDD grid:VSS"

floorplan_check() {
  local output
  output=$(make -o "$gp_db" check PLACED_DB="$gp_db" 2>&1)
  printf '%s\n' "$output"
  if ! grep -Eq '^[0-9]+ passed, [0-9]+ failed$' <<< "$output"; then
    echo "note: the floorplan check did not run to its end"
    return 1
  fi
  local judged=0
  local failing=()
  local verdict name
  while read -r verdict name _; do
    case " $legal_tests " in
      *" $name "*) continue ;;
    esac
    judged=$((judged + 1))
    [ "$verdict" = PASS ] || failing+=("$name")
  done < <(grep -E '^(PASS|FAIL) ' <<< "$output")
  echo "note: $judged tests judged on 3_3_place_gp.odb; left to make check on 3_place.odb: $legal_tests"
  if [ "$judged" -eq 0 ]; then
    return 1
  fi
  if [ "${#failing[@]}" -gt 0 ]; then
    echo "note: failed: ${failing[*]}"
    return 1
  fi
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

# Physical flow in the background, since it takes longest
started=$SECONDS
make place-gp > build/ci/place_gp.log 2>&1 &
flow_pid=$!

step model_selftest   python3 model/test_model.py
step model_cases      python3 model/rex_model.py tests/cases/*
step reset_x          bash scripts/reset_x.sh
step signoff_function signoff run signoff/rex_engine.toml --only lock,design,bench --out build/signoff/ci_function -j $jobs
step signoff_mutants  signoff run signoff/rex_engine.toml --only mutants --out build/signoff/ci_mutants -j $jobs
step signoff_coverage signoff run signoff/rex_engine.toml --only coverage --out build/signoff/ci_coverage -j $jobs

# The bench on release 1.4's AHB slave and on the hclk reset synchronizer of
# releases 1.0 to 1.3, where the runs that hold their checks must fail
step race_before      make race-before
step f20_before       make f20-before

# The database is built by then; -o keeps the three makes below from
# rewriting its stamp at the same time.
if wait "$flow_pid"; then
  printf '%-5s %-18s %5d s\n' PASS place_gp $((SECONDS - started)) | tee -a build/ci/verdicts
  step floorplan_check floorplan_check &
  step signoff_early   make -o "$gp_db" signoff-early PLACED_DB="$gp_db" SIGNOFF_JOBS=$jobs &
  step reset_paths     make -o "$gp_db" reset-paths PLACED_DB="$gp_db" &
  step grid_ir         make -o "$fp_db" grid-ir &
  wait
else
  printf '%-5s %-18s %5d s\n' FAIL place_gp $((SECONDS - started)) | tee -a build/ci/verdicts
  tail -n 40 build/ci/place_gp.log
fi

# ---------------------------------------------------------------------------
# Summary
# ---------------------------------------------------------------------------

passed=$(grep -c '^PASS' build/ci/verdicts)
failed=$(grep -c '^FAIL' build/ci/verdicts)
for name in $(awk '$1 == "FAIL" && $2 != "place_gp" { print $2 }' build/ci/verdicts); do
  echo
  echo "--- $name: last lines of build/ci/$name.log"
  tail -n 25 "build/ci/$name.log"
done

echo
echo "load $(cut -d ' ' -f 1-3 /proc/loadavg) at the end, $SECONDS s in all"
if [ "$failed" -gt 0 ]; then
  echo "failed: $(awk '$1 == "FAIL" { print $2 }' build/ci/verdicts | tr '\n' ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
