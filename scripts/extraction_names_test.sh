#!/usr/bin/env bash
# scripts/extraction_names.sh on made-up logs: a clean session passes, and a
# session with one unmatched name, a missing log, a session that shows no
# extraction read and one that did not end each fail.
set -u
dir=$(mktemp -d)
trap 'rm -rf "$dir"' EXIT
check=$(dirname "$0")/extraction_names.sh
good="[INFO FLW-0865] extraction read for corner slow: slow.spef
report_worst_slack -max
write_db 5_4_repaired.odb"
printf '%s\n' "$good" > "$dir/good.log"
printf '%s\n' "[INFO FLW-0865] extraction read for corner slow: slow.spef" \
  "[WARNING STA-1648] slow.spef line 12, instance u_core/u_regs/g_counter\\[29\\].u_gate/u_gate:GCLK not found." \
  "write_db 5_4_repaired.odb" > "$dir/unmatched.log"
printf '%s\n' "report_worst_slack -max" "write_db 5_4_repaired.odb" > "$dir/unread.log"
printf '%s\n' "[INFO FLW-0865] extraction read for corner slow: slow.spef" "report_worst_slack -max" > "$dir/unended.log"
failed=0
expect() {
  local want=$1
  shift
  if bash "$check" "$@" > "$dir/out" 2>&1; then got=pass; else got=fail; fi
  if [ "$got" = "$want" ]; then
    echo "ok: $want on ${*:-no log}"
  else
    echo "WRONG: $got on ${*:-no log}, expected $want"
    cat "$dir/out"
    failed=1
  fi
}
expect pass "$dir/good.log"
expect fail "$dir/good.log" "$dir/unmatched.log"
expect fail "$dir/good.log" "$dir/missing.log"
expect fail "$dir/unread.log"
expect fail "$dir/unended.log"
expect fail
if [ $failed -ne 0 ]; then
  echo "EXTRACTION_NAMES_TEST FAIL"
  exit 1
fi
echo "EXTRACTION_NAMES_TEST PASS"
