#!/usr/bin/env bash
# ===========================================================================
# proof_pack_class.sh
# Proof that intake's pack_class reload changes no output
# ===========================================================================
# proof_pack_class.sh [RTL_DIR [OUT_DIR]]
set -euo pipefail

root="$(cd "$(dirname "$0")/.." && pwd)"
rtl="$(cd "${1:-$root/rtl}" && pwd)"
out="${2:-$root/build/proofs/pack_class}"
wrappers="$root/tests/proofs/pack_class_wrappers.sv"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/fakeram_256x64.v"
mkdir -p "$out"
out="$(cd "$out" && pwd)"

# ---------------------------------------------------------------------------
# Mutant
# ---------------------------------------------------------------------------

# The mutant of the probe: beat_valid stuck at 1 as the condition of the
# packing loop, for pack_class only. Its two assignments leave the guarded
# block for a block of their own without the condition.
load_line='^          pack_class\[position\] <= lane_class\[position % 4\];$'
clear_line="^          pack_class\[position\] <= 4'd0;$"
for pattern in "$load_line" "$clear_line" '^  assign word_done = ' '^module rex_intake$'; do
  grep -c -- "$pattern" "$rtl/rex_intake.sv" | grep -qx 1 || {
    echo "FAIL proof_pack_class: '$pattern' is not in $rtl/rex_intake.sv exactly once"; exit 1; }
done
sed -e 's/^module rex_intake$/module rex_intake_mutant/' \
    -e "/$load_line/d" \
    -e "/$clear_line/d" \
    -e '/^  assign word_done = /i\
  always_ff @(posedge clk) begin\
    for (int position = 0; position < 16; position++) begin\
      if (group == 2'"'"'(position / 4)) begin\
        pack_class[position] <= lane_class[position % 4];\
      end else if (group == 2'"'"'d0) begin\
        pack_class[position] <= 4'"'"'d0;\
      end\
    end\
  end\
' "$rtl/rex_intake.sv" > "$out/rex_intake_mutant.sv"
[ "$(grep -c 'pack_class\[position\] <=' "$out/rex_intake_mutant.sv")" = 2 ] \
  && [ "$(diff "$rtl/rex_intake.sv" "$out/rex_intake_mutant.sv" | grep -c '^[<>]')" = 14 ] || {
  echo "FAIL proof_pack_class: mutant not written"; exit 1; }

sources=("$rtl/rex_pkg.sv" "$rtl/rex_intake.sv" "$out/rex_intake_mutant.sv" "$rtl/rex_class_map.sv"
         "$rtl/rex_cfg.sv" "$rtl/rex_clock_gate.sv" "$wrappers")

# Runs one sby proof; $1 name, $2 options, $3 top, $4 extra script lines
run_sby() {
  cat > "$out/$1.sby" <<SBY
[options]
mode prove
$2

[engines]
smtbmc yices

[script]
read_slang --top $3 --single-unit $(for file in "${sources[@]}"; do printf '%s ' "$(basename "$file")"; done)
$4

[files]
$(printf '%s\n' "${sources[@]}")
SBY
  rm -rf "${out:?}/$1"
  timeout 1800 sby -f "$out/$1.sby" > "$out/$1.log" 2>&1 || true
  grep -q 'DONE (PASS, rc=0)' "$out/$1.log" && grep -q 'successful proof by k-induction' "$out/$1.log"
}

# ---------------------------------------------------------------------------
# Step 1: class map against a map with a write enable
# ---------------------------------------------------------------------------

# The word clock gates become latches and AND gates, and the clock toggles at
# every solver step, so that the gated flops are judged as built. scan_en is
# 0, the functional mode.
cat > "$out/map_top.v" <<'VERILOG'
module map_top (input write, input [4:0] index, input [31:0] wdata, input [31:0] lookup_byte);
  reg clk = 1'b0;
  always @($global_clock) clk <= !clk;
  class_map_check u_check (.clk(clk), .write(write), .index(index), .wdata(wdata), .lookup_byte(lookup_byte));
endmodule
VERILOG
sources+=("$out/map_top.v")
run_sby class_map "depth 4
multiclock on" class_map_check "read_verilog -formal map_top.v
hierarchy -top map_top
prep -top map_top" || {
  grep -E 'failed assertion|summary' "$out/class_map.log" | tail -n 5
  echo "FAIL proof_pack_class: class map not proved equal to its enable model"; exit 1; }
unset 'sources[-1]'
grep -E 'summary: successful proof|Elapsed clock' "$out/class_map.log"

# ---------------------------------------------------------------------------
# Step 2: the mutant against rex_intake with class_reload
# ---------------------------------------------------------------------------

