#!/usr/bin/env bash
# Equivalence check of damaged copies of the RTL against release 1.4
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}

# Faults that the check has to catch, or those named on the command line
faults=("$@")
if [[ ${#faults[@]} -eq 0 ]]; then
  faults=(stop_term behind_step)
fi

# Damage a copy of rtl/ with one fault:
#   stop_term    the band port's ready no longer stops in the next frame's last segment, as in release 1.3
#   behind_step  the port start reads the band port as behind when its tag is two less than the core port's
damage() {
  local fault=$1 copy=$2 file old new
  case $fault in
    stop_term)
      file=alf_band_input.sv
      old="ready_q <= port_enable & ~last_segment_stop & (pending_beats <= 3'd1);"
      new="ready_q <= port_enable & (pending_beats <= 3'd1);"
      ;;
    behind_step)
      file=alf_port_start.sv
      old="assign band_behind = 2'(band_offer_tag + 2'd1) == core_offer_tag;"
      new="assign band_behind = 2'(band_offer_tag + 2'd2) == core_offer_tag;"
      ;;
    *)
      echo "unknown fault $fault"
      return 1
      ;;
  esac
  rm -rf "$copy"
  mkdir -p "$copy"
  cp rtl/*.sv "$copy/"
  python3 - "rtl/$file" "$copy/$file" "$old" "$new" <<'EOF_PY'
import sys

source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"{source} does not hold the line to change exactly once: {old}")
open(target, "w").write(text.replace(old, new))
print(f"{target} now reads: {new}")
EOF_PY
}

# Check each damaged copy, which must end in a difference (exit 1) rather than a pass or no answer (exit 2)
passed=0
failed=0
missed=()
for fault in "${faults[@]}"; do
  work=$build/equiv_rtl_fault/$fault
  echo "== $fault: damaging a copy of rtl/"
  if ! damage "$fault" "$work/rtl"; then
    failed=$((failed + 1))
    missed+=("$fault")
    continue
  fi

  echo "== $fault: checking the damaged RTL against release 1.4"
  start=$SECONDS
  make --no-print-directory equiv-rtl EQUIV_RTL_SOURCES="$(echo "$work"/rtl/*.sv)" EQUIV_RTL_DIR="$work/check" || true
  result=$(cat "$work/check/result" 2>/dev/null || echo "no result")
  if [[ "$result" == "exit 1" ]]; then
    echo "$fault: the damaged RTL differs from release 1.4, as it should ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "$fault: the check ended with '$result' after $((SECONDS - start)) s, not with a difference, so the fault"\
      "was not caught"
    failed=$((failed + 1))
    missed+=("$fault")
  fi
done

echo "$passed passed, $failed failed${missed:+ (not caught: ${missed[*]})}"
[[ $failed -eq 0 ]]
