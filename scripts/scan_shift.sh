#!/usr/bin/env bash
# Scan chain flush on a placed or routed netlist

set -euo pipefail

fail() {
  echo "scan_shift.sh: FAIL, $*"
  exit 1
}

usage() {
  echo "usage: scripts/scan_shift.sh [--netlist FILE] [--chains FILE] [--work DIR] [--clk-lag NS] BUILD_DIR [ODB]"
  exit 2
}

# Read the options
NETLIST=
CHAINS=
WORK=
CLK_LAG=0
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) [ $# -ge 2 ] || usage; NETLIST=$(realpath -m "$2"); shift 2 ;;
    --chains) [ $# -ge 2 ] || usage; CHAINS=$(realpath -m "$2"); shift 2 ;;
    --work) [ $# -ge 2 ] || usage; WORK=$(realpath -m "$2"); shift 2 ;;
    --clk-lag) [ $# -ge 2 ] || usage; CLK_LAG=$2; shift 2 ;;
    -h|--help) usage ;;
    -*) echo "scan_shift.sh: unknown option $1"; usage ;;
    *) break ;;
  esac
done
[ $# -eq 1 ] || [ $# -eq 2 ] || usage
BUILD_DIR=$(realpath -m "$1")
ODB=
[ $# -eq 1 ] || ODB=$(realpath -m "$2")
[ -n "$NETLIST" ] || [ -n "$ODB" ] || fail "give an ODB or --netlist"

# Keep the lag inside the half period that the lock-up latch covers
[[ "$CLK_LAG" =~ ^[0-4](\.[0-9]+)?$ ]] || fail "--clk-lag takes a delay from 0 to under 5 ns, not $CLK_LAG"

cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Pick the top and its simulation time limit
# The two-lane placed netlist simulated in 466 s, and in 596 s with clk
# lagging, against 357 s and 432 s for the one-lane routed netlist, so it
# gets more than the one-lane 900 s.
DESIGN=${IFD_DESIGN:-ifd}
case "$DESIGN" in
  ifd) TIME_LIMIT=${TIME_LIMIT:-900} ;;
  ifd2) TIME_LIMIT=${TIME_LIMIT:-1500} ;;
  *) fail "IFD_DESIGN must be ifd or ifd2, not $DESIGN" ;;
esac

CHAIN_LIST_GIVEN=${CHAINS:+yes}
CHAINS=${CHAINS:-$BUILD_DIR/reports/3_place_scan_chains.txt}
SOURCE=${NETLIST:-$ODB}
STAGE=$(basename "${SOURCE%.*}")
WORK=${WORK:-$BUILD_DIR/scan_shift/$STAGE}
BENCH=scripts/scan_shift/ifd_scan_shift_tb.sv
MACROS="fakeram_256x128 fakeram7_256x256 fakeram7_64x256"
MACRO_MODELS=$(for macro in $MACROS; do echo "sim/$macro.sv"; done)

# Check the tools and inputs
TOOLS="python3 iverilog vvp timeout"
[ -n "$NETLIST" ] || TOOLS="$TOOLS openroad"
for tool in $TOOLS; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$SOURCE" "$CHAINS" "$BENCH" scripts/scan_shift/scan_shift.py \
    scripts/scan_shift/write_netlist.tcl $MACRO_MODELS; do
  [ -f "$file" ] || fail "missing $file"
done
[ -d "$FLOW_HOME/platforms/asap7/verilog/stdcell" ] || fail "no ASAP7 cell models under $FLOW_HOME"

# Check that the chain list is not from a later placement than the database
if [ -n "$ODB" ] && [ -z "$CHAIN_LIST_GIVEN" ] && [ "$CHAINS" -nt "$ODB" ]; then
  fail "$CHAINS is newer than $ODB, so a placement may be running"
fi

