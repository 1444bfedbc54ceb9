#!/usr/bin/env bash
# ===========================================================================
# proof_tbl_read.sh
# Proof that rex_cfg's tbl_read stuck high changes no output
# ===========================================================================
# proof_tbl_read.sh [RTL_DIR [OUT_DIR]]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="${1:-$root/rtl}"
out="${2:-$root/build/proofs/tbl_read}"
wrappers="$root/tests/proofs/tbl_read_wrappers.sv"
mkdir -p "$out"

# ---------------------------------------------------------------------------
# Mutant
# ---------------------------------------------------------------------------

# The mutant of the probe: '~req_write' stuck at 1 where a table access
# starts
grep -c '^ *tbl_read  <= ~req_write;$' "$rtl/rex_cfg.sv" | grep -qx 1 || {
  echo "FAIL proof_tbl_read: the assignment of tbl_read is not in $rtl/rex_cfg.sv"; exit 1; }
sed -e 's/^module rex_cfg$/module rex_cfg_mutant/' \
    -e 's/^\( *tbl_read  <= \)~req_write;$/\11'"'"'b1;/' "$rtl/rex_cfg.sv" > "$out/rex_cfg_mutant.sv"
grep -q "^module rex_cfg_mutant$" "$out/rex_cfg_mutant.sv" && grep -q "tbl_read  <= 1'b1;" "$out/rex_cfg_mutant.sv" || {
  echo "FAIL proof_tbl_read: mutant not written"; exit 1; }

sources=("$rtl/rex_pkg.sv" "$rtl/rex_sync.sv" "$rtl/rex_ahb_slave.sv" "$rtl/rex_cfg.sv" "$out/rex_cfg_mutant.sv")

# ---------------------------------------------------------------------------
# Step 1: rex_cfg against the mutant
# ---------------------------------------------------------------------------

# Every output but tbl_read is equal, and the mutant's tbl_read equals the
# original's tbl_read | tbl_write, from equal states on.
# The flag itself differs by design, so it is left unmatched and judged
# through tbl_flag alone.
printf '%s\n' tbl_read u_cfg.tbl_read > "$out/unmatched.txt"
cat > "$out/equiv.ys" <<YS
read_slang --top cfg_gold --top cfg_gate --single-unit --ignore-assertions ${sources[*]} $rtl/rex_clock_gate.sv $wrappers
proc
flatten -nocleanup
delete rex_cfg rex_cfg_mutant rex_clock_gate ICGx1_ASAP7_75t_R
opt_clean
async2sync
equiv_make -blacklist $out/unmatched.txt cfg_gold cfg_gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
YS
yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1 || {
  tail -n 20 "$out/equiv.log"; echo "FAIL proof_tbl_read: equivalence of rex_cfg and its mutant not proved"; exit 1; }
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$out/equiv.log" | tail -n 2

# ---------------------------------------------------------------------------
# Step 2: no table write to the window region
# ---------------------------------------------------------------------------

# tbl_read | tbl_write reaches every user of tbl_read but the window port,
# which takes tbl_read only with the window as the target. So the mutant is
# equivalent if no table write is under way with the window as the target.
# The hclk side of the slave is cut: its held access, request level, view of
# the core reset flag and hclk reset mark become free inputs in every cycle,
# which covers any relation of the two clocks.
cat > "$out/env.ys" <<YS
read_slang --top cfg_env --single-unit --ignore-assertions ${sources[*]} $rtl/rex_clock_gate.sv $wrappers
proc
flatten
cutpoint w:u_slave.held_write w:u_slave.held_addr w:u_slave.held_size w:u_slave.held_wdata w:u_slave.request \
    w:u_slave.core_in_reset w:u_slave.hclk_reset_mark
opt_clean
select -assert-none w:hclk %co:+[CLK] t:\$dff t:\$sdff t:\$dffe t:\$sdffe t:\$adff %u %u %u %u %i
async2sync
dffunmap
sat -tempinduct -prove bad 0 -prove lemma_flags 0 -prove lemma_busy 0 -set-init-zero -maxsteps 16 -verify
YS
yosys -q -l "$out/env.log" -s "$out/env.ys" > /dev/null 2>&1 || {
  tail -n 20 "$out/env.log"; echo "FAIL proof_tbl_read: a table write to the window region was not ruled out"; exit 1; }
grep -E "Induction step proven|SUCCESS|QED" "$out/env.log" | tail -n 2

# ---------------------------------------------------------------------------
# Step 3: the users of tbl_read
# ---------------------------------------------------------------------------

uses=$(grep -n 'tbl_read' "$rtl"/rex_engine.sv "$rtl"/rex_xbar.sv "$rtl"/rex_backtrack.sv "$rtl"/rex_window_port.sv \
  | grep -v -E 'input  logic +tbl_read,|logic +tbl_read;|\.tbl_read +\(tbl_read\),' || true)
expected='tbl_read && tbl_target == TBL_WINDOW|tbl_read && tbl_target == TBL_PROG|tbl_write \| tbl_read|tbl_gnt = tbl_read && !write|!write && !tbl_read|write \|\| tbl_read \|\| bt_req|else if \(tbl_read\)|tbl_write \| tbl_read \| fetch|\(tbl_write \| tbl_read\) \?'
if grep -v -E "$expected" <<< "$uses" | grep -q .; then
  grep -v -E "$expected" <<< "$uses"
  echo "FAIL proof_tbl_read: tbl_read has a user not covered by the proof"; exit 1
fi
echo "PASS proof_tbl_read: the mutant of tbl_read changes no output ($(wc -l <<< "$uses") uses checked)"
