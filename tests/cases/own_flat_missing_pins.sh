#!/usr/bin/env bash
# Bad input for the flat run's parasitics item: XTA's SPEF without the nets on its pins
# tests/cases/own_flat_missing_pins.sh [OUT_DIR]

set -u
signoff=${OWN_SIGNOFF:-build/signoff}
out=${1:-build/own/cases/flat_xta_pins}
case_dir=$out/signoff
mkdir -p "$case_dir/xta/parasitics"

# case
for level in rqs rbp; do
  ln -sfn "$(realpath "$signoff/$level")" "$case_dir/$level"
done
ln -sfn "$(realpath "$signoff/xta/layout")" "$case_dir/xta/layout"
awk '
  /^\*D_NET / { held = $0 "\n"; pin_net = 0; next }
  held != "" {
    held = held $0 "\n"
    if ($1 == "*P") pin_net = 1
    if ($1 == "*END") {
      if (pin_net) dropped++; else printf "%s", held
      held = ""
    }
    next
  }
  { print }
  END { print "case: " dropped " nets on XTA pins left out of its SPEF" > "/dev/stderr" }
' "$signoff/xta/parasitics/SS.spef" > "$case_dir/xta/parasitics/SS.spef" 2> "$out/case.log" || exit 1
cat "$out/case.log"

# The session must fail, and fail on the parasitics item.
log=$out/func_SS.log
if OWN_SIGNOFF=$case_dir OWN_STAGE=6_final OWN_MODE=func OWN_CORNER=SS \
    sta -no_init -no_splash -exit scripts/own/flat_timing.tcl > "$log" 2>&1; then
  grep -E '^(PASS|FAIL)' "$log"
  echo "own-flat-parasitics-bad: the missing pin nets were not caught"
  exit 1
fi
if grep -E '^FAIL parasitics .*crossing nets missing' "$log"; then
  echo "own-flat-parasitics-bad: rejected by parasitics as expected"
else
  grep -E '^(PASS|FAIL)' "$log"
  echo "own-flat-parasitics-bad: the run failed for another reason; see $log"
  exit 1
fi
