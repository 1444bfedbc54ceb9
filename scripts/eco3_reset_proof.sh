#!/usr/bin/env bash
# ==============================================================================
# eco3_reset_proof.sh : hclk reset term against the hresetn pin
# ==============================================================================
#
# scripts/eco3_reset_proof.sh NETLIST LOW_NET HIGH_NET, with FLOW_HOME set.
# Proves with Yosys that LOW_NET equals hresetn and HIGH_NET its inverse for
# every value of the other ports and flop outputs, test_mode included, which
# sign-off's equivalence holds at 0.

set -uo pipefail

netlist=${1:?netlist}
low_net=${2:?active-low net}
high_net=${3:?active-high net}
libs=${FLOW_HOME:?set FLOW_HOME}/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[[ -r $netlist ]] || { echo "FAIL eco3_reset_proof: no netlist $netlist"; exit 1; }

# Cell functions from the kit's TT views of every family in use
script=$work/proof.ys
for lib in "$libs"/asap7sc7p5t_*_TT_nldm_*.lib*; do
  case $lib in *FAKE*) continue ;; esac
  case $lib in
    *.gz) gunzip -c "$lib" > "$work/$(basename "$lib" .gz)"; lib=$work/$(basename "$lib" .gz) ;;
  esac
  echo "read_liberty -ignore_miss_func -ignore_miss_dir -ignore_miss_data_latch $lib" >> "$script"
done
for ram in fakeram_256x128 fakeram_256x64 fakeram7_256x32; do
  echo "read_liberty -lib $libs/$ram.lib" >> "$script"
done

# Each pin value alone, every other input free
cat >> "$script" <<YOSYS
read_verilog $netlist
hierarchy -top rex_engine
flatten
delete t:fakeram_256x128 t:fakeram_256x64 t:fakeram7_256x32 t:ICG*
async2sync
sat -seq 1 -set hresetn 0 -prove $low_net 0 -verify
sat -seq 1 -set hresetn 1 -prove $low_net 1 -verify
sat -seq 1 -set hresetn 0 -prove $high_net 1 -verify
sat -seq 1 -set hresetn 1 -prove $high_net 0 -verify
YOSYS

if timeout 1800 yosys -q -l "$work/proof.log" -s "$script" > /dev/null 2>&1; then
  proved=$(grep -c 'SAT proof finished - no model found: SUCCESS' "$work/proof.log")
  if [[ $proved -eq 4 ]]; then
    echo "PASS eco3_reset_proof: $low_net equals hresetn and $high_net its inverse, 4 of 4 proofs"
    exit 0
  fi
  echo "FAIL eco3_reset_proof: $proved of 4 proofs finished"
  exit 1
fi
grep -E 'ERROR|failed|FAIL' "$work/proof.log" | head -n 5
echo "FAIL eco3_reset_proof: $low_net and $high_net not proved against hresetn"
exit 1
