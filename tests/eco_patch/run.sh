#!/bin/sh
# The ECO patch's proofs on the aliasing case of tests/cases/eco_alias_netlists.py: with its proofs the
# patch refuses the net that only looks equal and passes its own check; planned on simulation words
# alone, as the patch once was, it reuses that net and its check of the patched functions fails.
set -eu
cd "$(dirname "$0")/../.."
out=${1:-build/tests/eco_patch}
mkdir -p "$out"
python3 tests/cases/eco_alias_netlists.py "$out"
run() {
  python3 - "$@" <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
import eco_patch
mode, folder = sys.argv[1], sys.argv[2]
if mode == "simulation":
    eco_patch.Prover.equal = lambda self, first, second: self.space.value(first) == self.space.value(second)
sys.argv = ["eco_patch.py", "--base", f"{folder}/base.v", "--routed", f"{folder}/routed.v", "--new", f"{folder}/new.v",
            "--tcl", f"{folder}/{mode}.tcl", "--report", f"{folder}/{mode}.rpt"]
try:
    sys.exit(eco_patch.main())
except eco_patch.EcoError as error:
    print(f"FAIL eco_patch: {error}")
    sys.exit(1)
PYTHON
}
run proved "$out" > "$out/proved.log" 2>&1 || { cat "$out/proved.log"; echo "FAIL: the patch with proofs failed"; exit 1; }
refuted=$(sed -n 's/^ *\([0-9]*\) refuted$/\1/p' "$out/proved.rpt")
[ "${refuted:-0}" -ge 1 ] || { echo "FAIL: the case no longer aliases (no refuted match), so it tests nothing"; exit 1; }
if run simulation "$out" > "$out/simulation.log" 2>&1; then
  cat "$out/simulation.log"; echo "FAIL: the patch planned on simulation words passed its check"; exit 1
fi
grep -q "the patch is not proved at 1 endpoints: r2" "$out/simulation.log" || { cat "$out/simulation.log"; echo "FAIL: wrong failure"; exit 1; }
echo "PASS eco_patch proofs: $refuted match(es) refuted; planned on simulation alone, the check fails at r2"
