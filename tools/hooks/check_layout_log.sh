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
# A later call of the router can close what an earlier one left, so the last count decides
if grep -E '^\[WARNING DRT-9910\]' "$log"; then
  last=$(grep -E '^\[INFO DRT-0199\] +Number of violations = [0-9]+' "$log" | tail -n 1 | grep -Eo '= [0-9]+' | grep -Eo '[0-9]+')
  if [ "$last" != "0" ]; then
    echo "layout log check: FAIL, the router left violations"
    exit 1
  fi
  echo "layout log check: a later route closed the violations above"
fi
# Unconstrained endpoints fail, but for the unread inputs named in LAYOUT_UNREAD_INPUTS
# A bus name there allows each of its bits.
endpoints=$(awk '/^Warning: There (is|are) [0-9]+ unconstrained endpoints?/ { listing = 1; next }
  listing && /^  [^ ]/ { print $1; next }
  { listing = 0 }' "$log")
if grep -qE '^Warning: There (is|are) [0-9]+ unconstrained endpoints?' "$log" && [ -z "$endpoints" ]; then
  echo "layout log check: FAIL, unconstrained endpoints not listed in the log"
  exit 1
fi
unlisted=0
allowed=0
set -f
for endpoint in $endpoints; do
  found=0
  for name in $LAYOUT_UNREAD_INPUTS; do
    case "$endpoint" in
      "$name"|"$name"\[*) found=1 ;;
    esac
  done
  if [ $found = 1 ]; then
    allowed=$((allowed + 1))
  else
    echo "unconstrained endpoint: $endpoint"
    unlisted=$((unlisted + 1))
  fi
done
if [ $unlisted -gt 0 ]; then
  echo "layout log check: FAIL, $unlisted unconstrained endpoints above"
  exit 1
fi
if [ $allowed -gt 0 ]; then
  echo "layout log check: $allowed unconstrained endpoints, all allowed unread inputs"
fi
echo "layout log check: pass"
