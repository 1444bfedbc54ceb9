#!/usr/bin/env bash
# ==============================================================================
# own_checks_bad.sh : each own layout check run once on a faulty input
# ==============================================================================
#
# scripts/own_checks_bad.sh [RESULTS_DIR], from the project's root, once the
# final layout is built. Each check must fail on its faulty input; the script
# exits 0 only when every one did, and writes its lines to
# build/own_checks_bad/summary.txt.

set -uo pipefail

results=${1:-build/flow/results/asap7/rex_engine/eco}
base=build/flow/results/asap7/rex_engine/base
chains=$results/scan_chains.txt
out=${OWN_CHECKS_BAD_DIR:-build/own_checks_bad}
platform_dir=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
threads=${NUM_CORES:-8}

export PLATFORM_DIR=$platform_dir
export RC_TCL=build/setup/layer_rc.tcl
export SDC=${SDC:-constraints/rex_engine.sdc}
# The SDC reads its mode from REX_MODE; the layout checks judge mission mode.
export REX_MODE=func

for file in "$results/6_final.odb" "$results/6_final.spef" "$results/6_final.v" \
    "$base/4_cts.odb" "$base/2_floorplan.odb" "$base/3_place.odb" "$chains" "$SDC"; do
  if [[ ! -r $file ]]; then
    echo "FAIL own_checks_bad: missing $file"
    exit 1
  fi
done

rm -rf "$out"
mkdir -p "$out"
caught=0
missed=0
summary=()

# $1 name, $2 fault, $3 the failure line expected, then the command. The
# check must exit non-zero with that line; a time-out, a crash or a failure
# for another reason (a missing file, say) is a miss.
expect_fail() {
  local name=$1 fault=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  timeout 3600 "$@" > "$log" 2>&1
  local status=$?
  local line
  line=$(grep -E "$pattern" "$log" | head -n 1)
  if [[ $status -ne 0 && $status -ne 124 && -n $line ]]; then
    caught=$((caught + 1))
    summary+=("$(printf 'CAUGHT %-17s %s: %s' "$name" "$fault" "$line")")
  else
    missed=$((missed + 1))
    summary+=("$(printf 'MISSED %-17s %s: exit %s %s' "$name" "$fault" "$status" "$line")")
  fi
}

# The OpenROAD command line; an array, since timeout runs no shell function
openroad_run=(openroad -no_init -no_splash -threads "$threads" -exit)

# Faulty databases, each written by scripts/bad_inputs.tcl
make_fault() {
  local fault=$1
  if ! ODB=$results/6_final.odb FAULT=$fault OUT=$out/${fault}_bad.odb \
      "${openroad_run[@]}" scripts/bad_inputs.tcl > "$out/bad_inputs_$fault.log" 2>&1; then
    echo "FAIL own_checks_bad: could not write the $fault fault"
    tail -n 5 "$out/bad_inputs_$fault.log"
    exit 1
  fi
}

# A SPEF copy with one kind of value scaled: $1 section (RES or CAP), $2 factor
scale_spef() {
  awk -v section="*$1" -v factor="$2" '
    /^\*(CONN|CAP|RES|END)/ { current = $1 }
    current == section && NF >= 3 && $1 ~ /^[0-9]+$/ { $NF = $NF * factor }
    { print }' "$results/6_final.spef"
}

make_fault clock
make_fault vt
make_fault outline
make_fault sync
scale_spef RES 2 > "$out/res_x2.spef"
scale_spef CAP 3 > "$out/cap_x3.spef"

# The netlist with the scan input of one chain's second flop tied low
python3 - "$results/6_final.v" "$chains" "$out/scan_cut.v" <<'PYTHON' || exit 1
import re
import sys

netlist, chains, output = sys.argv[1:]
flops = []
for line in open(chains):
    fields = line.split()
    if not fields or fields[0].startswith("#"):
        continue
    if fields[0] == "chain":
        if flops:
            break
        continue
    flops.append(fields[0].replace("\\", ""))
if len(flops) < 2:
    print(f"FAIL own_checks_bad: no second flop in the first chain of {chains}")
    sys.exit(1)
name = flops[1]
text = open(netlist).read()
instance = re.search(r"\\" + re.escape(name) + r"\s*\(", text) or re.search(r"\s" + re.escape(name) + r"\s*\(", text)
if instance is None:
    print(f"FAIL own_checks_bad: {name} not found in {netlist}")
    sys.exit(1)
end = text.index(";", instance.end())
pin = re.compile(r"\.SI\(([^()]*)\)").search(text, instance.end(), end)
if pin is None:
    print(f"FAIL own_checks_bad: {name} has no SI connection in {netlist}")
    sys.exit(1)
open(output, "w").write(text[: pin.start(1)] + "1'b0" + text[pin.end(1) :])
print(f"scan input of {name} tied low, was {pin.group(1).strip()}")
PYTHON

# ------------------------------------------------------------------------------
# Checks on faulty inputs
# ------------------------------------------------------------------------------

