#!/bin/sh
# Runs the top-level bench with every slice at the other UPDATE_INTERVAL, 2, than the module default of 4.
# Usage: tests/other_interval/run.sh [rtl-directory], with OTHER_INTERVAL_BUILD to move the build folder
set -eu

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SOURCE=${1:-$ROOT/rtl}
BUILD=${OTHER_INTERVAL_BUILD:-$ROOT/build/bench/other_interval}
CELLS=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "OTHER INTERVAL FAIL: $*"
  exit 1
}

[ -f "$CELLS" ] || fail "clock-gate cell model $CELLS not found"
[ -f "$SOURCE/npa_slice.sv" ] || fail "no npa_slice.sv in $SOURCE"

# COPY OF THE RTL WITH THE OTHER INTERVAL
rm -rf "$BUILD"
mkdir -p "$BUILD/rtl"
cp "$SOURCE"/*.sv "$BUILD/rtl/"
sed -i 's/parameter int UPDATE_INTERVAL = 4\b/parameter int UPDATE_INTERVAL = 2/' "$BUILD/rtl/npa_slice.sv"
grep -q 'parameter int UPDATE_INTERVAL = 2' "$BUILD/rtl/npa_slice.sv" || fail "UPDATE_INTERVAL default not found in npa_slice.sv"

# BUILD
FILES="$BUILD/rtl/npa_pkg.sv $(ls "$BUILD"/rtl/*.sv | grep -v '/npa_pkg.sv$')"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module npa_top_tb \
  -Mdir "$BUILD/obj" -o npa_top_tb -I"$ROOT/tb" \
  "$CELLS" "$ROOT/tb/models/fakeregfile_128x64.sv" $FILES \
  "$ROOT/tb/npa_ref_pkg.sv" "$ROOT/tb/npa_top_tb.sv" > "$BUILD/build.log" 2>&1 || fail "build failed, see $BUILD/build.log"

# RUNS
cd "$ROOT"
status=0
for test in workload random context; do
  log="$BUILD/$test.log"
  "$BUILD/obj/npa_top_tb" +test=$test +interval=2 +verilator+quiet +period_ns=1.0 > "$log" 2>&1 || true
  # the simulator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    echo "test=$test: PASS"
  else
    echo "test=$test: FAIL ($last)"
    grep -m 5 '^ERROR' "$log" || true
    status=1
  fi
done

# FIGURE AND TRACK SERVICE
figure=$(sed -n 's/^FIGURE updates_per_kcycle \([0-9][0-9]*\)$/\1/p' "$BUILD/workload.log")
lowest=$(sed -n 's/^lowest per-track updates \([0-9][0-9]*\) in .*/\1/p' "$BUILD/workload.log")
[ -n "$figure" ] || fail "workload printed no updates_per_kcycle figure"
[ -n "$lowest" ] || fail "workload printed no per-track count"
echo "updates_per_kcycle $figure, lowest per-track updates $lowest"
[ "$figure" -ge 500 ] || fail "updates_per_kcycle $figure is below the 500 of one update every two cycles"
[ "$lowest" -gt 0 ] || fail "a track was never updated"
[ "$status" -eq 0 ] || fail "a bench run failed"
echo "OTHER INTERVAL PASS"