# Every output but the class word is the original's, and the class word is
# class_reload's, from equal states on. class_reload's word takes the name of
# the mutant's register so that the two are matched.
printf '%s\n' u_intake.cls_write_data > "$out/unmatched.txt"
cat > "$out/equiv.ys" <<YS
read_slang --top intake_mutant --top intake_reload --single-unit --ignore-assertions ${sources[*]}
proc
flatten -nocleanup
opt_clean
select -assert-count 1 intake_reload/w:u_reload.word
select -assert-none intake_reload/w:u_intake.pack_class
cd intake_reload
rename u_reload.word u_intake.pack_class
cd
equiv_make -blacklist $out/unmatched.txt intake_mutant intake_reload equiv
hierarchy -top equiv
equiv_simple -seq 2
equiv_induct -seq 2
equiv_status -assert
YS
yosys -q -l "$out/equiv.log" -s "$out/equiv.ys" > /dev/null 2>&1 || {
  tail -n 20 "$out/equiv.log"; echo "FAIL proof_pack_class: the mutant is not rex_intake with class_reload"; exit 1; }
grep -E "Found [0-9]+ \\\$equiv cells|Of those cells [0-9]+ are proven" "$out/equiv.log" | tail -n 2

# ---------------------------------------------------------------------------
# Step 3: class_reload against pack_class where a word is written
# ---------------------------------------------------------------------------

# rex_intake, rex_cfg and the enable model of the class map, with the
# invariants of pack_model proved along by k-induction over five cycles
run_sby pack_model "depth 5" pack_model "prep -top pack_model
select -assert-none t:\$dlatch
select -assert-none t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$adff t:\$ff %u %u %u %u %u w:clk %co:+[CLK] %d" || {
  grep -E 'failed assertion|Assert failed|summary' "$out/pack_model.log" | tail -n 6
  echo "FAIL proof_pack_class: class_reload equal to pack_class at every write not proved"; exit 1; }
grep -E 'summary: successful proof|Elapsed clock' "$out/pack_model.log"
echo "asserts proved: $(grep -c 'assert (' <(sed -n '/^module pack_model/,/^endmodule/p' "$wrappers"))"

# ---------------------------------------------------------------------------
# Step 4: the users of the class word
# ---------------------------------------------------------------------------

# pack_class reaches only cls_write_data, which reaches only the class RAM's
# write data, and the kit's RAM model reads that only under we_in
expect() {
  local file="$1" word="$2" allowed="$3" found
  found=$(grep -n -w -- "$word" "$file" | grep -v -E "$allowed" || true)
  if [ -n "$found" ]; then
    echo "$found"; echo "FAIL proof_pack_class: $word in $(basename "$file") has a use not covered by the proof"; exit 1
  fi
}
expect "$rtl/rex_intake.sv"     pack_class     'logic \[15:0\]\[3:0\] +pack_class;|pack_class\[position\] <=|assign cls_write_data = pack_class;'
expect "$rtl/rex_intake.sv"     cls_write_data 'output logic \[63:0\] +cls_write_data,|assign cls_write_data = pack_class;'
expect "$rtl/rex_engine.sv"     cls_write_data 'logic \[63:0\] cls_write_data;|\.cls_write_data \(cls_write_data\),|\.write_data \(cls_write_data\),'
expect "$rtl/rex_class_port.sv" write_data     'input  logic \[63:0\] write_data,|assign ram_wd   = write_data;'
expect "$rtl/rex_engine.sv"     cls_wd         'logic \[63:0\] cls_wd;|\.ram_wd +\(cls_wd\)|\.wd +\(cls_wd\),'
grep -q 'assign ram_we   = write;' "$rtl/rex_class_port.sv" \
  && grep -q -E '\.we +\(cls_we\),' "$rtl/rex_engine.sv" \
  && grep -q -E '\.ram_we +\(cls_we\),' "$rtl/rex_engine.sv" \
  && grep -q -E '\.write +\(cls_write\),' "$rtl/rex_engine.sv" \
  && grep -q -E '\.wd_in +\(wd\),' "$rtl/rex_sram_256x64.sv" \
  && grep -A 2 -E '^ *else if \(we_in\)' "$kit" | grep -q 'mem\[addr_in\] <= (wd_in)' \
  && [ "$(grep -w wd_in "$kit" | grep -c -v setuphold)" = 3 ] || {
  echo "FAIL proof_pack_class: the class RAM's write data is not used as the proof takes it"; exit 1; }

# The sub-block's wiring in rex_engine
for line in '\.write +\(class_map_write\),' '\.lookup_byte +\(lookup_byte\),' '\.lookup_class +\(lookup_class\)' \
            '\.intake_idle +\(intake_idle\),' '\.idle +\(intake_idle\)' '\.class_map_write \(class_map_write\),'; do
  grep -q -E "$line" "$rtl/rex_engine.sv" || {
    echo "FAIL proof_pack_class: '$line' not in rex_engine.sv"; exit 1; }
done
echo "PASS proof_pack_class: the reload of pack_class changes no output"
