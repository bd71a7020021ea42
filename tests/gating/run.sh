#!/bin/bash
# Lock-step test of the clock gating against release 1.0
set -u -o pipefail

if [ $# -lt 1 ] || [ $# -gt 2 ]; then
  echo "usage: run.sh BUILD_DIR [RTL_DIR]" >&2
  exit 2
fi
build=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${2:-$root/rtl}
simulate=${SIMULATE:-$root/tools/simulate.sh}
models=$root/tb/models
release=a42baec
prefix=release_

# A run must compare at least this much to count
min_clk_cycles=1000
min_cfg_cycles=100
min_beats=1
min_acknowledged=1

mkdir -p "$build"
build=$(cd "$build" && pwd)
rtl=$(cd "$rtl" 2>/dev/null && pwd) || { echo "GATING TEST FAIL: no RTL folder ${2:-rtl}"; exit 1; }
start=$(date +%s)

# Take the release RTL from git and prefix its module names
reference=$build/release
rm -rf "$reference"
mkdir -p "$reference"
files=$(git -C "$root" ls-tree --name-only "$release" rtl/) || { echo "GATING TEST FAIL: no commit $release"; exit 1; }
for file in $files; do
  git -C "$root" show "$release:$file" > "$reference/$(basename "$file")" \
    || { echo "GATING TEST FAIL: cannot read $file of $release"; exit 1; }
done
# Give the reference release 2.0's resynchronization change, the one change of function since release 1.0
patch -s -d "$reference" -p2 < "$root/tests/gating/release_1_0_resync.patch" \
  || { echo "GATING TEST FAIL: the resynchronization change does not apply to the RTL of $release"; exit 1; }
echo "release $release: resynchronization change of release 2.0 applied"

modules=$(sed -n -E 's/^\s*module\s+(\w+).*/\1/p' "$reference"/*.sv | sort -u)
if [ -z "$modules" ]; then
  echo "GATING TEST FAIL: no modules in the RTL of $release"
  exit 1
fi
pattern=$(echo $modules | tr ' ' '|')
sed -i -E "s/\b($pattern)\b/$prefix\1/g" "$reference"/*.sv
echo "release $release: $(echo $modules | wc -w) modules renamed with prefix $prefix"

# Read the bench runs from design.json
runs=$build/runs.txt
python3 - "$root/design.json" > "$runs" <<'PYTHON' || { echo "GATING TEST FAIL: no bench runs in design.json"; exit 1; }
import json
import sys

with open(sys.argv[1]) as handle:
    plusargs = json.load(handle)["bench"]["plusargs"]
if not plusargs:
    sys.exit(1)
for line in plusargs:
    print(line)
PYTHON

design_files=("$rtl"/*.sv)
reference_files=("$reference"/*.sv)
model_files=("$models/asap7_icg.v" "$models/fakeram_256x64.v" "$models/fakeram7_256x256.v")
bench_files=("$root/tests/gating/gating_lockstep.sv" "$root/tb/halyard_alf_tb.sv")

# Run the bench with both designs, and tell whether the compare passed
run_lockstep() {
  local name=$1 seed=$2 log=$build/$1.log
  local status verdict counts clk_cycles cfg_cycles beats acknowledged
  shift 2
  echo "run $name: $*"
  (cd "$root" && SIM_SEED=$seed SIM_RANDOM_START="halyard_alf ${prefix}halyard_alf" \
    "$simulate" rtl halyard_alf_tb "${model_files[@]}" "${reference_files[@]}" "${design_files[@]}" \
    +incdir+"$root/tb" "${bench_files[@]}" "$@") > "$log" 2>&1
  status=$?
  grep -E "^(GATING (COMPARED|PASS|FAIL)|BENCH (PASS|FAIL))" "$log" | sed 's/^/  /'
  verdict=$(grep -E "^GATING (PASS|FAIL)" "$log" | tail -1)
  counts=$(sed -n -E 's/^GATING COMPARED ([0-9]+) clk cycles, ([0-9]+) cfg_clk cycles, ([0-9]+) solver beats, ([0-9]+) acknowledged.*/\1 \2 \3 \4/p' "$log")
  if [ -z "$verdict" ] || [ -z "$counts" ]; then
    tail -5 "$log" | sed 's/^/  /'
    echo "  $name ended without a verdict (exit $status)"
    return 2
  fi
  if [[ $verdict == "GATING FAIL"* ]]; then
    return 1
  fi
  read -r clk_cycles cfg_cycles beats acknowledged <<< "$counts"
  if [ "$clk_cycles" -lt $min_clk_cycles ] || [ "$cfg_cycles" -lt $min_cfg_cycles ] \
     || [ "$beats" -lt $min_beats ] || [ "$acknowledged" -lt $min_acknowledged ]; then
    echo "  $name compared too little (at least $min_clk_cycles clk cycles, $min_cfg_cycles cfg_clk cycles," \
      "$min_beats solver beat and $min_acknowledged acknowledged cycle)"
    return 2
  fi
  if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$log"; then
    echo "  $name: the bench did not pass (exit $status)"
    return 2
  fi
  return 0
}

# Compare on each bench run, with the bench's seed for both random start states
passed=0
failed=0
while read -r line; do
  plusargs=($line)
  name=$(sed -n -E 's/.*\+test=(\w+).*/\1/p' <<< "$line")
  seed=$(sed -n -E 's/.*\+seed=([0-9]+).*/\1/p' <<< "$line")
  run_lockstep "${name:-run$((passed + failed))}" "${seed:-1}" "${plusargs[@]}"
  status=$?
  if [ $status -eq 0 ]; then
    echo "$name: passed"
    passed=$((passed + 1))
  else
    echo "$name: FAILED"
    failed=$((failed + 1))
  fi
done < "$runs"

echo "lock-step test took $(( $(date +%s) - start )) s"
echo "$passed passed, $failed failed"
if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "GATING TEST FAIL"
  exit 1
fi
echo "GATING TEST PASS"
