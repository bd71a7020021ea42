#!/usr/bin/env python3
"""Damaged copies of a scan-stitched netlist, for showing that the shift test fails."""

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
REPEATER = re.compile(r"^(BUF|INV|HB)")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OPEN_NET = "scan_test_open"


def parse(text):
    """Return the statements, for each scan flip-flop its statement index and SI and QN nets, and the repeaters' nets."""
    statements = text.split(";")
    flops = {}
    repeaters = {}
    for index, statement in enumerate(statements):
        match = STATEMENT.match(statement)
        if not match:
            continue
        pins = {name: net.strip() for name, net in PIN.findall(match.group(3))}
        if REPEATER.match(match.group(1)) and "A" in pins and "Y" in pins:
            repeaters.setdefault(pins["A"], []).append(pins["Y"])
        if not match.group(1).startswith("SDF"):
            continue
        if "SI" not in pins or "QN" not in pins:
            sys.exit(f"scan flip-flop {match.group(2)} lacks SI or QN")
        flops[match.group(2)] = (index, pins["SI"], pins["QN"])
    return statements, flops, repeaters


def next_scan_input(net, by_input, repeaters):
    """The net that carries a chain on to the next scan input, through any buffers that repair put on the way."""
    found = [net] if net in by_input else []
    nets = [net]
    while nets and not found:
        nets = [output for net in nets for output in repeaters.get(net, [])]
        found = [net for net in nets if net in by_input]
    if len(found) > 1:
        sys.exit(f"net {net} reaches {len(found)} scan input nets through repeaters")
    return found[0] if found else None


def trace(flops, repeaters, chains):
    """Follow each chain from its scan input through SI and QN."""
    by_input = {}
    for name, (_, scan_input, _) in flops.items():
        by_input.setdefault(scan_input, []).append(name)
    order = []
    for chain in range(chains):
        net = next_scan_input(f"scan_in[{chain}]", by_input, repeaters)
        names = []
        while net is not None:
            if len(by_input[net]) != 1:
                sys.exit(f"net {net} drives {len(by_input[net])} scan inputs")
            name = by_input[net][0]
            names.append(name)
            net = next_scan_input(flops[name][2], by_input, repeaters)
        order.append(names)
        print(f"  chain {chain}: {len(names)} flip-flops in the netlist")
    return order


def connect_si(statements, flops, name, net):
    index, old, _ = flops[name]
    old_pin = re.compile(r"\.SI\(\s*" + re.escape(old) + r"\s*\)")
    statements[index], count = old_pin.subn(lambda _: f".SI({net})", statements[index])
    if count != 1:
        sys.exit(f"could not reconnect SI of {name}")


def write(path, statements):
    text = ";".join(statements)
    text = text.replace("\n wire ", f"\n wire {OPEN_NET};\n wire ", 1)
    path.write_text(text)
    print(f"  wrote {path}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path)
    parser.add_argument("out_dir", type=Path)
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    text = args.netlist.read_text()
    if f" {OPEN_NET};" in text:
        sys.exit(f"{args.netlist} already has a net {OPEN_NET}")
    args.out_dir.mkdir(parents=True, exist_ok=True)
    print(f"tracing the chains of {args.netlist}")
    statements, flops, repeaters = parse(text)
    order = trace(flops, repeaters, args.chains)

    # Swap the scan inputs of flip-flop 100 of chain 2 and flip-flop 600 of chain 9
    damaged = list(statements)
    first, second = order[2][99], order[9][599]
    first_net, second_net = flops[first][1], flops[second][1]
    connect_si(damaged, flops, first, second_net)
    connect_si(damaged, flops, second, first_net)
    print(f"crossed: SI of {first} (chain 2) and {second} (chain 9) swapped")
    write(args.out_dir / "crossed.v", damaged)

    # Leave the scan input of flip-flop 300 of chain 12 open
    damaged = list(statements)
    cut = order[12][299]
    connect_si(damaged, flops, cut, OPEN_NET)
    print(f"cut: SI of {cut} (chain 12) left open")
    write(args.out_dir / "cut.v", damaged)

    # Take flip-flop 500 out of chain 6, so that the chain is one short and the flip-flop on none
    damaged = list(statements)
    skipped, after = order[6][499], order[6][500]
    connect_si(damaged, flops, after, flops[skipped][1])
    connect_si(damaged, flops, skipped, OPEN_NET)
    print(f"short: {skipped} taken out of chain 6")
    write(args.out_dir / "short.v", damaged)


if __name__ == "__main__":
    main()
