#!/usr/bin/env python3
"""Spare cell islands of the final layout: mix, ties, clocking and reach."""

import argparse
import fnmatch
import re
from collections import Counter, defaultdict
from statistics import median

from layout_db import PHYSICAL, REPEATER, Def, Report, kit_lefs, read_lef_masters, read_settings

CLOCK_PORT = "clk"
TIE_KINDS = {"tie_low": 2, "tie_high": 1}
# An island's cells are placed as one group, so a cell farther than this from the island's median point was moved off it
ISLAND_RADIUS = 5.0
REGIONS = [["south-west", "south", "south-east"], ["west", "centre", "east"], ["north-west", "north", "north-east"]]


def plain(name):
    return name.replace("\\", "")


def read_mix(settings):
    words = settings["spare_mix"]
    if len(words) % 3:
        raise SystemExit("FAIL: spare_mix is not a list of kind, master and count")
    mix = {words[i]: (words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)}
    mix["tie_low"] = (settings["spare_tie_low"], TIE_KINDS["tie_low"])
    mix["tie_high"] = (settings["spare_tie_high"], TIE_KINDS["tie_high"])
    return mix


def find_islands(report, layout, mix, prefix):
    """{island number: {kind: {index: instance}}} from the spare instance names."""
    pattern = re.compile(rf"^{re.escape(prefix)}(\d{{2,}})_(\w+?)_(\d+)$")
    islands = defaultdict(lambda: defaultdict(dict))
    strays = []
    for name in layout.components:
        if not name.startswith(prefix):
            continue
        match = pattern.match(name)
        if not match or match.group(2) not in mix:
            strays.append(name)
            continue
        islands[match.group(1)][match.group(2)][int(match.group(3))] = name
    report.check(not strays, "every spare name gives its island, a kind of the mix and an index",
                 f"{len(strays)} not: {' '.join(strays[:4])}" if strays else "")
    return islands


def centre(layout, masters, name):
    left, bottom, right, top = layout.box(name, masters)
    return (left + right) / 2, (bottom + top) / 2


def region(point, core):
    left, bottom, right, top = core
    column = min(2, max(0, int(3 * (point[0] - left) / (right - left))))
    row = min(2, max(0, int(3 * (point[1] - bottom) / (top - bottom))))
    return REGIONS[row][column]


def cell_area(layout, masters, names):
    return sum(masters[layout.components[name]["master"]]["width"] * masters[layout.components[name]["master"]]["height"]
               for name in names)


def report_cells(layout, masters, mix, spares, islands, places):
    core = layout.core()
    cells = [name for name, c in layout.components.items()
             if not PHYSICAL.match(c["master"]) and not masters[c["master"]]["class"].startswith("BLOCK")]
    spare_area = cell_area(layout, masters, spares)
    print(f"    {len(spares)} spare cells in {len(islands)} islands, {spare_area:.1f} um2, "
          f"{100 * len(spares) / len(cells):.2f}% of {len(cells)} placed cells and "
          f"{100 * spare_area / cell_area(layout, masters, cells):.2f}% of their area (taps, fillers, decaps and memories aside)")

    kinds = Counter()
    for found in islands.values():
        for kind, members in found.items():
            for name in members.values():
                kinds[(kind, layout.components[name]["master"])] += 1
    print(f"    {'kind':10s} {'master':24s} {'cells':>6s}")
    for kind in mix:
        for (found_kind, master), count in sorted(kinds.items()):
            if found_kind == kind:
                print(f"    {kind:10s} {master:24s} {count:6d}")

    cells_by_region = Counter(region(centre(layout, masters, name), core) for name in spares)
    islands_by_region = Counter(region(place, core) for place in places.values())
    print(f"    {'region':10s} {'cells':>6s} {'islands':>7s}")
    for name in [region_name for row in reversed(REGIONS) for region_name in row]:
        print(f"    {name:10s} {cells_by_region[name]:6d} {islands_by_region[name]:7d}")


def check_masters(report, layout, mix, islands):
    wrong = []
    for found in islands.values():
        for kind, members in found.items():
            for name in members.values():
                if layout.components[name]["master"] != mix[kind][0]:
                    wrong.append(f"{name} is {layout.components[name]['master']}")
    report.check(not wrong, "every spare is the master that spare_mix gives its kind",
                 f"{len(wrong)} differ: {'; '.join(wrong[:4])}" if wrong else "")


def whole_islands(report, mix, islands):
    whole = []
    short = []
    for number, found in sorted(islands.items()):
        gaps = [f"{kind} {len(found.get(kind, {}))} of {count}" for kind, (master, count) in mix.items()
                if sorted(found.get(kind, {})) != list(range(count))]
        if gaps:
            short.append(f"island {number}: {', '.join(gaps)}")
        else:
            whole.append(number)
    print(f"    islands found: {len(islands)}, holding the whole mix: {len(whole)}")
    report.check(not short, "every island holds the whole mix, each kind at its count, and both tie kinds",
                 f"{len(short)} short: {'; '.join(short[:3])}" if short else f"{len(whole)} islands")
    return whole


