#!/usr/bin/env bash
# Equivalence of cre_merge with its form before the gate enables were registered: eqy proves every
# partition but the 28 storage and head gate enables, and SymbiYosys proves by induction that each
# of those equals the enable of the earlier form. Usage: merge_proof.sh WORK [GATE_FILE]
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
work=$1
gate=${2:-$root/rtl/top/cre_merge.sv}
base=22b61fa

rm -rf "$work"
mkdir -p "$work"
cp "$root"/formal/merge.eqy "$root"/formal/merge_enables.sby "$root"/formal/icg_blackbox.v \
  "$root"/formal/icg_clock.v "$root"/rtl/common/cre_clock_gate.sv "$root"/rtl/top/cre_result_buffer.sv "$work"
cp "$gate" "$work/cre_merge.sv"
git -C "$root" show "$base:rtl/top/cre_merge.sv" > "$work/gold_cre_merge.sv"
cd "$work"

eqy_rc=0
eqy -j 4 merge.eqy > eqy.log 2>&1 || eqy_rc=$?
sby_rc=0
sby -f merge_enables.sby > sby.log 2>&1 || sby_rc=$?

grep -q "summary: Elapsed clock time" eqy.log || { echo "merge proof: eqy did not finish (rc $eqy_rc)"; exit 1; }
sed -n 's/.*Failed to prove equivalence of partition //p' eqy.log | sort > unproven.txt
for port in 0 1 2 3; do
  for entry in 0 1 2 3 4 5; do
    echo "cre_merge.g_port.$port.g_entry.$entry.u_gate.enable"
  done
  echo "cre_merge.g_port.$port.u_head_gate.enable"
done | sort > enables.txt
if ! cmp -s unproven.txt enables.txt; then
  echo "merge proof: FAIL, eqy leaves partitions other than the gate enables unproven:"
  comm -23 unproven.txt enables.txt
  exit 1
fi
if [ "$sby_rc" != 0 ] || ! grep -q "DONE (PASS" sby.log; then
  echo "merge proof: FAIL, the gate enables differ from the earlier form (sby rc $sby_rc, $work/sby.log)"
  exit 1
fi
echo "merge proof: PASS, $(grep -c . enables.txt) gate enables by induction, every other partition by eqy"
