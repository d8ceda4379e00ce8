#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# clock_tree.sh    Clock tree check at both corners in every mode
# ------------------------------------------------------------------------------

# CHECK_LAYOUT holds the layout command; CLOCK_DB the database after the
# clock tree, CLOCK_SPEF its parasitics if routed, with % for the corner's
# name (as in build/handoff/kerrville_xpt_%.spef), CLOCK_OUT the report folder.

set -u
layout=${CHECK_LAYOUT:?CHECK_LAYOUT is not set}
out=${CLOCK_OUT:-build/checks/clock_tree}
mkdir -p "$out"

runs=0
failed=0
unable=0
for corner in slow fast; do
  for mode in func shift bist capture; do
    report="$out/$corner-$mode.rpt"
    rm -f "$report"
    CLOCK_CORNER=$corner CLOCK_MODE=$mode CLOCK_REPORT=$report \
      $layout scripts/clock_tree.tcl > "$out/$corner-$mode.log" 2>&1
    status=$?
    runs=$((runs + 1))
    if [ -s "$report" ]; then
      cat "$report"
    else
      tail -5 "$out/$corner-$mode.log"
    fi
    echo
    if [ "$status" -eq 1 ]; then
      failed=$((failed + 1))
    elif [ "$status" -ne 0 ] || ! grep -q '^PASS\|^FAIL' "$report" 2>/dev/null; then
      unable=$((unable + 1))
    fi
  done
done

if [ "$unable" -gt 0 ]; then
  echo "FAIL  clock_tree: $unable of $runs corner and mode runs could not run"
  exit 2
fi
if [ "$failed" -gt 0 ]; then
  echo "FAIL  clock_tree: $failed of $runs corner and mode runs missed the limits or found no tree"
  exit 1
fi
echo "PASS  clock_tree: insertion delay at most 3.5 ns and skew within 0.7 ns, slow and fast, in all four modes"
