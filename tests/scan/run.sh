#!/bin/bash
# Scan shift test of the placed netlist
set -u -o pipefail

if [ $# -ne 3 ]; then
  echo "usage: run.sh NETLIST CHAIN_REPORT BUILD_DIR" >&2
  exit 2
fi
netlist=$1
report=$2
build=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
simulate=${SIMULATE:-$root/tools/simulate.sh}
models=$root/tb/models
chains=16

for file in "$netlist" "$report"; do
  if [ ! -s "$file" ]; then
    echo "FAIL: $file is missing or empty"
    exit 1
  fi
done
mkdir -p "$build"
start=$(date +%s)

# Write the cell models
"$root/tests/scan/cell_models.sh" "$build/asap7_cells.v" || { echo "FAIL: no cell models"; exit 1; }

# Take each chain's length from the report, refusing any line it can't read
lengths=$build/chain_lengths.txt
if ! awk -v chains=$chains '
    /^chain [0-9]+ (clk|cfg_clk) [0-9]+ flip-flops, last / { print $2, $4; count++; next }
    { print "unread line in the chain report: " $0 > "/dev/stderr"; bad = 1 }
    END { if (bad || count != chains) exit 1 }' "$report" > "$lengths"; then
  echo "FAIL: $report does not give exactly $chains chains"
  exit 1
fi

# Count the scan flip-flops of the netlist
scan_flops=$(grep -cE '^\s*SDF\w+_ASAP7_75t_\w+\s' "$netlist")
echo "netlist $netlist: $scan_flops scan flip-flops"

# Run the bench on one netlist, and tell whether it passed
run_bench() {
  local name=$1 design=$2 log=$build/$1.log
  local status
  echo "run $name: $design"
  "$simulate" gates scan_shift_tb "$build/asap7_cells.v" "$models/fakeram_256x64.v" \
    "$models/fakeram7_256x256.v" "$design" "$root/tests/scan/scan_shift_tb.sv" \
    +lengths="$lengths" +scan_flops="$scan_flops" 2>&1 | tee "$log" | sed 's/^/  /'
  status=$?
  if [ $status -eq 0 ] && grep -q "^SCAN SHIFT PASS" "$log"; then
    return 0
  elif [ $status -ne 0 ] && grep -q "^SCAN SHIFT FAIL" "$log"; then
    return 1
  fi
  echo "  run $name ended without a verdict (exit $status)"
  return 2
}

failures=0

# Shift through the placed netlist
run_bench placed "$netlist"
status=$?
if [ $status -eq 0 ]; then
  echo "placed netlist: every chain shifts"
else
  echo "placed netlist: FAILED"
  failures=$((failures + 1))
fi

# Show the bench failing on damaged copies
python3 "$root/tests/scan/damage_netlist.py" "$netlist" "$build/damaged" || { echo "FAIL: no damaged copies"; exit 1; }
for damage in crossed cut short; do
  run_bench "$damage" "$build/damaged/$damage.v"
  status=$?
  if [ $status -eq 1 ]; then
    echo "$damage netlist: failed as it must"
  else
    echo "$damage netlist: NOT caught"
    failures=$((failures + 1))
  fi
done

echo "scan shift test took $(( $(date +%s) - start )) s"
if [ $failures -ne 0 ]; then
  echo "SCAN TEST FAIL: $failures of 4 runs went wrong"
  exit 1
fi
echo "SCAN TEST PASS"
