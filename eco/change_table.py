#!/usr/bin/env python3
"""Table of the metal change: each spare cell that it uses, its island, its distance from the registers that it
serves, and the wire that the change adds.

Reads the change script, the changed layout's DEF and the layout stage's report, and prints reStructuredText
tables for the run record."""

import argparse
import re
import sys
from collections import defaultdict


def def_cells(path):
    """{instance: (master, x, y)} of the DEF's components, at the cell's origin in um."""
    cells = {}
    units = 1000
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             line)
            if match:
                cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)) / units,
                                                          int(match.group(4)) / units)
    return cells


def def_nets(path, names):
    """{net: [(instance, pin)]} of the named nets in the DEF's NETS section."""
    nets = {}
    inside = False
    current = None
    for line in open(path):
        if line.startswith("NETS"):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            name = match.group(1).replace("\\", "")
            current = name if name in names else None
            if current:
                nets[current] = []
        if current:
            # The connections come before the first property, such as the routing
            connections = line.split("+", 1)[0]
            nets[current] += [(instance.replace("\\", ""), pin)
                              for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
            if "+" in line:
                current = None
        if line.rstrip().endswith(";"):
            current = None
    return nets


def change_edits(path):
    """(command, instance, pin, net) of each connection command, names without escapes."""
    edits = []
    for line in open(path):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = [word.strip("{}").replace("\\", "") for word in re.findall(r"\{[^}]*\}|\S+", text)]
        if words[0] in ("eco_connect", "eco_disconnect"):
            edits.append((words[0], words[1], words[2], words[3]))
    return edits


def wire_lengths(path):
    """{net: (before, after)} in um from the layout stage's report, None for a net that was not there."""
    lengths = {}
    net = None
    for line in open(path):
        match = re.match(r"  (\S+)$", line.rstrip())
        if match:
            net = match.group(1).replace("\\", "")
            continue
        match = re.match(r"\s+wire um before (\S+), after (\S+)", line)
        if match and net:
            before, after = (None if value == "none" else float(value) for value in match.groups())
            lengths[net] = (before, after)
    return lengths


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = def_cells(args.def_path)
    edits = change_edits(args.change)
    lengths = wire_lengths(args.report)
    nets = def_nets(args.def_path, {net for _, _, _, net in edits})
    outputs = {"Y", "QN", "Q", "L", "H", "GCLK"}

    def distance(first, second):
        return abs(cells[first][1] - cells[second][1]) + abs(cells[first][2] - cells[second][2])

    # Spare cells that the change connects, with their new inputs and outputs
    used = defaultdict(list)
    for command, instance, pin, net in edits:
        if instance.startswith("spare_") and command == "eco_connect" and not re.match(r"spare_\d+_(low|high)", net):
            used[instance].append(f"{pin} {net}")
    if not used:
        sys.exit("FAIL: the change connects no spare cell")

    print(".. list-table:: Spare cells used by the change, with the cells at the other end of each of their nets")
    print("   :header-rows: 1\n")
    print("   * - Cell\n     - Island\n     - Pins\n     - Driven by, distance in um\n     - Drives, distance in um")
    for instance in sorted(used):
        if instance not in cells:
            sys.exit(f"FAIL: {instance} is not in {args.def_path}")
        drivers = []
        loads = []
        for item in used[instance]:
            pin, net = item.split()
            if net not in nets:
                sys.exit(f"FAIL: net {net} is not in {args.def_path}")
            others = [(other, other_pin) for other, other_pin in nets[net] if other != instance]
            if pin in outputs:
                loads += [f"``{other}/{other_pin}`` {distance(instance, other):.1f}" for other, other_pin in others]
            else:
                drivers += [f"``{other}/{other_pin}`` {distance(instance, other):.1f}" for other, other_pin in others
                            if other_pin in outputs]
        print(f"   * - ``{instance}`` ({cells[instance][0]})\n     - {instance.split('_')[1]}\n"
              f"     - {', '.join(used[instance])}\n     - {'; '.join(drivers)}\n     - {'; '.join(loads)}")

    print("\n.. list-table:: Wire of the changed nets")
    print("   :header-rows: 1\n")
    print("   * - Net\n     - Before, um\n     - After, um\n     - Added, um")
    added = 0.0
    for net in sorted(lengths):
        before, after = lengths[net]
        if after is None:
            sys.exit(f"FAIL: net {net} has no wire after the change")
        added += after - (before or 0.0)
        print(f"   * - ``{net}``\n     - {'new' if before is None else f'{before:.1f}'}\n     - {after:.1f}\n"
              f"     - {after - (before or 0.0):+.1f}")
    print(f"   * - All {len(lengths)} nets\n     -\n     -\n     - {added:+.1f}")


if __name__ == "__main__":
    main()
