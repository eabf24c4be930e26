#!/usr/bin/env bash
# Every name of a chip's own extraction is matched by the flow's sessions
# that read it.
#
# The routed repair round (5_4_route_repair), each last round's first
# session (5_7_last_repair) and each final report (6_report) read the
# extraction of the very chip that they load, so every instance pin and net
# of those files must be found in the database. OpenSTA reports a name that
# it cannot match (STA-1648 for an instance pin, STA-1649 for a port,
# STA-1650 for a net, STA-1651 for a pin that the database does not connect
# to that net) and then times the net with the placement estimate or none,
# while sign-off reads the wires. On run route-10's ECO chip, 16 such
# warnings for two new clock gates hid a hold miss at the fast corner.
#
# The hold sessions of each round (5_5_hold_*, 5_8_hold_*) read the
# extraction of the chip before the round's first session and meet the nets
# that it changed, so they are not given to this check.
#
# Usage: scripts/extraction_names.sh LOG...
# A missing or empty log fails, as does one that shows no extraction read
# (FLW-0865 from the flow's scripts, RCX-0040 from the final report) or no
# end of its session (write_db, or the flow's elapsed time).
set -u
if [ $# -eq 0 ]; then
  echo "usage: $0 LOG..." >&2
  echo "EXTRACTION_NAMES FAIL"
  exit 1
fi
failed=0
for log in "$@"; do
  if [ ! -s "$log" ]; then
    echo "FAIL $log: missing or empty"
    failed=1
    continue
  fi
  # the flow's scripts log FLW-0865 for each file that they read, and the
  # final report RCX-0040 for its own extraction
  if ! grep -q "FLW-0865\|RCX-0040" "$log"; then
    echo "FAIL $log: no extraction read in this session"
    failed=1
    continue
  fi
  if ! grep -q "^Elapsed time:\|^write_db " "$log"; then
    echo "FAIL $log: the session has no end in its log"
    failed=1
    continue
  fi
  count=$(grep -c "STA-164[89]\|STA-165[01]" "$log")
  if [ "$count" -ne 0 ]; then
    echo "FAIL $log: $count names of the extraction not matched, first:"
    grep -m 3 "STA-164[89]\|STA-165[01]" "$log" | sed 's/^/    /'
    failed=1
  else
    echo "PASS $log: every name matched"
  fi
done
if [ $failed -ne 0 ]; then
  echo "EXTRACTION_NAMES FAIL"
  exit 1
fi
echo "EXTRACTION_NAMES PASS"
