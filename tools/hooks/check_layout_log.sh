#!/bin/sh
# Layout log check

log=$1
status=$2
echo "layout log check: $log"

if [ ! -s "$log" ]; then
  echo "layout log check: FAIL, no log"
  exit 1
fi
if [ "$status" != 0 ]; then
  echo "layout log check: FAIL, the run ended with status $status"
  tail -5 "$log"
  exit 1
fi
if grep -E '^\[ERROR|^Error:' "$log"; then
  echo "layout log check: FAIL, errors above"
  exit 1
fi

# laypnr warns STA-0366 and its kin when a constraint names an object that does not exist
if grep -E '^\[WARNING STA-[0-9]+\] .* not found' "$log"; then
  echo "layout log check: FAIL, constraints above match nothing"
  exit 1
fi
if grep -E '^\[WARNING DRT-9910\]' "$log"; then
  echo "layout log check: FAIL, the router left violations"
  exit 1
fi
if grep -E '^Warning: There (is|are) [0-9]+ unconstrained endpoints?' "$log"; then
  echo "layout log check: FAIL, unconstrained endpoints above"
  exit 1
fi
echo "layout log check: pass"
