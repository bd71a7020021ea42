#!/bin/bash
# Four-state reset test of the RTL and the synthesized netlist
set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: run.sh SYNTH_NETLIST BUILD_DIR CLK_PERIOD_NS" >&2
  exit 2
fi
netlist=$1
build=$2
period=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
models=$root/tb/models
bench=$root/tests/fourstate/fourstate_tb.sv

if [ ! -s "$netlist" ]; then
  echo "FAIL: $netlist is missing or empty"
  exit 1
fi
mkdir -p "$build"
start=$(date +%s)
echo "four-state runs with clk at $period ns"
"$root/tests/scan/cell_models.sh" "$build/asap7_cells.v" || { echo "FAIL: no cell models"; exit 1; }

rtl_files=("${RTL_DIR:-$root/rtl}"/*.sv "$models/asap7_icg.v" "$models/fakeram_256x64.v" "$models/fakeram7_256x256.v" "$bench")
gate_files=("$build/asap7_cells.v" "$models/fakeram_256x64.v" "$models/fakeram7_256x256.v" "$netlist" "$bench")

# Run the bench once, and tell whether it passed
run_bench() {
  local name=$1 mode=$2 log=$build/$1.log
  local status
  shift 2
  echo "run $name"
  "$simulate" "$mode" fourstate_tb "$@" +period_ns="$period" 2>&1 | tee "$log" | sed 's/^/  /'
  status=$?
  if [ $status -eq 0 ] && grep -q "^FOURSTATE PASS" "$log"; then
    return 0
  elif [ $status -ne 0 ] && grep -q "^FOURSTATE FAIL" "$log"; then
    return 1
  fi
  echo "  run $name ended without a verdict (exit $status)"
  return 2
}

failures=0
expect() {
  local wanted=$1 name=$2
  shift 2
  run_bench "$name" "$@"
  local status=$?
  if [ $wanted = pass ] && [ $status -eq 0 ]; then
    echo "$name: passed"
  elif [ $wanted = fail ] && [ $status -eq 1 ]; then
    echo "$name: failed as it must"
  else
    echo "$name: WRONG, expected to $wanted"
    failures=$((failures + 1))
  fi
}

# Reset for 10 ns from an unknown state, then check every output edge, a read of ID and one frame
expect pass rtl rtl "${rtl_files[@]}"
expect pass netlist gates "${gate_files[@]}"

# Show the checks failing when no reset is applied
expect fail rtl_without_reset rtl "${rtl_files[@]}" +reset_ns=0
expect fail netlist_without_reset gates "${gate_files[@]}" +reset_ns=0

echo "four-state test took $(( $(date +%s) - start )) s"
if [ $failures -ne 0 ]; then
  echo "FOURSTATE TEST FAIL: $failures of 4 runs went wrong"
  exit 1
fi
echo "FOURSTATE TEST PASS"
