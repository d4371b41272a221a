#!/usr/bin/env bash
set -uo pipefail
out=${1:?output folder}
level=${2:?slice or top}
mkdir -p "$out"

fail() {
  echo "FAIL scan shift $level: $*"
  exit 1
}

chain_length() {
  sed -n "s/^chain $2 length \([0-9][0-9]*\) .*/\1/p" "$1"
}

# CHAIN LENGTHS
# The top's bits 2k and 2k+1 carry the two chains of slice k, through a lock-up latch that adds
# no element to the chain.
for name in SCAN_SLICE_NETLIST SCAN_SLICE_CHAINS; do
  [ -f "${!name:-}" ] || fail "$name names no file"
done
lengths=()
netlists=("$SCAN_SLICE_NETLIST")
defines=()
if [ "$level" = top ]; then
  for name in SCAN_TOP_NETLIST SCAN_TOP_CHAINS; do
    [ -f "${!name:-}" ] || fail "$name names no file"
  done
  netlists+=("$SCAN_TOP_NETLIST")
  defines=(-DTOP)
  for chain in $(seq 0 15); do
    lengths+=("+length$chain=$(chain_length "$SCAN_SLICE_CHAINS" $((chain % 2)))")
  done
  for chain in 16 17 18 19; do
    lengths+=("+length$chain=$(chain_length "$SCAN_TOP_CHAINS" $chain)")
  done
elif [ "$level" = slice ]; then
  for chain in 0 1; do
    lengths+=("+length$chain=$(chain_length "$SCAN_SLICE_CHAINS" $chain)")
  done
else
  fail "level must be slice or top"
fi
for length in "${lengths[@]}"; do
  [[ $length =~ =[0-9]+$ ]] || fail "no chain length for ${length%%=*} in the chain reports"
done

# CELL MODELS
# Liberty gives every cell but the clock gate, whose model is written out separately.
if [ ! -s "$out/models.v" ]; then
  SCAN_MODELS=$out/models.v yosys -q -c scripts/scan_models.tcl > "$out/models.log" 2>&1 \
    || { tail -n 5 "$out/models.log"; fail "yosys could not write the cell models"; }
fi

# BUILD AND RUN
rm -rf "$out/obj"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN "${defines[@]}" \
  --top-module scan_shift_tb -j 4 --build-jobs 4 --Mdir "$out/obj" -o shift \
  "$out/models.v" scripts/icg_model.v tb/models/fakeregfile_128x64.sv "${netlists[@]}" scripts/scan_shift_tb.sv \
  > "$out/build.log" 2>&1 || { grep -m 5 '%Error' "$out/build.log"; fail "verilator could not build the bench"; }
timeout 1800 "$out/obj/shift" "${lengths[@]}" > "$out/run.log" 2>&1
status=$?
grep -v '^- ' "$out/run.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^PASS scan shift' "$out/run.log" || fail "no PASS line in $out/run.log"