# Check the Icarus version
# Icarus 12 and older leave the delayed signals of the models' timing checks
# undriven, so every flop would stay unknown.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -1 || true)
[ -n "$version" ] && [ "$version" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found ${version:-none}"

# Clear the work folder, never one that this script did not make
if [ -d "$WORK" ] && [ -n "$(ls -A "$WORK")" ] && [ ! -f "$WORK/.scan_shift" ]; then
  fail "$WORK is not empty and was not made by scan_shift.sh"
fi
rm -rf "$WORK"
mkdir -p "$WORK"
touch "$WORK/.scan_shift"

# Copy the chain list, which a new placement run deletes
cp "$CHAINS" "$WORK/scan_chains.txt"
echo "scan_shift.sh: $SOURCE, chains from $CHAINS, work in $WORK"

# Write the netlist
if [ -n "$NETLIST" ]; then
  cp "$NETLIST" "$WORK/netlist.v"
  echo "scan_shift.sh: netlist taken from $NETLIST"
else
  echo "scan_shift.sh: writing the netlist of $(basename "$ODB")"
  status=0
  SCAN_SHIFT_ODB=$ODB SCAN_SHIFT_NETLIST=$WORK/netlist.v timeout 600 \
    openroad -no_init -threads 4 -exit scripts/scan_shift/write_netlist.tcl > "$WORK/write_netlist.log" 2>&1 || status=$?
  grep '^write_netlist:' "$WORK/write_netlist.log" || true
  [ "$status" -ne 124 ] || fail "OpenROAD timed out"
  if [ "$status" -ne 0 ] || grep -q '^\[ERROR' "$WORK/write_netlist.log"; then
    tail -5 "$WORK/write_netlist.log"
    fail "OpenROAD could not write the netlist"
  fi
  [ -s "$WORK/netlist.v" ] || fail "OpenROAD wrote no netlist"
fi

# Match the chains to the netlist and write the bench files
python3 scripts/scan_shift/scan_shift.py prepare --chains "$WORK/scan_chains.txt" --netlist "$WORK/netlist.v" \
  --work "$WORK" --top "$DESIGN" --flow-home "$FLOW_HOME" --macro-modules $MACROS || fail "bench set-up"

# Compile
# Icarus is used because the check needs four states, and because Verilator
# takes several minutes to build a netlist of this size.
echo "scan_shift.sh: compiling, clk $CLK_LAG ns behind pclk"
status=0
timeout 600 iverilog -g2012 -I "$WORK" -DIFD_TOP="$DESIGN" -s ifd_scan_shift_tb -P ifd_scan_shift_tb.CLK_LAG="$CLK_LAG" \
  -o "$WORK/shift.vvp" "$BENCH" "$WORK/netlist.v" $(cat "$WORK/models.f") $MACRO_MODELS \
  > "$WORK/compile.log" 2>&1 || status=$?

# Judge the compile, ignoring the models' edge paths under ifnone
grep -v 'sorry: ifnone' "$WORK/compile.log" > "$WORK/compile_problems.log" || true
if [ "$status" -ne 0 ] || grep -q -i -E 'warning|error|sorry' "$WORK/compile_problems.log"; then
  head -20 "$WORK/compile_problems.log"
  [ "$status" -ne 124 ] || fail "compile timed out"
  fail "compile errors or warnings"
fi
echo "scan_shift.sh: compiled"

# Simulate
echo "scan_shift.sh: simulating, time limit $TIME_LIMIT s"
start=$SECONDS
status=0
timeout "$TIME_LIMIT" vvp -n "$WORK/shift.vvp" +pattern="$WORK/pattern.mem" \
  +result="$WORK/shift_result.txt" 2>&1 | tee "$WORK/sim.log" || status=$?
[ "$status" -ne 124 ] || fail "simulation timed out"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
if grep -q -i -E 'warning|error|fail' "$WORK/sim.log"; then
  fail "the simulation reported a problem"
fi
grep -q '^scan_shift_tb: done$' "$WORK/sim.log" || fail "the simulation did not finish"
echo "scan_shift.sh: simulated in $((SECONDS - start)) s"

# Judge the chains
python3 scripts/scan_shift/scan_shift.py check --chains "$WORK/scan_chains.txt" --work "$WORK" || fail "see $WORK/scan_shift_report.txt"
echo "scan_shift.sh: PASS"
