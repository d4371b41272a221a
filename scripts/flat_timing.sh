#!/usr/bin/env bash
set -uo pipefail
out=${1:?output folder}
shift
sessions=("$@")
[ "${#sessions[@]}" -gt 0 ] || sessions=(func_ss func_ff shift_ss shift_ff)
mkdir -p "$out"

# SESSIONS
# One corner and one mode in each session, two sessions at a time with two threads each.
run_session() {
  local session=$1
  SIGNOFF_MODE=${session%_*} FLAT_CORNER=${session#*_} FLAT_OUT=$out/$session \
    timeout 3600 sta -no_init -no_splash -threads 2 -exit scripts/flat_timing.tcl > "$out/$session.log" 2>&1
}
for ((index = 0; index < ${#sessions[@]}; index += 2)); do
  for session in "${sessions[@]:index:2}"; do
    run_session "$session" &
  done
  wait
done

# VERDICT
failed=0
for session in "${sessions[@]}"; do
  verdict=$(grep -E '^(PASS|FAIL) flat timing' "$out/$session.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="FAIL flat timing ${session/_//}: no verdict, see $out/$session.log"
    tail -n 5 "$out/$session.log"
  fi
  echo "$verdict"
  case $verdict in
    PASS*) sed -n '/^worst setup paths/,/^worst hold paths/p' "$out/$session.log" | sed -n '4,6p' ;;
    *) failed=1 ;;
  esac
done
exit $failed
