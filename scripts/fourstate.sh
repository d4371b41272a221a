#!/usr/bin/env bash
set -uo pipefail
out=${1:?output folder}
patch_file=${2:-}
mkdir -p "$out"

fail() {
  echo "FAIL fourstate: $*"
  exit 1
}

# SOURCES
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/npa_top.json"))["files"]))') \
  || fail "no file list in designs/npa_top.json"
[ "${#files[@]}" -gt 0 ] || fail "empty file list in designs/npa_top.json"
if [ -n "$patch_file" ]; then
  [ -f "$patch_file" ] || fail "no patch $patch_file"
  rm -rf "$out/rtl"
  mkdir -p "$out/rtl"
  cp "${files[@]}" "$out/rtl/"
  patch -p1 -d "$out" < "$patch_file" || fail "patch $patch_file does not apply"
  files=("${files[@]/#/$out/}")
fi

# BUILD AND RUN
iverilog -g2012 -I tb -o "$out/fourstate.vvp" -s fourstate_tb \
  scripts/icg_model.v tb/models/fakeregfile_128x64.sv "${files[@]}" scripts/fourstate_tb.sv \
  > "$out/build.log" 2>&1 || { tail -n 20 "$out/build.log"; fail "iverilog could not build the bench"; }
timeout 1800 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ "$status" -eq 0 ] || fail "vvp ended with status $status"
grep -q '^PASS fourstate' "$out/run.log" || fail "no PASS line in $out/run.log"
