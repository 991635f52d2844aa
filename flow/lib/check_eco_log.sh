#!/usr/bin/env bash
# Fails an ECO log that holds an error or a SPEF line that did not attach to
# the netlist (STA-1651): the ECO would then time that net on the placement
# estimate while it reports extracted parasitics.
set -u
log=${1:?usage: check_eco_log.sh LOG}
[ -s "$log" ] || { echo "FAIL: no ECO log at $log"; exit 1; }
grep -Eq 'ECO changed [0-9]+ cells' "$log" || { echo "FAIL: $log has no ECO summary line"; exit 1; }
failed=0
if grep -q '^\[ERROR' "$log"; then
  echo "FAIL: $log: $(grep -c '^\[ERROR' "$log") errors"; grep -m 3 '^\[ERROR' "$log"; failed=1
fi
if grep -q 'STA-1651' "$log"; then
  echo "FAIL: $log: $(grep -c 'STA-1651' "$log") SPEF lines did not attach (STA-1651)"; grep -m 3 'STA-1651' "$log"; failed=1
fi
[ $failed -eq 0 ] && echo "PASS: $log: no errors, every SPEF line attached"
exit $failed
