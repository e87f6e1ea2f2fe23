#!/usr/bin/env bash
# Mutant proofs
#
# Usage: scripts/mutant_proofs.sh WORK [JOBS]
# Runs every proof in tests/mutants and every bad input in WORK, JOBS at a time (default 4),
# from the top of the checkout. A proof must end in PASS and a bad input in FAIL. A run that
# ends in neither (an error, a time-out, an undecided proof) fails the script.

set -uo pipefail
cd "$(dirname "$0")/.."
work=${1:?usage: scripts/mutant_proofs.sh WORK [JOBS]}
jobs=${2:-4}
root=$(pwd)
for tool in sby yices-smt2 yosys-abc; do
  command -v "$tool" >/dev/null || { echo "mutant-proofs: $tool is missing"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work/rtl"

# Write a copy of a proof's .sby with absolute paths, defines and other RTL
# make_sby SOURCE NAME DEFINES [RTL_FILE COPY]
make_sby() {
  local source=$1 name=$2 defines=$3 rtl_file=${4:-} copy=${5:-}
  sed -e "s#^\(rtl/\|tests/\)#$root/\1#" \
      -e "s|read_slang |read_slang $defines |" \
      "$source" > "$work/$name.sby"
  if [ -n "$rtl_file" ]; then
    sed -i "s|^$root/rtl/$rtl_file\$|$copy|" "$work/$name.sby"
    grep -q "^$copy\$" "$work/$name.sby" || { echo "mutant-proofs: $name.sby reads no $rtl_file"; exit 1; }
  fi
  grep -q "$root/" "$work/$name.sby" || { echo "mutant-proofs: $name.sby names no file"; exit 1; }
}

# Write a copy of an RTL file with one line changed
# bad_rtl NAME FILE FROM TO
bad_rtl() {
  local name=$1 file=$2 from=$3 to=$4
  mkdir -p "$work/rtl/$name"
  sed "s/$from/$to/" "rtl/$file" > "$work/rtl/$name/$file"
  if cmp -s "rtl/$file" "$work/rtl/$name/$file"; then
    echo "mutant-proofs: the line of $name is not in $file"
    exit 1
  fi
}

# Bad units: the records-replaced count steps without saturation (mutant 108 of ifd), the
# input unit takes beats during the SRAM clear, the lane enables of both parities load at
# every start, and the spectrogram adds the SPG word on a first frame too
bad_rtl replaced ifd_output.sv \
  'assign replaced_next = bump(count_records_replaced, end_replace);' \
  "assign replaced_next = count_records_replaced + 16'(end_replace);"
bad_rtl clear_beats ifd_input.sv \
  'assign beat = pin_valid \&\& !clear_active;' 'assign beat = pin_valid;'
bad_rtl any_parity ifd_csr.sv \
  '.enable      ((integ_start \&\& (integ_parity == 1'"'"'(copy))) || rst),' \
  '.enable      (integ_start || rst),'
bad_rtl first_add ifd_spectrogram.sv \
  'old_even_select <= ~compress_tag.first \& ~compress_tag.index\[0\];' \
  'old_even_select <= ~compress_tag.index[0];'

make_sby tests/mutants/apb.sby apb ""
make_sby tests/mutants/apb.sby apb_free_master "-D FREE_MASTER"
make_sby tests/mutants/output.sby output ""
make_sby tests/mutants/output.sby output_free_push "-D FREE_END_PUSH"
make_sby tests/mutants/output.sby output_replaced "" ifd_output.sv "$work/rtl/replaced/ifd_output.sv"
make_sby tests/mutants/input.sby input ""
make_sby tests/mutants/input.sby input_clear_beats "" ifd_input.sv "$work/rtl/clear_beats/ifd_input.sv"
make_sby tests/mutants/lane.sby lane ""
make_sby tests/mutants/lane.sby lane_free_stream "-D FREE_STREAM"
make_sby tests/mutants/lane.sby lane_free_enable "-D FREE_ENABLE"
make_sby tests/mutants/lane.sby lane_any_parity "" ifd_csr.sv "$work/rtl/any_parity/ifd_csr.sv"
make_sby tests/mutants/spectrogram.sby spectrogram ""
make_sby tests/mutants/spectrogram.sby spectrogram_free_stream "-D FREE_STREAM"
make_sby tests/mutants/spectrogram.sby spectrogram_free_codes "-D FREE_CODES"
make_sby tests/mutants/spectrogram.sby spectrogram_first_add "" \
  ifd_spectrogram.sv "$work/rtl/first_add/ifd_spectrogram.sv"
make_sby tests/mutants/correlation.sby correlation ""
make_sby tests/mutants/correlation.sby correlation_free_stream "-D FREE_STREAM"
make_sby tests/mutants/correlation.sby correlation_clear_beats "" \
  ifd_input.sv "$work/rtl/clear_beats/ifd_input.sv"
make_sby tests/mutants/csr.sby csr ""

# Runs: name, .sby, task, expected verdict
runs=(
  "apb apb.sby - PASS"
  "dump_lock output.sby dump_lock PASS"
  "replaced output.sby replaced PASS"
  "stream input.sby - PASS"
  "select_first lane.sby select_first PASS"
  "issue lane.sby issue PASS"
  "enable lane.sby enable PASS"
  "even_load lane.sby even_load PASS"
  "read_data spectrogram.sby read_data PASS"
  "codes spectrogram.sby codes PASS"
  "history_reset spectrogram.sby history_reset PASS"
  "subband_open correlation.sby subband_open PASS"
  "clear_write correlation.sby clear_write PASS"
  "request csr.sby request PASS"
  "apb_free_master apb_free_master.sby - FAIL"
  "dump_lock_free_push output_free_push.sby dump_lock FAIL"
  "replaced_mutant output_replaced.sby replaced FAIL"
  "stream_clear_beats input_clear_beats.sby - FAIL"
  "select_first_free_stream lane_free_stream.sby select_first FAIL"
  "issue_free_stream lane_free_stream.sby issue FAIL"
  "enable_any_parity lane_any_parity.sby enable FAIL"
  "even_load_free_enable lane_free_enable.sby even_load FAIL"
  "read_data_first_add spectrogram_first_add.sby read_data FAIL"
  "codes_free_stream spectrogram_free_stream.sby codes FAIL"
  "history_free_codes spectrogram_free_codes.sby history_reset FAIL"
  "subband_open_free_stream correlation_free_stream.sby subband_open FAIL"
  "clear_write_clear_beats correlation_clear_beats.sby clear_write FAIL"
  "request_fast_pclk csr.sby request_fast_pclk FAIL"
)

# Run one proof and leave its verdict in WORK/NAME.verdict
# check NAME SBY TASK EXPECTED
check() {
  local name=$1 sby_file=$2 task=$3 expected=$4 log=$work/$1.log verdict result start
  [ "$task" = - ] && task=
  start=$(date +%s)
  (cd "$work" && timeout 1200 sby -f -d "$name" "$sby_file" $task) > "$log" 2>&1
  verdict=$(grep -o 'DONE (\(PASS\|FAIL\)' "$log" | tail -1 | sed 's/DONE (//')
  if [ -z "$verdict" ]; then
    result="gave no verdict (see $log)"
  elif [ "$verdict" != "$expected" ]; then
    result="ended in $verdict, expected $expected (see $log)"
  else
    result="$verdict as expected"
  fi
  echo "$result" > "$work/$name.verdict"
  echo "mutant-proofs: $name $result, $(( $(date +%s) - start )) s"
}

for run in "${runs[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  check $run &
done
wait

status=0
for run in "${runs[@]}"; do
  set -- $run
  if ! grep -q "as expected" "$work/$1.verdict" 2>/dev/null; then
    echo "mutant-proofs: $1 $(cat "$work/$1.verdict" 2>/dev/null || echo 'left no verdict')"
    status=1
  fi
done
if [ $status -eq 0 ]; then
  echo "mutant-proofs: all ${#runs[@]} runs as expected"
else
  echo "mutant-proofs: FAIL"
fi
exit $status
