#!/usr/bin/env bash
# ==============================================================================
# eco2_reset_proof.sh : ERR_COUNT's reset net against the released reset tree
# ==============================================================================
#
# scripts/eco2_reset_proof.sh NETLIST PATCH_NET TREE_NET, with FLOW_HOME set.
# Proves with Yosys that the two nets of the flat netlist carry the same
# function of the ports and flop outputs, test_mode included, which sign-off's
# equivalence holds at 0.

set -uo pipefail

netlist=${1:?netlist}
patch_net=${2:?patch net}
tree_net=${3:?tree net}
libs=${FLOW_HOME:?set FLOW_HOME}/platforms/asap7/lib/NLDM
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

[[ -r $netlist ]] || { echo "FAIL eco2_reset_proof: no netlist $netlist"; exit 1; }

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
cat >> "$script" <<YOSYS
read_verilog $netlist
hierarchy -top rex_engine
flatten
delete t:fakeram_256x128 t:fakeram_256x64 t:fakeram7_256x32 t:ICG*
async2sync
sat -seq 1 -prove $patch_net $tree_net -verify -show-ports
YOSYS

if timeout 1800 yosys -q -l "$work/proof.log" -s "$script" > /dev/null 2>&1; then
  grep -E 'SAT proof finished|QED' "$work/proof.log" | head -n 2
  echo "PASS eco2_reset_proof: $patch_net equals $tree_net for every input"
  exit 0
fi
grep -E 'ERROR|failed|FAIL' "$work/proof.log" | head -n 5
echo "FAIL eco2_reset_proof: $patch_net and $tree_net not proved equal"
exit 1
