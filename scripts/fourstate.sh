#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail

cd "$(dirname "$0")/.."

fail() {
  echo "fourstate.sh: FAIL, $*"
  exit 1
}

# Check the tools and sources
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done

RTL_DIR=${RTL_DIR:-rtl}
BENCH=tests/fourstate/ifd_fourstate_tb.sv
MODELS="sim/ICGx1_ASAP7_75t_L.sv sim/fakeram_256x128.sv sim/fakeram7_256x256.sv sim/fakeram7_64x256.sv"

# Pick the level, ifd unless --design or IFD_DESIGN names ifd2
DESIGN=${IFD_DESIGN:-ifd}
if [ "${1:-}" = "--design" ]; then
  [ $# -ge 2 ] || fail "--design needs a name"
  DESIGN=$2
fi

# The wrapper ifd2 fixes two lanes and holds the block as u_ifd
TOP_FILES=
DEFINES=
case "$DESIGN" in
  ifd) ;;
  ifd2)
    TOP_FILES="$RTL_DIR/ifd2/ifd2.sv"
    DEFINES="-DIFD_TOP=ifd2 -DIFD_CORE=dut.u_ifd"
    [ "${LANES:-2}" = 2 ] || fail "ifd2 has two lanes, not LANES=$LANES"
    LANES=2
    echo "fourstate.sh: top ifd2, the block as u_ifd"
    ;;
  *) fail "unknown design $DESIGN" ;;
esac

for file in "$BENCH" $MODELS "$RTL_DIR/ifd_pkg.sv" "$RTL_DIR/ifd.sv" $TOP_FILES; do
  [ -f "$file" ] || fail "missing $file"
done

# Put the bench first so that its timescale also covers the RTL
SOURCES="$BENCH $RTL_DIR/ifd_pkg.sv $(ls "$RTL_DIR"/*.sv | grep -v '/ifd_pkg\.sv$' | sort) $TOP_FILES $MODELS"

WORK=$(mktemp -d /tmp/ifd-fourstate.XXXXXX)
trap 'rm -rf "$WORK"' EXIT

# Compile
LANES=${LANES:-2}
echo "fourstate.sh: compiling $(echo $SOURCES | wc -w) files from $RTL_DIR, LANES=$LANES"
if ! iverilog -g2012 -s ifd_fourstate_tb -P ifd_fourstate_tb.LANES="$LANES" $DEFINES \
    -o "$WORK/fourstate.vvp" $SOURCES > "$WORK/compile.log" 2>&1; then
  grep -E -A2 ': (syntax )?error|error\(s\)|I give up' "$WORK/compile.log" || cat "$WORK/compile.log"
  fail "compile errors"
fi
echo "fourstate.sh: compiled with $(grep -c -i -E 'warning|sorry' "$WORK/compile.log" || true) warnings"

# Simulate
TIME_LIMIT=${TIME_LIMIT:-300}
echo "fourstate.sh: simulating, time limit $TIME_LIMIT s"
status=0
timeout "$TIME_LIMIT" vvp -n "$WORK/fourstate.vvp" > "$WORK/sim.log" 2>&1 || status=$?
cat "$WORK/sim.log"
[ "$status" -ne 124 ] || fail "simulation timed out"

# Judge the run
if grep -q '^ERROR:' "$WORK/sim.log"; then
  fail "RTL assertions failed"
fi
[ "$status" -eq 0 ] || fail "simulation exited with status $status"
grep -q '^fourstate: PASS$' "$WORK/sim.log" || fail "no PASS line"

# Every gate instance in the design must be in the bench's list
design_gates=$(grep -c '\.scope module, "[^"]*" "ICGx1_ASAP7_75t_L"' "$WORK/fourstate.vvp" || true)
bench_gates=$(sed -n 's/^fourstate: clock gates checked: \([0-9]*\)$/\1/p' "$WORK/sim.log")
echo "fourstate.sh: $design_gates clock gates in the design, $bench_gates checked"
[ "$design_gates" -gt 0 ] || fail "no clock gates found in the design"
[ "$design_gates" = "$bench_gates" ] || fail "the bench does not check every clock gate"

echo "fourstate.sh: PASS"
