#!/usr/bin/env bash
# ============================================================================
# reset_x.sh
# Four-state reset simulation of rex_engine in Icarus
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
design="${DESIGN_JSON:-$root/design.json}"
out="${RESET_X_OUT:-$root/build/reset_x}"

fail() {
  echo "reset_x: FAIL: $*" >&2
  exit 1
}

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "$design not found"
bench="${RESET_X_TB:-$root/tb/reset_x_tb.sv}"
[ -f "$bench" ] || fail "$bench not found"

# RTL files as design.json lists them, relative to its folder. A patched
# copy's design.json names its files from the project's root instead.
mapfile -t files < <(python3 - "$design" "$root" <<'EOF'
import json, os, sys
path, root = sys.argv[1], sys.argv[2]
for name in json.load(open(path))["files"]:
    local = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(path)), name))
    print(local if os.path.exists(local) else os.path.normpath(os.path.join(root, name)))
EOF
)
[ "${#files[@]}" -gt 0 ] || fail "no RTL files in $design"
for f in "${files[@]}"; do
  [ -f "$f" ] || fail "missing $f"
done

mkdir -p "$out"
"$root/scripts/sim_models.sh" "$out/sim_models" > /dev/null || fail "simulation models not prepared"

if ! iverilog -g2012 -s reset_x_tb -o "$out/reset_x.vvp" \
     "$bench" "${files[@]}" "$out"/sim_models/*.v > "$out/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$out/compile.log" | head -n 30 >&2 || true
  fail "compile failed, see $out/compile.log"
fi

# From power-up with both resets, and with each reset alone first
status=0
for first in both core hclk; do
  log="$out/run_$first.log"
  if ! timeout 60 vvp -n "$out/reset_x.vvp" "+first=$first" > "$log" 2>&1; then
    echo "reset_x: simulation with +first=$first did not finish" >&2
    status=1
  fi
  if grep -q 'RESET_X FAIL' "$log" || ! grep -q '^RESET_X PASS' "$log"; then
    grep 'RESET_X' "$log" | head -n 6 >&2 || true
    echo "reset_x: +first=$first failed" >&2
    status=1
  else
    grep '^RESET_X PASS' "$log"
  fi
done

[ "$status" -eq 0 ] || fail "a control output is unknown after a reset"
echo "reset_x: PASS"
