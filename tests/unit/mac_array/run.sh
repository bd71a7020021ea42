#!/bin/sh
# Build and run the multiply array unit testbench at 12, 18 and 30 columns
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/mac_array/sim"
mkdir -p "$build"
status=0
for columns in 18 12 30; do
  echo "Building for $columns columns"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module alf_mac_array_tb \
    -GCOLUMNS="$columns" -j 4 --Mdir "$build/columns_$columns" -o alf_mac_array_tb \
    "$root/tb/models/asap7_icg.v" "$root/rtl/alf_clock_gate.sv" "$root/rtl/alf_mac_sequencer.sv" \
    "$root/rtl/alf_mac_column.sv" "$root/rtl/alf_flush.sv" "$root/rtl/alf_mac_array.sv" \
    "$root/tests/unit/mac_array/alf_mac_array_tb.sv" > "$build/columns_$columns.build.log" 2>&1
  for run in "+test=stream +seed=1" "+test=stream +seed=2" "+test=reset +seed=3"; do
    echo "Running $run at $columns columns"
    "$build/columns_$columns/alf_mac_array_tb" $run > "$build/run.log" 2>&1 || true
    grep -E "^(alf_mac_array_tb: [0-9]|BENCH)" "$build/run.log"
    if ! grep -q "^BENCH PASS" "$build/run.log" || grep -q "BENCH FAIL" "$build/run.log"; then
      status=1
    fi
  done
done
exit $status
