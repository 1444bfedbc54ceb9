#!/usr/bin/env bash
# ==============================================================================
# signoff.sh : sign-off run and the project's own layout checks
# ==============================================================================
#
# scripts/signoff.sh [RESULTS_DIR], from the project's root, once the final
# layout is built. Exits 0 only on SIGNOFF PASS with every own check passing.

set -uo pipefail

results=${1:-build/flow/results/asap7/rex_engine/eco}
base=build/flow/results/asap7/rex_engine/base
out=${OWN_CHECKS_DIR:-build/own_checks}
# SIGNOFF_CONFIGS="" runs the own checks alone.
read -r -a configs <<< "${SIGNOFF_CONFIGS-signoff/rex_engine.toml}"
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${NUM_CORES:-8}

export PLATFORM_DIR=$platform_dir
export RC_TCL=build/setup/layer_rc.tcl
export SDC=${SDC:-constraints/rex_engine.sdc}
# The SDC reads its mode from REX_MODE; the layout checks judge mission mode.
export REX_MODE=func
export SPEF=$results/6_final.spef
export ODB=$results/6_final.odb

mkdir -p "$out"
passed=0
failed=0
summary=()

# ------------------------------------------------------------------------------
# Sign-off command
# ------------------------------------------------------------------------------

for config in "${configs[@]+"${configs[@]}"}"; do
  name=$(basename "$config" .toml)
  signoff run "$config" -j "$threads" --record > "$out/signoff_$name.log" 2>&1
done
for config in "${configs[@]+"${configs[@]}"}"; do
  name=$(basename "$config" .toml)
  verdict=$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$out/signoff_$name.log" | tail -n 1)
  if [[ $verdict == "SIGNOFF PASS "* ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  summary+=("$(printf '%-19s %s' "signoff $name" "${verdict:-no verdict}")")
done

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

# $1 name, $2 time-out in seconds, then the command. A check passes only on
# exit 0 with a PASS line and no FAIL line.
own_check() {
  local name=$1 limit=$2
  shift 2
  local log=$out/$name.log
  timeout "$limit" "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E '(^|: )(PASS|FAIL)' "$log" | tail -n 1)
  if [[ $status -eq 0 ]] && grep -q 'PASS' <<< "$line" && ! grep -qE '(^|: )FAIL' "$log"; then
    passed=$((passed + 1))
    summary+=("$(printf '%-19s %s' "$name" "$line")")
  else
    failed=$((failed + 1))
    summary+=("$(printf '%-19s FAIL (exit %s) %s' "$name" "$status" "$line")")
  fi
}

openroad_check() {
  local name=$1 limit=$2 script=$3
  own_check "$name" "$limit" openroad -no_init -no_splash -threads "$threads" -exit "$script"
}

openroad_check clock_tree_check 1800 scripts/clock_tree_check.tcl
openroad_check vt_share         600  scripts/vt_share.tcl
ROWS_CSV=$out/wire_correlation.csv \
  openroad_check wire_correlation 3600 scripts/wire_correlation.tcl

CTS_ODB=$base/4_cts.odb ROUTE_ODB=$ODB NEW_CELLS="" \
  openroad_check cts_route_slack 3600 scripts/cts_route_slack.tcl

FLOORPLAN_DB=$base/2_floorplan.odb PLACE_DB=$ODB FLOW_CONFIG=flow/rex_engine/config.mk \
  SETUP_CONFIG=build/setup/platform.mk \
  openroad_check floorplan_check 900 scripts/check_floorplan.tcl

REX_MODE=func openroad_check reset_paths 900 scripts/reset_paths.tcl
REX_MODE=shift openroad_check reset_paths_shift 900 scripts/reset_paths.tcl

own_check scan_shift_sim 3600 bash scripts/scan_shift_sim.sh "$results/6_final.v" "$results/scan_chains.txt"

# hresetn against hclk with the AHB budget, one corner a session
for corner in SS TT FF; do
  CORNER=$corner openroad_check "reset_timing_${corner,,}" 900 scripts/reset_timing.tcl
done

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
echo "$passed passed, $failed failed" | tee -a "$out/summary.txt"
[[ $failed -eq 0 ]]
