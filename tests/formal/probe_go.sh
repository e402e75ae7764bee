#!/usr/bin/env bash
set -euo pipefail

patch_file=${1:-tests/formal/probe_go.patch}
work=build/ownchecks/probe_go_$(basename "$patch_file" .patch)
start=$(date +%s)
rm -rf "$work"
mkdir -p "$work/copy/rtl"

# MUTANT
cp rtl/vsa_sequencer.sv "$work/copy/rtl/"
patch -s -d "$work/copy" -p1 < "$patch_file" \
  || { echo "probe_go: FAIL, $patch_file does not apply"; exit 1; }

# EQUIVALENCE OF EVERY OTHER SIGNAL
# unit_final is left out of the matching, so the two registers stay apart.
# Every other signal of the same name must be proved equal by induction, and
# the proven pairs are then merged into one copy.
echo unit_final > "$work/unmatched.txt"
cat > "$work/equiv.ys" <<YS
read_verilog -sv rtl/vsa_sequencer.sv
prep -top vsa_sequencer
rename vsa_sequencer gold
design -stash gold
read_verilog -sv $work/copy/rtl/vsa_sequencer.sv
prep -top vsa_sequencer
rename vsa_sequencer gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
setundef -zero -init
equiv_make -blacklist $work/unmatched.txt gold gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
equiv_remove
opt_clean
expose w:unit_final_gold w:unit_final_gate w:phase_gold
rename equiv merged
write_verilog -noattr $work/merged.v
YS
yosys -q -l "$work/equiv.log" "$work/equiv.ys" > /dev/null 2>&1 || true
grep -E "proven and|Unproven" "$work/equiv.log" | head -5 || true
grep -q " 0 are unproven" "$work/equiv.log" && test -s "$work/merged.v" \
  || { echo "probe_go: FAIL, signals other than unit_final differ in $(( $(date +%s) - start )) s"; exit 1; }

# UNIT_FINAL WHERE IT IS READ
# Registers start at zero and rst_n is low in the first cycle. PDR proves the
# properties in every reachable state, not up to a depth.
cat > "$work/unit_final.sby" <<SBY
[options]
mode prove

[engines]
abc pdr

[script]
read_verilog merged.v
read_verilog -sv -formal unit_final_check.sv
prep -top unit_final_check
setundef -zero -init

[files]
$PWD/$work/merged.v
$PWD/tests/formal/unit_final_check.sv
SBY
timeout 600 sby -f -d "$work/unit_final" "$work/unit_final.sby" > "$work/sby.log" 2>&1 || true
grep -E "summary: (engine|  failed)|DONE" "$work/sby.log" | tail -4 || true

if grep -q "DONE (PASS" "$work/sby.log"; then
  echo "probe_go: equivalent at the sequencer's outputs as the band reads them, proved in $(( $(date +%s) - start )) s"
else
  echo "probe_go: FAIL, unit_final not proved in $(( $(date +%s) - start )) s"
  exit 1
fi