def island_places(report, layout, masters, islands):
    """{island: centre of the bounding box of its cells}, each cell checked to lie near the island's median point."""
    places = {}
    spread = []
    worst = (0.0, "")
    for number, found in sorted(islands.items()):
        names = [name for members in found.values() for name in members.values()]
        boxes = [layout.box(name, masters) for name in names]
        places[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                          (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
        centres = {name: centre(layout, masters, name) for name in names}
        middle = (median(x for x, _ in centres.values()), median(y for _, y in centres.values()))
        for name, (x, y) in centres.items():
            distance = abs(x - middle[0]) + abs(y - middle[1])
            worst = max(worst, (distance, name))
            if distance > ISLAND_RADIUS:
                spread.append(f"{name} {distance:.1f} um")
    report.check(not spread, f"every spare lies within {ISLAND_RADIUS} um of its island's median point",
                 f"{len(spread)} beyond: {'; '.join(spread[:4])}" if spread else f"at most {worst[0]:.1f} um, {worst[1]}")
    return places


def source(layout, masters, connections, drivers, net, depth=64):
    """The port or output pin that drives a net through any buffers, and the count of inverters on the way."""
    inversions = 0
    while net and depth:
        depth -= 1
        ports = [pin for component, pin in layout.nets.get(net, []) if component == "PIN"]
        if ports:
            return ("PIN", ports[0]), inversions
        driver = drivers.get(net)
        if not driver:
            return None, inversions
        master = layout.components[driver[0]]["master"]
        if not REPEATER.match(master):
            return driver, inversions
        inversions += master.startswith("INV")
        inputs = [pin for pin, way in masters[master]["pins"].items() if way == "INPUT"]
        net = connections.get((driver[0], inputs[0]))
    return None, inversions


def check_connections(report, layout, masters, islands, scan_enable):
    connections = layout.connections()
    drivers = {}
    for (component, pin), net in connections.items():
        if component != "PIN" and masters[layout.components[component]["master"]]["pins"].get(pin) == "OUTPUT":
            drivers[net] = (component, pin)

    def driven_by(component, pin, expected):
        found, inversions = source(layout, masters, connections, drivers, connections.get((component, pin)))
        return found == expected and inversions % 2 == 0

    ties = []
    loaded = []
    clocking = []
    for number, found in sorted(islands.items()):
        lows = {(name, "L") for name in found.get("tie_low", {}).values()}
        highs = {(name, "H") for name in found.get("tie_high", {}).values()}
        for kind, members in found.items():
            if kind in ("flop", "gate", "tie_low", "tie_high"):
                continue
            for name in members.values():
                pins = masters[layout.components[name]["master"]]["pins"]
                for pin, way in pins.items():
                    net = connections.get((name, pin))
                    if way == "INPUT" and source(layout, masters, connections, drivers, net)[0] not in lows:
                        ties.append(f"{name}/{pin} on {net or 'no net'}")
                    if way == "OUTPUT" and net and any(c != name for c, _ in layout.nets.get(net, [])):
                        loaded.append(f"{name}/{pin} drives {net}")

        flops = found.get("flop", {})
        gate = found.get("gate", {}).get(0)
        if gate is None or 0 not in flops or 1 not in flops:
            continue
        wanted = [
            (gate, "CLK", ("PIN", CLOCK_PORT), f"gate CLK from {CLOCK_PORT}"),
            (gate, "SE", ("PIN", scan_enable), f"gate SE from {scan_enable}"),
            (gate, "ENA", (flops[0], "QN"), "gate ENA from flop 0 QN"),
        ]
        for index, flop in sorted(flops.items()):
            wanted += [(flop, "CLK", (gate, "GCLK"), f"flop {index} CLK from the island's gate"),
                       (flop, "SE", ("PIN", scan_enable), f"flop {index} SE from {scan_enable}")]
        for component, pin, expected, what in wanted:
            if not driven_by(component, pin, expected):
                clocking.append(f"island {number} {what}")
        if source(layout, masters, connections, drivers, connections.get((flops[0], "D")))[0] not in highs:
            clocking.append(f"island {number} flop 0 D not tied high")
        if source(layout, masters, connections, drivers, connections.get((flops[1], "D")))[0] not in lows:
            clocking.append(f"island {number} flop 1 D not tied low")
        for index, flop in sorted(flops.items()):
            if not connections.get((flop, "SI")):
                clocking.append(f"island {number} flop {index} SI unconnected")

    report.check(not ties, "every input of a logic spare is on a tie-low net of its own island",
                 f"{len(ties)} not: {'; '.join(ties[:4])}" if ties else "")
    report.check(not loaded, "every output of a logic spare is open", f"{len(loaded)} drive a load: {'; '.join(loaded[:4])}" if loaded else "")
    report.check(not clocking, "spare flip-flops and clock gates are tied, clocked and scan-enabled as specified",
                 f"{len(clocking)} connections differ: {'; '.join(clocking[:4])}" if clocking else "")


def check_reach(report, layout, masters, patterns, places, reach):
    registers = defaultdict(list)
    for name, component in layout.components.items():
        pins = masters[component["master"]]["pins"]
        if "CLK" not in pins or component["master"].startswith("ICG") or masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        for pattern in patterns:
            if fnmatch.fnmatchcase(plain(name), pattern):
                registers[pattern].append(name)
    unmatched = [pattern for pattern in patterns if not registers[pattern]]
    report.check(not unmatched, "every pattern of spare_control_registers matches a register",
                 f"{len(unmatched)} match none: {' '.join(unmatched[:6])}" if unmatched else f"{len(patterns)} patterns")
    total = len({name for names in registers.values() for name in names})
    if not places:
        print(f"    {total} control registers")
        report.check(False, f"every control register lies within {reach} um of a whole island's centre", "no whole island")
        return

    print(f"    {'pattern':36s} {'registers':>9s} {'beyond':>6s} {'worst (um)':>10s}")
    worst = (0.0, "", "")
    beyond = 0
    for pattern in patterns:
        farthest = (0.0, "", "")
        over = 0
        for name in registers[pattern]:
            x, y = centre(layout, masters, name)
            distance, number = min((abs(x - px) + abs(y - py), number) for number, (px, py) in places.items())
            farthest = max(farthest, (distance, plain(name), number))
            over += distance > reach
        beyond += over
        worst = max(worst, farthest)
        print(f"    {pattern:36s} {len(registers[pattern]):9d} {over:6d} {farthest[0]:10.1f}")
    print(f"    {total} control registers, the farthest {worst[1]} at {worst[0]:.1f} um from island {worst[2]}")
    report.check(beyond == 0, f"every control register lies within {reach} um of a whole island's centre",
                 f"{beyond} beyond, worst {worst[0]:.1f} um, {worst[1]}")


def check_near(report, layout, masters, patterns, places, bound):
    if not patterns:
        print("    no register is named for an island near it")
        return
    named = [name for name, component in layout.components.items()
             if "CLK" in masters[component["master"]]["pins"] and not component["master"].startswith("ICG")
             and any(fnmatch.fnmatchcase(plain(name), pattern) for pattern in patterns)]
    if not named or not places:
        report.check(False, f"every register of spare_near_registers lies within {bound} um of a whole island's centre",
                     "no register matches" if not named else "no whole island")
        return
    far = []
    for name in sorted(named):
        x, y = centre(layout, masters, name)
        distance, number = min((abs(x - px) + abs(y - py), number) for number, (px, py) in places.items())
        print(f"    {plain(name)} at {distance:.1f} um from island {number}")
        if distance > bound:
            far.append(f"{plain(name)} {distance:.1f} um")
    report.check(not far, f"every register of spare_near_registers lies within {bound} um of a whole island's centre",
                 "; ".join(far))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings.tcl and the outline's settings file, if any")
    parser.add_argument("--islands", type=int, help="islands that the layout must hold (default: spare_count)")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    mix = read_mix(settings)
    prefix = settings["spare_prefix"]
    reach = float(settings["spare_reach"])
    patterns = settings["spare_control_registers"]
    masters = read_lef_masters(kit_lefs(settings))
    report = Report(f"Spare cells of {args.def_file}")
    layout = Def(args.def_file)

    # Find the islands
    islands = find_islands(report, layout, mix, prefix)
    spares = [name for found in islands.values() for members in found.values() for name in members.values()]
    report.check(bool(spares), f"the layout holds spare cells named {prefix}NN_KIND_K", f"{len(spares)} cells")
    places = {}
    if spares:
        check_masters(report, layout, mix, islands)
        whole = whole_islands(report, mix, islands)
        count = args.islands if args.islands is not None else int(settings["spare_count"])
        report.check(len(islands) == count, f"the layout holds {count} islands", f"{len(islands)} found")
        unplaced = [name for name in spares if layout.components[name]["status"] not in ("PLACED", "FIXED")]
        report.check(not unplaced, "every spare is placed", f"{len(unplaced)} not: {' '.join(unplaced[:4])}" if unplaced else "")
        if unplaced:
            report.finish()
        places = island_places(report, layout, masters, islands)
        report_cells(layout, masters, mix, spares, islands, places)
        places = {number: places[number] for number in whole}

        # Check the ties, clocks and scan enables
        check_connections(report, layout, masters, islands, settings["scan_enable_port"])

    # Measure the reach from each control register, and from the registers that want an island near them
    # The flow places those islands within the near distance, and legalization and repair may move cells by up to the
    # 4 um that the reach bound also allows.
    check_reach(report, layout, masters, patterns, places, reach)
    check_near(report, layout, masters, settings.get("spare_near_registers", []), places,
               float(settings.get("spare_near_distance", 0)) + 4.0)
    report.finish()


if __name__ == "__main__":
    main()
