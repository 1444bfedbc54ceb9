#!/usr/bin/env bash
# ==============================================================================
# handoff_check.sh : read every hand-off view back
# ==============================================================================

set -u
: "${HANDOFF_DIR:?set HANDOFF_DIR}" "${ODB:?set ODB}" "${PLATFORM_DIR:?set PLATFORM_DIR}" "${SCAN_CHAINS:?set SCAN_CHAINS}"
export HANDOFF_DIR ODB PLATFORM_DIR
script_dir=$(dirname "$0")

passed=0
failed=0

# A session that crashes or ends without its PASS line counts as failed.
run_check() {
    local label=$1
    shift
    local output
    output=$(env "$@" timeout 1800 openroad -no_init -no_splash -exit -threads 1 \
        "$script_dir/handoff_check.tcl" 2>&1)
    local status=$?
    echo "$output" | grep -E '^(PASS|FAIL) handoff_check|ERROR' | head -n 5
    if [ $status -eq 0 ] && echo "$output" | grep -q "^PASS handoff_check $label"; then
        passed=$((passed + 1))
    else
        echo "FAIL handoff_check $label: exit $status"
        failed=$((failed + 1))
    fi
}

# Layout and its abstract
if klayout -b -r "$script_dir/handoff_gds.py" -rd gds="$HANDOFF_DIR/rex_engine.gds" \
        -rd lef="$HANDOFF_DIR/rex_engine.lef"; then
    passed=$((passed + 1))
else
    echo "FAIL handoff_check gds"
    failed=$((failed + 1))
fi

# Scan order file for the tester
if python3 "$script_dir/scan_order.py" check "$SCAN_CHAINS" "$HANDOFF_DIR/rex_engine_scan_order.txt"; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi

run_check abstract HANDOFF_CHECK=abstract
run_check supplies HANDOFF_CHECK=supplies

# Each corner's Liberty, netlist and parasitics, and the shift constraints at SS
for corner in SS FF TT; do
    run_check "corner $corner func" HANDOFF_CHECK=corner HANDOFF_CORNER=$corner HANDOFF_MODE=func
done
run_check "corner SS shift" HANDOFF_CHECK=corner HANDOFF_CORNER=SS HANDOFF_MODE=shift

echo "handoff_check: $passed passed, $failed failed"
[ $failed -eq 0 ]
