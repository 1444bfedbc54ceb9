#!/usr/bin/env bash
# ==============================================================================
# reset_term.sh : reset-gated outputs of a layout against a reference layout
# ==============================================================================
#
# scripts/reset_term.sh REFERENCE_DIR RESULTS_DIR [TOLERANCE_PS], with
# PLATFORM_DIR and SDC set. Each folder holds a 6_final.odb and 6_final.spef.

set -uo pipefail

reference=${1:?reference results folder}
results=${2:?results folder}
tolerance=${3:-2.0}
threads=${NUM_CORES:-4}

figures() {
  ODB=$1/6_final.odb SPEF=$1/6_final.spef REX_MODE=func \
    timeout 900 openroad -no_init -no_splash -threads "$threads" -exit scripts/reset_term.tcl 2>&1 |
    grep -E '^(FIGURE|reset_term:)'
}

before=$(figures "$reference")
after=$(figures "$results")
echo "reference $reference"
echo "$before"
echo "layout $results"
echo "$after"
if ! grep -q 'reset_term: PASS' <<< "$before" || ! grep -q 'reset_term: PASS' <<< "$after"; then
  echo "FAIL reset_term: a layout could not be timed"
  exit 1
fi

python3 - "$tolerance" "$before" "$after" <<'PYTHON'
import sys
tolerance = float(sys.argv[1])
def read(text):
    return {line.split()[1]: float(line.split()[2]) for line in text.splitlines() if line.startswith("FIGURE")}
before, after = read(sys.argv[2]), read(sys.argv[3])
names = ("job_ready_arrival_ps", "res_valid_arrival_ps")
if any(name not in before or name not in after for name in names):
    print("FAIL reset_term: figures missing")
    sys.exit(1)
deltas = {name: after[name] - before[name] for name in names}
worst = max(abs(value) for value in deltas.values())
verdict = "PASS" if worst <= tolerance else "FAIL"
print(f"{verdict} reset_term: job_ready {after[names[0]]:.1f} ps ({deltas[names[0]]:+.1f}), "
      f"res_valid {after[names[1]]:.1f} ps ({deltas[names[1]]:+.1f}) against the reference, within {tolerance}")
sys.exit(0 if verdict == "PASS" else 1)
PYTHON
