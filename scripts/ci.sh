#!/usr/bin/env bash
# Runs every check of a landing in turn and closes with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

JOBS=${CI_JOBS:-8}
OUT=build/ci
mkdir -p "$OUT"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log="$OUT/$name.log"
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 15 "$log" | sed 's/^/      /'
  fi
}

# A signoff run counts only with its verdict line; PARTIAL is the best verdict of a partial run.
signoff_step() {
  local name=$1
  shift
  step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PARTIAL"' _ "$@"
}

# MODEL AND VECTORS
step model python3 model/test_npa_model.py
step vectors python3 tests/cases/gen_vectors.py --check

# FUNCTION
signoff_step top_function signoff/npa_top.toml --only lock,design,bench,mutants -j "$JOBS" --out "$OUT/top_function"
signoff_step slice_function signoff/npa_slice.toml --only lock,design,bench -j "$JOBS" --out "$OUT/slice_function"
step other_interval sh tests/other_interval/run.sh
step eco_patch_proofs sh tests/eco_patch/run.sh

# COVERAGE
signoff_step top_coverage signoff/npa_top.toml --only coverage -j "$JOBS" --out "$OUT/top_coverage"
signoff_step slice_coverage signoff/npa_slice.toml --only coverage -j "$JOBS" --out "$OUT/slice_coverage"

# FLOW THROUGH GLOBAL PLACEMENT
step slice_flow make ci-flow
step floorplan_check_fails_on_bad_input make check-floorplan-test
step top_synth make top-synth

# EARLY SIGN-OFF
signoff_step slice_early signoff/npa_slice.toml --early build/slice/global_place.odb -j "$JOBS" --out "$OUT/slice_early"
signoff_step top_early signoff/npa_top.toml --early build/top/synth.v -j "$JOBS" --out "$OUT/top_early"

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
