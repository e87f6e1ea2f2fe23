#!/usr/bin/env bash
# The proofs behind the three mutants that survive the testbench, and the
# bad inputs that each must fail on
#
# Usage: scripts/mutant_proofs.sh WORK
# Runs, from the top of the checkout, in WORK:
#   apb        tests/mutants/apb.sby (mutant 91), must pass
#   dump_lock  task dump_lock of tests/mutants/output.sby (mutant 101), must pass
#   replaced   task replaced of tests/mutants/output.sby (mutant 107), must pass
#   apb_free_master      apb.sby with FREE_MASTER: a master that keeps penable
#                        high after pready, must fail
#   dump_lock_free_push  dump_lock with FREE_END_PUSH: end records queued
#                        during a dump, must fail
#   replaced_mutant      replaced on a copy of ifd_output.sv whose
#                        records-replaced count does not saturate, must fail
# A proof that ends neither in PASS nor in FAIL (an error, a time-out, an
# undecided induction) fails the script.

set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:?usage: scripts/mutant_proofs.sh WORK}
root=$(pwd)
for tool in sby yices-smt2; do
  command -v "$tool" >/dev/null || { echo "mutant-proofs: $tool is missing"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work"

# Write a copy of a proof's .sby with absolute paths, a define and other RTL
# make_sby SOURCE NAME DEFINE OUTPUT_RTL
make_sby() {
  local source=$1 name=$2 define=$3 output_rtl=$4
  sed -e "s#^\(rtl/\|tests/\)#$root/\1#" \
      -e "s|read_slang |read_slang $define |" \
      "$source" > "$work/$name.sby"
  if [ -n "$output_rtl" ]; then
    sed -i "s|$root/rtl/ifd_output.sv|$output_rtl|" "$work/$name.sby"
  fi
  grep -q "$root/" "$work/$name.sby" || { echo "mutant-proofs: $name.sby names no file"; exit 1; }
}

# The mutated output unit for 107: the count steps without saturation
mkdir -p "$work/mutant_107"
mutant_rtl=$work/mutant_107/ifd_output.sv
sed 's/assign replaced_next = bump(count_records_replaced, end_replace);/assign replaced_next = count_records_replaced + 16'"'"'(end_replace);/' \
  rtl/ifd_output.sv > "$mutant_rtl"
if cmp -s rtl/ifd_output.sv "$mutant_rtl"; then
  echo "mutant-proofs: the records-replaced step is not where the mutant expects it"
  exit 1
fi

make_sby tests/mutants/apb.sby apb "" ""
make_sby tests/mutants/apb.sby apb_free_master "-D FREE_MASTER" ""
make_sby tests/mutants/output.sby output "" ""
make_sby tests/mutants/output.sby output_free_push "-D FREE_END_PUSH" ""
make_sby tests/mutants/output.sby output_mutant "" "$mutant_rtl"

status=0
# check NAME SBY TASK EXPECTED
check() {
  local name=$1 sby_file=$2 task=$3 expected=$4 log=$work/$1.log verdict
  (cd "$work" && timeout 600 sby -f -d "$name" "$sby_file" $task) > "$log" 2>&1
  verdict=$(grep -o 'DONE (\(PASS\|FAIL\)' "$log" | tail -1 | sed 's/DONE (//')
  if [ -z "$verdict" ]; then
    echo "mutant-proofs: $name gave no verdict (see $log)"
    status=1
  elif [ "$verdict" != "$expected" ]; then
    echo "mutant-proofs: $name ended in $verdict, expected $expected (see $log)"
    status=1
  else
    echo "mutant-proofs: $name $verdict as expected"
  fi
}

check apb apb.sby "" PASS
check dump_lock output.sby dump_lock PASS
check replaced output.sby replaced PASS
check apb_free_master apb_free_master.sby "" FAIL
check dump_lock_free_push output_free_push.sby dump_lock FAIL
check replaced_mutant output_mutant.sby replaced FAIL
exit $status
