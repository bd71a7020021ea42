#!/usr/bin/env bash
# Hand-off checks on damaged views
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$CHECK_WORK
mkdir -p "$work"
failed=0

# Slow the band port's late clock-to-output arc by 5% in a copy of the slow model
echo "== slowing the late clock-to-output arc of band_ready in a copy of the SS model"
$PYTHON tests/handoff/damage_view.py scale-arc "$CHECK_VIEWS/${CHECK_TOP}_SS.lib" "$work/${CHECK_TOP}_SS.lib" \
  --pin band_ready --related clk --kind rising_edge --factor 1.05

# Time the damaged model and compare it with the flat layout
CHECK_CORNER=SS CHECK_MODE=func CHECK_MODEL="$work/${CHECK_TOP}_SS.lib" CHECK_OUTPUT="$work/model_SS_func.tsv" \
  $STA_RUN tests/handoff/model.tcl > "$work/model_SS_func.log" 2>&1
if $PYTHON tests/handoff/compare.py --causes "$CHECK_CAUSES" --flat "$CHECK_FLAT" --model "$work/model_SS_func.tsv" \
  > "$work/compare.txt"; then
  echo "MISSED: the comparison passed the slowed model"
  failed=1
elif awk '$1 == "SS" && $2 == "func" && $3 == "band" && $4 == "out" && $5 == "setup" && /FAIL/ { found = 1 } END { exit !found }' \
  "$work/compare.txt"; then
  grep "FAIL\|rows failed" "$work/compare.txt"
  echo "caught: the comparison failed on the band port's output setup"
else
  cat "$work/compare.txt"
  echo "MISSED: the comparison failed, but not on the band port's output setup"
  failed=1
fi

# Remove one input's setup arc from a model and the ground pin from the abstract
echo "== removing the setup arc of band_data[0] from a model and the VSS pin from the abstract"
$PYTHON tests/handoff/damage_view.py drop-arc "$CHECK_VIEWS/${CHECK_TOP}_FF.lib" "$work/${CHECK_TOP}_FF.lib" \
  --pin "band_data[0]" --related clk --kind setup_rising
$PYTHON tests/handoff/damage_view.py drop-pin "$CHECK_VIEWS/${CHECK_TOP}.lef" "$work/${CHECK_TOP}.lef" --pin VSS
if $PYTHON tests/handoff/check_views.py --top "$CHECK_TOP" --def "$CHECK_DEF" --interface doc/interface.rst \
  --signoff "$CHECK_SIGNOFF" --lef "$work/${CHECK_TOP}.lef" --liberty "$work/${CHECK_TOP}_FF.lib" > "$work/views.txt"; then
  echo "MISSED: the view check passed the damaged views"
  failed=1
else
  grep "FAIL" "$work/views.txt"
  for expected in "input band_data\[0\] has no setup_rising" "no GROUND pin VSS"; do
    if ! grep -q "$expected" "$work/views.txt"; then
      echo "MISSED: the view check did not report '$expected'"
      failed=1
    fi
  done
fi

if [ "$failed" -ne 0 ]; then
  echo "Hand-off fault runs: a damaged view was missed"
  exit 1
fi
echo "Hand-off fault runs: every damaged view was caught"
