#!/usr/bin/env bash
# Equivalence check of a damaged placed netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

placed=build/scan_sim/halyard_alf.v
work=build/equiv_fault
damaged=$work/halyard_alf.v

# Build the placed netlist
echo "== placing the design and writing its netlist"
make --no-print-directory place "$placed"

# Turn the AND gate that joins two input ports (the two resets, for the register bridge) into an OR gate
# A fault deeper in the datapath tends to end as no answer rather than a difference, which would prove nothing here.
echo "== damaging a copy of $placed"
mkdir -p "$work"
python3 - "$placed" "$damaged" <<'EOF'
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
inputs = set(re.findall(r"^\s*input\s+(\w+);", text, re.M))
instances = {}
driver = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
    name = match.group(2).strip()
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    instances[name] = (match, pins)
    if "Y" in pins:
        driver[pins["Y"]] = name


def port_behind_buffers(net):
    while net in driver and re.match(r"(BUF|HB)", instances[driver[net]][0].group(1)):
        net = instances[driver[net]][1]["A"]
    return net if net in inputs else None


gates = sorted(name for name, (match, pins) in instances.items()
               if re.match(r"AND2x\d+_ASAP7", match.group(1))
               and port_behind_buffers(pins["A"]) and port_behind_buffers(pins["B"]))
if not gates:
    sys.exit("no AND gate joins two input ports")
match, pins = instances[gates[0]]
damaged_cell = match.group(1).replace("AND2", "OR2")
open(target, "w").write(text[:match.start(1)] + damaged_cell + text[match.end(1):])
print(f"{gates[0]} ({match.group(1)}) of {port_behind_buffers(pins['A'])} and {port_behind_buffers(pins['B'])}"
      f" is now {damaged_cell}")
EOF

# Check it, which must end in a difference rather than a pass or no answer
echo "== checking the damaged netlist"
if make --no-print-directory equiv EQUIV_NETLIST="$damaged" EQUIV_DIR="$work"; then
  echo "the damaged netlist passed the equivalence check"
  echo "0 passed, 1 failed"
  exit 1
fi
result=$(cat "$work/result" 2>/dev/null || echo "no result")
if [[ "$result" != "exit 1" ]]; then
  echo "the check of the damaged netlist ended with '$result', not with a difference"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "the damaged netlist differs from the RTL, as it should"
echo "1 passed, 0 failed"
