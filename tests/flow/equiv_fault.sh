#!/usr/bin/env bash
# Equivalence check of damaged copies of the placed netlist
set -euo pipefail
cd "$(dirname "$0")/../.."

build=${BUILD:-build}
placed=$build/scan_sim/halyard_alf.v

# Faults that the check has to catch, or those named on the command line
faults=("$@")
if [[ ${#faults[@]} -eq 0 ]]; then
  faults=(reset_gate clear_count)
fi

# Build the placed netlist
echo "== placing the design and writing its netlist"
make --no-print-directory place "$placed"

# Damage a copy of the netlist with one fault:
#   reset_gate   the AND gate that joins the two reset ports (for the register bridge) becomes an OR gate
#   clear_count  bit 2 of the accumulators' clearing address incrementer is inverted while it counts, that is
#                while the clearing flag and the last stage of the clk reset synchronizer are set, so the
#                memories are cleared at wrong addresses
#   lane_sum     one sum bit of an accumulator lane adder is inverted before its register
#   column_sum   one sum bit of a multiply column compressor is inverted before its register
damage() {
  python3 - "$@" <<'EOF'
import re
import sys

fault, source, target = sys.argv[1:]
text = open(source).read()
inputs = set(re.findall(r"^\s*input\s+(\w+);", text, re.M))
instances = {}
driver = {}
for match in re.finditer(r"^ (\w+) (\\\S+ |\w+) \((.*?)\);", text, re.M | re.S):
    name = match.group(2).strip().lstrip("\\")
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
    instances[name] = (match, pins)
    for pin in ("Y", "Q", "QN"):
        if pin in pins:
            driver[pins[pin]] = name
masters = {match.group(1) for match, pins in instances.values()}


def behind_buffers(net, cells="BUF|HB"):
    while net in driver and re.match(rf"({cells})", instances[driver[net]][0].group(1)):
        net = instances[driver[net]][1]["A"]
    return net


# Find a register by its RTL name, leaving out the copies that layout makes
def register(name):
    found = [instance for instance in instances
             if instance.startswith(name + "$") and not re.search(r"_clone\d+$", instance)]
    if len(found) != 1:
        sys.exit(f"no single register {name} in the netlist")
    return found[0]


def existing(master):
    if master not in masters:
        sys.exit(f"{master} is not used in the netlist, so it may not exist")
    return master


def swap_master(name, master):
    match, pins = instances[name]
    print(f"{name} ({match.group(1)}) is now {existing(master)}")
    return text[:match.start(1)] + master + text[match.end(1):]


# Invert the data input of a register, or only while the registers named in while_set all hold 1
def invert_data(name, while_set=()):
    match, pins = instances[name]
    cells = []
    if while_set:
        inverted = []
        for index, other in enumerate(while_set):
            other_pins = instances[other][1]
            if "QN" in other_pins:
                inverted.append(other_pins["QN"])
            else:
                inverted.append(f"damaged_inverted{index}")
                cells.append(f" {existing('INVx1_ASAP7_75t_L')} damaged_inverter{index} (.A({other_pins['Q']}),\n"
                             f"    .Y(damaged_inverted{index}));")
        cells.append(f" {existing('NOR2x1_ASAP7_75t_L')} damaged_condition (.A({inverted[0]}),\n"
                     f"    .B({inverted[1]}),\n    .Y(damaged_when));")
        cells.append(f" {existing('XOR2x1_ASAP7_75t_L')} damaged_inverter (.A({pins['D']}),\n"
                     f"    .B(damaged_when),\n    .Y(damaged_data));")
    else:
        cells.append(f" {existing('INVx1_ASAP7_75t_L')} damaged_inverter (.A({pins['D']}),\n"
                     f"    .Y(damaged_data));")
    cell = "\n".join([match.group(0).replace(f".D({pins['D']})", ".D(damaged_data)")] + cells)
    damaged = text[:match.start()] + cell + text[match.end():]
    wires = "".join(f" wire {wire};\n" for wire in re.findall(r"\.Y\((damaged_\w+)\)", cell))
    declaration = re.search(r"^ wire ", damaged, re.M)
    condition = f" while {' and '.join(while_set)} hold 1" if while_set else ""
    print(f"the data input of {name} ({pins['D']}) is inverted{condition}")
    return damaged[:declaration.start()] + wires + damaged[declaration.start():]


if fault == "reset_gate":
    gates = sorted(name for name, (match, pins) in instances.items()
                   if re.match(r"AND2x\d+_ASAP7", match.group(1))
                   and behind_buffers(pins["A"]) in inputs and behind_buffers(pins["B"]) in inputs)
    if not gates:
        sys.exit("no AND gate joins two input ports")
    damaged = swap_master(gates[0], instances[gates[0]][0].group(1).replace("AND2", "OR2"))
elif fault == "clear_count":
    damaged = invert_data(register("u_back_end.u_accumulator.clear_address[2]"),
                          (register("u_back_end.u_accumulator.clearing"), register("u_clk_reset_sync.stage3")))
elif fault == "lane_sum":
    damaged = invert_data(register("u_back_end.u_accumulator.g_lane[0].u_lane.write_data[5]"))
elif fault == "column_sum":
    damaged = invert_data(register("u_mac_array.g_column[0].u_column.sum_q[5]"))
else:
    sys.exit(f"unknown fault {fault}")
open(target, "w").write(damaged)
EOF
}

# Check each damaged copy, which must end in a difference (exit 1) rather than a pass or no answer (exit 2)
passed=0
failed=0
missed=()
for fault in "${faults[@]}"; do
  work=$build/equiv_fault/$fault
  echo "== $fault: damaging a copy of $placed"
  rm -rf "$work"
  mkdir -p "$work"
  if ! damage "$fault" "$placed" "$work/halyard_alf.v"; then
    echo "$fault: the netlist could not be damaged"
    failed=$((failed + 1))
    missed+=("$fault")
    continue
  fi

  echo "== $fault: checking the damaged netlist"
  start=$SECONDS
  make --no-print-directory equiv EQUIV_NETLIST="$work/halyard_alf.v" EQUIV_DIR="$work" || true
  result=$(cat "$work/result" 2>/dev/null || echo "no result")
  if [[ "$result" == "exit 1" ]]; then
    echo "$fault: the damaged netlist differs from the RTL, as it should ($((SECONDS - start)) s)"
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
