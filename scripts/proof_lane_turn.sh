#!/usr/bin/env bash
# ===========================================================================
# proof_lane_turn.sh
# Proof that lane 0's own-cycle turn changes no output
# ===========================================================================
# proof_lane_turn.sh [RTL_DIR [OUT_DIR]]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="$(cd "${1:-$root/rtl}" && pwd)"
out="${2:-$root/build/proofs/lane_turn}"
wrappers="$root/tests/proofs/turn_wrappers.sv"
mkdir -p "$out"
out="$(cd "$out" && pwd)"

# ---------------------------------------------------------------------------
# Mutant
# ---------------------------------------------------------------------------

# The mutant of the probe: the term ~own_cycle of the turning flag stuck at 1
# in context 0. The netlist shares that term with context 1's own_cycle, so
# the probe names it so. Only lane 0 is mutated, and the sub-block is that
# lane.
turn_line='^        turning <= ~own_cycle & forward & next_end & next_match;$'
for pattern in "$turn_line" '^module rex_lane$'; do
  grep -c -- "$pattern" "$rtl/rex_lane.sv" | grep -qx 1 || {
    echo "FAIL proof_lane_turn: '$pattern' is not in $rtl/rex_lane.sv exactly once"; exit 1; }
done
sed -e 's/^module rex_lane$/module rex_lane_mutant/' \
    -e "s/$turn_line/        turning <= (~own_cycle | (context_index == 0)) \& forward \& next_end \& next_match;/" \
    "$rtl/rex_lane.sv" > "$out/rex_lane_mutant.sv"
grep -q '^        turning <= (~own_cycle | (context_index == 0)) & forward & next_end & next_match;$' "$out/rex_lane_mutant.sv" \
  && [ "$(diff "$rtl/rex_lane.sv" "$out/rex_lane_mutant.sv" | grep -c '^[<>]')" = 4 ] || {
  echo "FAIL proof_lane_turn: mutant not written"; exit 1; }

sources=("$rtl/rex_pkg.sv" "$rtl/rex_lane.sv" "$out/rex_lane_mutant.sv" "$wrappers")

# Runs one sby proof by k-induction; $1 top, $2 depth in cycles
run_sby() {
  cat > "$out/$1.sby" <<SBY
[options]
mode prove
depth $2

[engines]
smtbmc yices

[script]
read_slang --top $1 --single-unit $(for file in "${sources[@]}"; do printf '%s ' "$(basename "$file")"; done)
prep -top $1

[files]
$(printf '%s\n' "${sources[@]}")
SBY
  rm -rf "${out:?}/$1"
  timeout 1800 sby -f "$out/$1.sby" > "$out/$1.log" 2>&1 || true
  grep -q 'DONE (PASS, rc=0)' "$out/$1.log" && grep -q 'successful proof by k-induction' "$out/$1.log"
}

# ---------------------------------------------------------------------------
# Step 1: the mutant against rex_lane
# ---------------------------------------------------------------------------

# Every register and output of the two lanes stays equal from one state on,
# for any inputs, as long as the original never has context 0 forward in its
# own cycle with a pass end and a match (own_turn)
run_sby turn_pair 2 || {
  grep -E 'failed assertion|summary' "$out/turn_pair.log" | tail -n 5
  echo "FAIL proof_lane_turn: the mutant differs from rex_lane outside own_turn"; exit 1; }
grep -E 'summary: successful proof|Elapsed clock' "$out/turn_pair.log"

# ---------------------------------------------------------------------------
# Step 2: own_turn never rises
# ---------------------------------------------------------------------------

# rex_lane alone, with the parity register of rex_dispatch and the facts of
# turn_env on context 0's job, by k-induction over six cycles
run_sby turn_env 6 || {
  grep -E 'failed assertion|summary' "$out/turn_env.log" | tail -n 5
  echo "FAIL proof_lane_turn: own_turn not proved unreachable"; exit 1; }
grep -E 'summary: successful proof|Elapsed clock' "$out/turn_env.log"
echo "asserts proved: $(sed -n '/^module turn_env/,/^endmodule/p' "$wrappers" | grep -c 'assert (')," \
  "facts assumed: $(sed -n '/^module turn_env/,/^endmodule/p' "$wrappers" | grep -c 'assume (')"

# ---------------------------------------------------------------------------
# Step 3: the lane's inputs in rex_engine
# ---------------------------------------------------------------------------

# The parity comes from rex_dispatch's register as turn_env models it, and
# the bytes received from intake's job table
grep -A 6 -E '^  always_ff @\(posedge clk\) begin$' "$rtl/rex_dispatch.sv" | tr -s ' \n' ' ' \
  | grep -q 'if (rst) begin phase <= 1'"'"'b0; end else begin phase <= ~phase; end' \
  && [ "$(grep -c -E '^ *phase <=' "$rtl/rex_dispatch.sv")" = 2 ] \
  && grep -q -E '^  output logic +phase,$' "$rtl/rex_dispatch.sv" \
  && [ "$(grep -c -E '\.phase +\(phase\)' "$rtl/rex_engine.sv")" -ge 2 ] \
  && grep -q -E '^    rex_lane u_lane \($' "$rtl/rex_engine.sv" \
  && [ "$(grep -c -E '\.job_avail +\(job_avail\),' "$rtl/rex_engine.sv")" = 3 ] \
  && [ "$(grep -c -E '\.job_closed +\(job_closed\),' "$rtl/rex_engine.sv")" = 4 ] || {
  echo "FAIL proof_lane_turn: the lane's inputs in rex_engine are not as the proof takes them"; exit 1; }
echo "PASS proof_lane_turn: the own-cycle turn changes no output, given the facts of dispatch and intake that turn_env assumes"