SPEF=$results/6_final.spef ODB=$out/clock_bad.odb \
  expect_fail clock_tree_check "SRAM clock pin ahead of the trunk" \
  '^FAIL clock_tree_check: .*skew' "${openroad_run[@]}" scripts/clock_tree_check.tcl

ODB=$out/vt_bad.odb \
  expect_fail vt_share "two cells in five in SLVT" '^FAIL vt_share: SLVT share' "${openroad_run[@]}" scripts/vt_share.tcl

FLOORPLAN_DB=$base/2_floorplan.odb PLACE_DB=$out/outline_bad.odb FLOW_CONFIG=flow/rex_engine/config.mk \
  SETUP_CONFIG=build/setup/platform.mk \
  expect_fail check_floorplan "die a fifth wider" '^FAIL (outline|pins)' "${openroad_run[@]}" scripts/check_floorplan.tcl

ODB=$results/6_final.odb SPEF=$out/res_x2.spef \
  expect_fail wire_correlation "extracted resistance doubled" \
  '^FAIL wire_correlation: .* of nets within' "${openroad_run[@]}" scripts/wire_correlation.tcl

FLOORPLAN_DB=$base/2_floorplan.odb LOGIC_POWER_MW=424 \
  expect_fail grid_ir "ten times the logic power" \
  '^FAIL grid_ir: worst drop' "${openroad_run[@]}" scripts/grid_ir.tcl

CTS_ODB=$base/4_cts.odb ROUTE_ODB=$results/6_final.odb SPEF=$out/cap_x3.spef NEW_CELLS="" \
  expect_fail cts_route_slack "extracted capacitance tripled" \
  '^FAIL cts_route_slack: slack drops' "${openroad_run[@]}" scripts/cts_route_slack.tcl

# Shift mode with the resets left free, so that test_mode's bypass of the
# synchronizers opens a path from each reset pin to job_ready and res_valid
grep -v 'set_case_analysis 1 \[get_ports {core_rst_n hresetn}\]' "$SDC" > "$out/free_resets.sdc"
if cmp -s "$SDC" "$out/free_resets.sdc"; then
  echo "FAIL own_checks_bad: the SDC holds no reset in shift mode to free"
  exit 1
fi
ODB=$base/3_place.odb SDC=$out/free_resets.sdc REX_MODE=shift \
  expect_fail reset_paths "shift mode with the resets free, where test_mode bypasses the synchronizers" \
  '^reset_paths: FAIL in mode shift' "${openroad_run[@]}" scripts/reset_paths.tcl

BUILD_DIR=$out/scan_shift \
  expect_fail scan_shift_sim "one scan input tied low" \
  '^FAIL scan_shift_sim: (chain|chains) ' bash scripts/scan_shift_sim.sh "$out/scan_cut.v" "$chains"

# The order file with two neighbouring flops of chain 0 swapped
awk 'BEGIN { state = 0 }
     state == 0 && /^chain 0 / { state = 1; print; next }
     state == 1 && NF == 1 { held = $0; state = 2; next }
     state == 2 && NF == 1 { print; print held; state = 3; next }
     { print }' "$chains" > "$out/chains_swapped.txt"
if cmp -s "$chains" "$out/chains_swapped.txt"; then
  echo "FAIL own_checks_bad: no flops of chain 0 to swap in $chains"
  exit 1
fi
BUILD_DIR=$out/scan_order \
  expect_fail scan_shift_sim "two flops of chain 0 swapped in the order file" \
  '^FAIL scan_shift_sim: (chain|chains) ' bash scripts/scan_shift_sim.sh "$results/6_final.v" "$out/chains_swapped.txt"

python3 scripts/scan_order.py write "$out/chains_swapped.txt" "$out/order_swapped.txt" > /dev/null
expect_fail scan_order "order file of the swapped chains" '^FAIL scan_order' \
  python3 scripts/scan_order.py check "$chains" "$out/order_swapped.txt"

FLOORPLAN_DB=$base/2_floorplan.odb PLACE_DB=$out/sync_bad.odb FLOW_CONFIG=flow/rex_engine/config.mk \
  SETUP_CONFIG=build/setup/platform.mk \
  expect_fail floorplan_sync "a second load on a synchronizer's first stage" '^FAIL scan:synchronizers' \
  "${openroad_run[@]}" scripts/check_floorplan.tcl

sed 's/^set_port_budget hclk hresetn 1250$/set_port_budget hclk hresetn 2450/' "$SDC" > "$out/reset_budget.sdc"
grep -q 'hresetn 2450$' "$out/reset_budget.sdc" || { echo "FAIL own_checks_bad: hresetn budget not found in $SDC"; exit 1; }
SDC=$out/reset_budget.sdc SPEF=$results/6_final.spef ODB=$results/6_final.odb CORNER=SS \
  expect_fail reset_timing "hresetn given 2,450 ps of the 2,500 ps period outside" '^reset_timing: FAIL' \
  "${openroad_run[@]}" scripts/reset_timing.tcl

printf '%s\n' "${summary[@]}" | tee "$out/summary.txt"
echo "$caught caught, $missed missed" | tee -a "$out/summary.txt"
[[ $missed -eq 0 ]]
