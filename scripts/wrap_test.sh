#!/usr/bin/env bash
# Integration number wrap and count saturation test

set -euo pipefail

fail() {
  echo "wrap_test.sh: FAIL, $*"
  exit 1
}

usage() {
  echo "usage: scripts/wrap_test.sh WORK [+PLUSARG ...]"
  exit 2
}

[ $# -ge 1 ] || usage
case "$1" in
  -*) usage ;;
esac
WORK=$(realpath -m "$1")
shift

cd "$(dirname "$0")/.."

# Check the tools and sources
for tool in verilator make g++ python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

# Pick the design description
# The bench checks the lane count in the ID register, so it is given with the top.
DESIGN=${IFD_DESIGN:-ifd}
case "$DESIGN" in
  ifd) DESCRIPTION=design.json; LANES=1 ;;
  ifd2) DESCRIPTION=designs/ifd2.json; LANES=2 ;;
  *) fail "IFD_DESIGN must be ifd or ifd2, not $DESIGN" ;;
esac

RTL_DIR=${RTL_DIR:-rtl}
BENCH=tests/wrap/ifd_wrap_tb.sv
MODELS="sim/ICGx1_ASAP7_75t_L.sv sim/fakeram_256x128.sv sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv"

[ -f "$DESCRIPTION" ] || fail "missing $DESCRIPTION"
TOP=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$DESCRIPTION") ||
  fail "cannot read the top of $DESCRIPTION"
[ "$TOP" = "$DESIGN" ] || fail "$DESCRIPTION describes $TOP, not $DESIGN"
RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESCRIPTION") ||
  fail "cannot read the file list of $DESCRIPTION"
RTL_FILES=$(for file in $RTL_FILES; do echo "$RTL_DIR/${file#rtl/}"; done)
for file in $BENCH $MODELS $RTL_FILES; do
  [ -f "$file" ] || fail "missing $file"
done

# Clear the work folder, never one that this script did not make
if [ -d "$WORK" ] && [ -n "$(ls -A "$WORK")" ] && [ ! -f "$WORK/.wrap_test" ]; then
  fail "$WORK is not empty and was not made by wrap_test.sh"
fi
rm -rf "$WORK"
mkdir -p "$WORK"
touch "$WORK/.wrap_test"

# Build
# The build uses two jobs and the model one thread, to leave the machine to the flow.
echo "wrap_test.sh: building $(echo $RTL_FILES | wc -w) files from $RTL_DIR with Verilator in $WORK"
start=$SECONDS
status=0
timeout 1800 verilator --binary --timing -j 2 --timescale 1ns/1ps \
  --top-module ifd_wrap_tb -Mdir "$WORK/obj" -o ifd_wrap_tb -DIFD_TOP="$DESIGN" -DIFD_LANES="$LANES" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  $BENCH $RTL_FILES $MODELS > "$WORK/build.log" 2>&1 || status=$?
if [ "$status" -ne 0 ]; then
  grep -E '%(Error|Warning)' "$WORK/build.log" | head -20 || tail -20 "$WORK/build.log"
  [ "$status" -ne 124 ] || fail "build timed out"
  fail "build failed, see $WORK/build.log"
fi
[ -x "$WORK/obj/ifd_wrap_tb" ] || fail "Verilator wrote no executable"
echo "wrap_test.sh: built in $((SECONDS - start)) s"

# Simulate
TIME_LIMIT=${TIME_LIMIT:-1500}
echo "wrap_test.sh: simulating, time limit $TIME_LIMIT s"
start=$SECONDS
status=0
timeout "$TIME_LIMIT" "$WORK/obj/ifd_wrap_tb" "$@" 2>&1 | tee "$WORK/sim.log" || status=$?
[ "$status" -ne 124 ] || fail "simulation timed out after $TIME_LIMIT s"
echo "wrap_test.sh: simulated in $((SECONDS - start)) s"

# Judge the run
grep -q '^%Error' "$WORK/sim.log" && fail "Verilator stopped the run, see $WORK/sim.log"
errors=$(grep -c '^ERROR:' "$WORK/sim.log" || true)
[ "$errors" -eq 0 ] || fail "$errors errors in $WORK/sim.log"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^ifd_wrap_tb: PASS' "$WORK/sim.log" || fail "no PASS line"
echo "wrap_test.sh: PASS"
