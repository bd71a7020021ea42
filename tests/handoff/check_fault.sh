#!/usr/bin/env bash
# Hand-off checks on damaged views
set -euo pipefail
cd "$(dirname "$0")/../.."

work=$CHECK_WORK
mkdir -p "$work"
failed=0

# Time a damaged model in its mode and expect the comparison with the flat layout to fail on one row
expect_row_failure() {
  local corner=$1 mode=$2 flat=$3 group=$4 direction=$5 check=$6
  local name=${corner}_${mode}
  CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_MODEL="$work/model_$name.lib" CHECK_OUTPUT="$work/model_$name.tsv" \
    $STA_RUN tests/handoff/model.tcl > "$work/model_$name.log" 2>&1
  if $PYTHON tests/handoff/compare.py --causes "$CHECK_CAUSES" --flat "$flat" --model "$work/model_$name.tsv" \
    > "$work/compare_$name.txt"; then
    echo "MISSED: the comparison passed the damaged $corner $mode model"
    failed=1
  elif awk -v corner="$corner" -v mode="$mode" -v group="$group" -v direction="$direction" -v check="$check" \
    '$1 == corner && $2 == mode && $3 == group && $4 == direction && $5 == check && /FAIL/ { found = 1 } END { exit !found }' \
    "$work/compare_$name.txt"; then
    grep "FAIL\|rows failed" "$work/compare_$name.txt"
    echo "caught: the comparison failed on $group $direction $check in $mode mode at $corner"
  else
    cat "$work/compare_$name.txt"
    echo "MISSED: the comparison failed, but not on $group $direction $check in $mode mode at $corner"
    failed=1
  fi
}

# Slow the band port's late clock-to-output arc by 5% in a copy of the slow func model
echo "== slowing the late clock-to-output arc of band_ready in a copy of the SS func model"
$PYTHON tests/handoff/damage_view.py scale-arc "$CHECK_VIEWS/${CHECK_TOP}_SS.lib" "$work/model_SS_func.lib" \
  --pin band_ready --related clk --kind rising_edge --factor 1.05
expect_row_failure SS func "$CHECK_FLAT" band out setup

# Speed up by 10% the early clock-to-output arc of the scan output with the least hold slack, in a copy of the fast
# shift model. Chain 15 runs on cfg_clk and the others on clk.
scan_output=$(awk -F '\t' '$1 == "slack" && $4 == "scan" && $5 == "out" && $6 == "hold" { print $8 }' "$CHECK_SHIFT_FLAT")
scan_clock=clk
if [ "$scan_output" = "scan_out[15]" ]; then
  scan_clock=cfg_clk
fi
echo "== speeding up the early clock-to-output arc of $scan_output in a copy of the FF shift model"
$PYTHON tests/handoff/damage_view.py scale-arc "$CHECK_VIEWS/${CHECK_TOP}_shift_FF.lib" "$work/model_FF_shift.lib" \
  --pin "$scan_output" --related "$scan_clock" --kind rising_edge --early --factor 0.9
expect_row_failure FF shift "$CHECK_SHIFT_FLAT" scan out hold

# Remove one input's setup arc from a model, scan_en's hold arc from a shift model and the ground pin from the abstract
echo "== removing the setup arc of band_data[0] from a model, the hold arc of scan_en from a shift model and the VSS pin from the abstract"
$PYTHON tests/handoff/damage_view.py drop-arc "$CHECK_VIEWS/${CHECK_TOP}_FF.lib" "$work/${CHECK_TOP}_FF.lib" \
  --pin "band_data[0]" --related clk --kind setup_rising
$PYTHON tests/handoff/damage_view.py drop-arc "$CHECK_VIEWS/${CHECK_TOP}_shift_SS.lib" "$work/scan_en_clk.lib" \
  --pin scan_en --related clk --kind hold_rising
$PYTHON tests/handoff/damage_view.py drop-arc "$work/scan_en_clk.lib" "$work/${CHECK_TOP}_shift_SS.lib" \
  --pin scan_en --related cfg_clk --kind hold_rising
$PYTHON tests/handoff/damage_view.py drop-pin "$CHECK_VIEWS/${CHECK_TOP}.lef" "$work/${CHECK_TOP}.lef" --pin VSS
if $PYTHON tests/handoff/check_views.py --top "$CHECK_TOP" --def "$CHECK_DEF" --interface doc/interface.rst \
  --signoff "$CHECK_SIGNOFF" --lef "$work/${CHECK_TOP}.lef" \
  --liberty "$work/${CHECK_TOP}_FF.lib" "$work/${CHECK_TOP}_shift_SS.lib" > "$work/views.txt"; then
  echo "MISSED: the view check passed the damaged views"
  failed=1
else
  grep "FAIL" "$work/views.txt"
  for expected in "input band_data\[0\] has no setup_rising" "input scan_en has no hold_rising" "no GROUND pin VSS"; do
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
