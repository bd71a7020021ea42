#!/bin/bash
# Release 1.4's reset cases on release 1.3's RTL
set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: release_1_3.sh RTL_DIR BENCH_DIR BUILD_DIR" >&2
  exit 2
fi
rtl=$1
bench=$2
build=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
models=$root/tb/models
log=$build/resync_short.log
mkdir -p "$build"

# Cases that the short-frame fault of release 1.3 breaks, and those that it leaves alone
failing="resync_next_one resync_next_two resync_drain_short resync_both_short"
passing="resync_next_three resync_first_beat resync_mid_segment resync_last_beat"

# Run the new cases on the given RTL with the changed bench
echo "run resync_short on $rtl"
"$simulate" rtl halyard_alf_tb "$rtl"/*.sv "$models/asap7_icg.v" "$models/fakeram_256x64.v" \
  "$models/fakeram7_256x256.v" "$bench/halyard_alf_tb.sv" -I"$bench" +test=resync_short +seed=15 +period_ns=0.748 \
  > "$log" 2>&1
if ! grep -q "^BENCH FAIL" "$log"; then
  echo "FAIL: the run did not fail, see $log"
  exit 1
fi

# Take each case's own failures from the running count that the bench prints after it
status=0
previous=0
declare -A added
while read -r name count; do
  added[$name]=$((count - previous))
  previous=$count
done < <(sed -n 's/^\[resync_short\] case \(resync_[a-z_]*\): .* \([0-9]*\) failures so far$/\1 \2/p' "$log")
for name in $failing $passing; do
  if [ -z "${added[$name]+x}" ]; then
    echo "FAIL: no verdict line for $name in $log"
    status=1
    continue
  fi
  echo "  $name: ${added[$name]} failures"
done
for name in $failing; do
  [ "${added[$name]:-0}" -gt 0 ] || { echo "FAIL: $name passed, where the short-frame fault should break it"; status=1; }
done
for name in $passing; do
  [ "${added[$name]:-1}" -eq 0 ] || { echo "FAIL: $name failed, where the short-frame fault leaves it alone"; status=1; }
done
if [ $status -eq 0 ]; then
  echo "RELEASE 1.3 FAILS AS PREDICTED: $(echo $failing | wc -w) cases fail and $(echo $passing | wc -w) pass"
fi
exit $status
