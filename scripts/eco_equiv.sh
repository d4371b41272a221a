#!/usr/bin/env bash
set -uo pipefail
out=${1:?output folder}
mkdir -p "$out"

fail() {
  echo "FAIL eco equiv: $*"
  exit 1
}

for name in ECO_DB ECO_PATCH ECO_NEW_SYNTH; do
  [ -f "${!name:-}" ] || fail "$name names no file"
done
if [ -n "${ECO_REGISTER_MAP:-}" ] && [ ! -f "$ECO_REGISTER_MAP" ]; then
  fail "ECO_REGISTER_MAP names no file"
fi

# PATCHED NETLIST
# The patch is applied to a copy of the database, and the cells that it leaves dead are removed
# as the ECO stage removes them. ECO_EXTRA_TCL is sourced after the patch.
cp "$ECO_DB" "$out/start.odb" || fail "cannot copy $ECO_DB"
cat > "$out/apply.tcl" <<EOF
read_db $out/start.odb
source $ECO_PATCH
foreach name \$::eco_dead_cells {
  odb::dbInst_destroy [\$::block findInst \$name]
}
if {"${ECO_EXTRA_TCL:-}" ne ""} {
  source ${ECO_EXTRA_TCL:-}
}
write_verilog $out/patched.v
EOF
openroad -no_init -no_splash -exit -threads 1 "$out/apply.tcl" > "$out/apply.log" 2>&1 \
  || { tail -n 5 "$out/apply.log"; fail "the patch did not apply, see $out/apply.log"; }
grep '^eco:' "$out/apply.log"

# REGISTER NAMES
# Synthesis appends the type of each flop to its register's name, and the type changes with a new
# reset value. The suffix becomes $reg on both sides, and the new netlist's registers that
# synthesis merged under another name are renamed after the register map.
normalize() {
  awk -v map="${2:-}" '
    BEGIN {
      if (map != "") {
        while ((getline line < map) > 0) {
          split(line, pair, " ")
          rename[pair[1]] = pair[2]
        }
      }
    }
    $1 ~ /^[A-Za-z][A-Za-z0-9_]*$/ && substr($2, 1, 1) == "\\" && $3 ~ /^\(/ {
      name = substr($2, 2)
      if (sub(/\$_[A-Z]+_[A-Za-z0-9]*_$/, "", name)) {
        if (name in rename) {
          name = rename[name]
        }
        $2 = "\\" name "$reg"
      }
    }
    { print }
  ' "$1"
}
normalize "$ECO_NEW_SYNTH" "${ECO_REGISTER_MAP:-}" > "$out/gold.v"
normalize "$out/patched.v" > "$out/gate.v"

# PROOF
EQUIV_GOLD=$out/gold.v EQUIV_GATE=$out/gate.v EQUIV_OUT=$out yosys -c scripts/eco_equiv.tcl > "$out/equiv.log" 2>&1
status=$?
unproven=$(sed -n 's/.*Found \([0-9]*\) unproven \$equiv cells.*/\1/p' "$out/equiv.log" | tail -n 1)
proven=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1/p' "$out/equiv.log" | tail -n 1)
if [ $status -ne 0 ]; then
  grep -E '^ *Unproven \$equiv' "$out/equiv.log" | head -n 10
  fail "${unproven:-?} points unproven, see $out/equiv.log"
fi
echo "PASS eco equiv: ${proven:-?} points proven"
