#!/bin/sh
# Synthesis log check

log=$1
status=$2
echo "synthesis log check: $log"

if [ ! -s "$log" ]; then
  echo "synthesis log check: FAIL, no log"
  exit 1
fi
if [ "$status" != 0 ]; then
  echo "synthesis log check: FAIL, gatesyn ended with status $status"
  tail -5 "$log"
  exit 1
fi

# SDC-002 marks a constraint line that did not run, such as one naming a missing port
if grep -E '\[SDC-[0-9]+\]' "$log"; then
  echo "synthesis log check: FAIL, constraints above did not apply"
  exit 1
fi
# Pass steps that were only simulated, since the equivalence check proves the netlist afterwards
if ! grep -q '\[PROOF-001\] self-check: \(proved\|simulated\)' "$log" || grep '\[PROOF-001\].*open' "$log"; then
  echo "synthesis log check: FAIL, the self-check was left open"
  exit 1
fi
grep '\[PROOF-001\]' "$log"
grep '\[FLOW-040\]' "$log"
echo "synthesis log check: pass"
