#!/usr/bin/env bash
# ============================================================================
# sim_models.sh
# Simulation copies of the ASAP7 macro and ICG models
# ============================================================================
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
out="${1:-$root/build/sim_models}"

if [ -z "${FLOW_HOME:-}" ]; then
  echo "sim_models: FLOW_HOME is not set" >&2
  exit 1
fi
kit="$FLOW_HOME/platforms/asap7/verilog"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The kit models OR the write data into the old word. A rewritten table word
# must read back exactly, so the write becomes a plain store. The specify
# block goes too, because Icarus rejects its edge-sensitive full path.
for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  src="$kit/$ram.v"
  if [ ! -f "$src" ]; then
    echo "sim_models: missing $src" >&2
    exit 1
  fi
  sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      -e '/^ *specify/,/^ *endspecify/d' \
    "$src" > "$out/$ram.v"
  if ! grep -q 'mem\[addr_in\] <= wd_in;' "$out/$ram.v" \
     || grep -q '(wd_in) | (mem' "$out/$ram.v" \
     || grep -q 'specify' "$out/$ram.v"; then
    echo "sim_models: $ram not corrected" >&2
    exit 1
  fi
done

# ----------------------------------------------------------------------------
# Clock gate cells
# ----------------------------------------------------------------------------
# The kit cells take their delayed inputs from $setuphold, which a simulator
# without timing checks leaves undriven. The copy ties them to the pins and
# drops the specify block.
seq="$kit/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
if [ ! -f "$seq" ]; then
  echo "sim_models: missing $seq" >&2
  exit 1
fi
icg="$out/asap7_icg.v"
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch /,/^endprimitive/' "$seq" | head -n 14
  awk '
    /^module ICG/          { keep = 1 }
    keep && /^\tspecify/   { skip = 1 }
    keep && !skip          { print }
    keep && /^\tendspecify/ { skip = 0 }
    keep && /^endmodule/   { keep = 0; print "" }
  ' "$seq" | sed 's/^\twire delayed_ENA, delayed_SE, delayed_CLK;/\twire delayed_ENA = ENA, delayed_SE = SE, delayed_CLK = CLK;/'
} > "$icg"
if ! grep -q '^module ICGx1_ASAP7_75t_R' "$icg" \
   || ! grep -q '^primitive altos_latch' "$icg" \
   || grep -q 'specify' "$icg" \
   || [ "$(grep -c 'delayed_CLK = CLK' "$icg")" -ne "$(grep -c '^module ICG' "$icg")" ]; then
  echo "sim_models: clock gate models not extracted" >&2
  exit 1
fi

echo "sim_models: $(ls "$out" | wc -l) models in $out"
