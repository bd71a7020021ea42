#!/usr/bin/env python3
"""Floorplan and scan check of the placed layout against the specification's targets."""

import argparse
import fnmatch
import re
from pathlib import Path

from layout_db import PHYSICAL, REPEATER, Def, Report, kit_lefs, netlist_cells, read_lef_masters, read_settings

TARGET_ASPECT = 1.2
# Outlines of the specification: release 2.0's, fixed at RTL freeze (section "Outline"), and the compact
# derivative's (section "Compact derivative"), each with its utilisation, core and die in um
OUTLINES = {
    "release": {"utilisation": 0.53, "core": (193.968, 161.46), "die": (198.288, 165.78)},
    "compact": {"utilisation": 0.60, "core": (182.304, 151.74), "die": (186.624, 156.06)},
}
SCAN_CHAINS = 16
TOP_SIGNAL_LAYER = 7
SUPPLY_PIN_LAYERS = {"M8", "M9"}
SIDES = [("band_", "north"), ("core_", "west"), ("sol_", "east"), ("csr_", "south"), ("cfg_", "south"),
         ("scan_", "south"), ("clk", "south"), ("rst_n", "south")]


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d+", name) else 99


def side_of(pin, die):
    left, bottom, right, top = die
    distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
    return min(distances, key=distances.get)


def check_settings(report, settings, outline):
    target = outline["utilisation"]
    report.check(float(settings["utilisation"]) == target, f"flow utilisation setting is {100 * target:.0f}%", settings["utilisation"])
    report.check(float(settings["aspect_ratio"]) == TARGET_ASPECT, "flow aspect ratio setting is 1.2", settings["aspect_ratio"])
    report.check(int(settings["scan_chains"]) == SCAN_CHAINS, "flow builds 16 scan chains", settings["scan_chains"])
    low, high = settings["signal_layers"].split("-")
    clock_low, clock_high = settings["clock_layers"].split("-")
    report.check(layer_number(high) <= TOP_SIGNAL_LAYER and layer_number(clock_high) <= TOP_SIGNAL_LAYER and layer_number(low) >= 1,
                 "signal and clock routing stays within M1 to M7", f"{settings['signal_layers']}, clock {settings['clock_layers']}")
    report.check(set(settings["supply_pin_layers"]) == SUPPLY_PIN_LAYERS, "supply pins are the M8 and M9 straps",
                 " ".join(settings["supply_pin_layers"]))


def check_outline(report, layout, masters, netlist, outline):
    left, bottom, right, top = layout.core()
    target, core_um, die_um = outline["utilisation"], outline["core"], outline["die"]
    width, height = right - left, top - bottom
    area = width * height
    aspect = width / height
    report.check(abs(width - core_um[0]) < 0.001 and abs(height - core_um[1]) < 0.001,
                 f"core is the specification's outline, {core_um[0]:g} x {core_um[1]:g} um", f"{width:.3f} x {height:.3f} um")
    die_width = layout.die[2] - layout.die[0]
    die_height = layout.die[3] - layout.die[1]
    report.check(abs(die_width - die_um[0]) < 0.001 and abs(die_height - die_um[1]) < 0.001,
                 f"die is the specification's outline, {die_um[0]:g} x {die_um[1]:g} um", f"{die_width:.3f} x {die_height:.3f} um")
    report.check(abs(aspect - TARGET_ASPECT) <= 0.01 * TARGET_ASPECT, "core is 1.2:1, wider east to west",
                 f"{width:.2f} x {height:.2f} um, {aspect:.3f}")
    macro_area = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"]
                     for c in layout.components.values() if masters[c["master"]]["class"].startswith("BLOCK"))
    if netlist:
        synthesized = sum(masters[master]["width"] * masters[master]["height"]
                          for master in netlist_cells(netlist).values()
                          if master in masters and not masters[master]["class"].startswith("BLOCK"))
        utilisation = (synthesized + macro_area) / area
        report.check(abs(utilisation - target) <= 0.02,
                     f"outline holds the synthesized cells and memories at {100 * target:.0f}% +-2 points",
                     f"{100 * utilisation:.1f}%")
    placed = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in layout.components.values()
                 if not re.match(r"^(FILLER|DECAP)", c["master"]))
    report.check(target - 0.01 <= placed / area <= target + 0.10,
                 f"placed cells, taps and memories fill {100 * target - 1:.0f}% to {100 * target + 10:.0f}% of the core",
                 f"{100 * placed / area:.1f}%")


def check_memories(report, layout, masters, settings):
    left, bottom, right, top = layout.core()
    halo = float(settings["macro_halo"])
    boxes = {name: layout.box(name, masters) for name, c in layout.components.items()
             if masters[c["master"]]["class"].startswith("BLOCK")}

    accumulators = sorted((n for n in boxes if layout.components[n]["master"] == "fakeram7_256x256"), key=lambda n: boxes[n][0])
    report.check(len(accumulators) == 2, "two accumulator memories", str(len(accumulators)))
    if len(accumulators) == 2:
        west, east = accumulators
        orients = (layout.components[west]["orient"], layout.components[east]["orient"])
        report.check(orients == ("FN", "N"), "accumulator memories face each other, western MY and eastern R0",
                     f"{west} {orients[0]}, {east} {orients[1]}")
        strip = right - boxes[east][2]
        report.check(abs(strip - float(settings["solver_strip"])) <= 0.5 and boxes[west][1] <= bottom + 0.01
                     and boxes[east][1] <= bottom + 0.01,
                     "accumulator memories stand at the south edge, the solver strip's width from the east edge",
                     f"solver strip {strip:.2f} um, south edges {boxes[west][1]:.2f} and {boxes[east][1]:.2f} um")
        channel = boxes[east][0] - boxes[west][2]
        report.check(abs(channel - float(settings["accumulator_channel"])) <= 0.5, "lanes' channel between them has its width",
                     f"{channel:.2f} um")

    buffers = sorted((n for n in boxes if layout.components[n]["master"] == "fakeram_256x64"), key=lambda n: boxes[n][0])
    report.check(len(buffers) == 4, "four input buffer memories", str(len(buffers)))
    if len(buffers) == 4:
        orients = [layout.components[name]["orient"] for name in buffers]
        report.check(orients == ["FN", "N", "FN", "N"], "input buffer memories form two facing pairs", " ".join(orients))
        report.check(all(boxes[name][3] >= top - 0.1 for name in buffers), "input buffer memories stand on the north edge",
                     ", ".join(f"{boxes[name][3]:.2f}" for name in buffers) + f" against {top:.2f}")

    # Keep-outs: a blockage over each memory's halo, and no cell inside it
    for name, box in boxes.items():
        halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        covered = any(b[0] <= halo_box[0] + 0.01 and b[1] <= max(halo_box[1], bottom) + 0.01 and b[2] >= halo_box[2] - 0.01
                      and b[3] >= min(halo_box[3], top) - 0.01 for b in layout.blockages)
        report.check(covered, f"keep-out blockage covers the halo of {name}")
    intruders = []
    for name, component in layout.components.items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["x"] is None:
            continue
        cell = (component["x"], component["y"], component["x"] + master["width"], component["y"] + master["height"])
        for memory, box in boxes.items():
            if cell[0] < box[2] + halo - 0.001 and cell[2] > box[0] - halo + 0.001 and cell[1] < box[3] + halo - 0.001 and cell[3] > box[1] - halo + 0.001:
                intruders.append(f"{name} near {memory}")
    report.check(not intruders, f"no cell within the {halo} um halo of a memory", ", ".join(intruders[:3]))
    return buffers, boxes


def check_pins(report, layout, buffers, boxes):
    wrong, above = [], []
    band_span = (boxes[buffers[1]][2], boxes[buffers[2]][0]) if len(buffers) == 4 else None
    for name, pin in layout.pins.items():
        if pin["special"]:
            if not set(pin["layers"]) <= SUPPLY_PIN_LAYERS:
                above.append(f"{name} on {','.join(sorted(set(pin['layers'])))}")
            continue
        if any(layer_number(layer) > TOP_SIGNAL_LAYER for layer in pin["layers"]):
            above.append(f"{name} on {','.join(pin['layers'])}")
        side = side_of(pin, layout.die)
        wanted = next((want for prefix, want in SIDES if name.startswith(prefix)), None)
        if wanted is None:
            wrong.append(f"{name} has no side")
        elif side != wanted:
            wrong.append(f"{name} on the {side}, not the {wanted}")
        elif wanted == "north" and band_span and not band_span[0] <= pin["x"] <= band_span[1]:
            wrong.append(f"{name} outside the gap between the buffer pairs")
    report.check(not wrong, "signal pins lie on their sides by prefix", "; ".join(wrong[:4]))
    report.check(not above, "signal pins on M1 to M7 and supply pins on M8 and M9", "; ".join(above[:4]))
    wired = sorted(layer for layer in layout.routed_layers if layer_number(layer) > TOP_SIGNAL_LAYER)
    report.check(not wired, "no signal wire above M7", ", ".join(wired))


def lef_pin_places(path):
    """Size and first pin rectangle centres of an abstract, in um."""
    size, pins, name = None, {}, None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            name = None
        elif words[0] == "RECT" and name and name not in pins:
            x1, y1, x2, y2 = map(float, words[1:5])
            pins[name] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if size is None or not pins:
        raise SystemExit(f"FAIL: {path} gives no size or no pins")
    return size, pins


def edge_orders(places, size):
    """Signal pin names of each edge, in order along it."""
    orders = {}
    for name, (x, y) in places.items():
        side = side_of({"x": x, "y": y}, (0.0, 0.0, size[0], size[1]))
        orders.setdefault(side, []).append(name)
    for side, names in orders.items():
        axis = 0 if side in ("north", "south") else 1
        names.sort(key=lambda name: places[name][axis])
    return orders


def check_pin_order(report, layout, path):
    size, pins = lef_pin_places(path)
    wanted = edge_orders({name: place for name, place in pins.items() if name in layout.pins
                          and not layout.pins[name]["special"]}, size)
    left, bottom, right, top = layout.die
    placed = edge_orders({name: (pin["x"] - left, pin["y"] - bottom) for name, pin in layout.pins.items()
                          if not pin["special"]}, (right - left, top - bottom))
    differ = []
    for side in sorted(set(wanted) | set(placed)):
        ours, theirs = placed.get(side, []), wanted.get(side, [])
        if ours != theirs:
            first = next((i for i, (a, b) in enumerate(zip(ours, theirs)) if a != b), min(len(ours), len(theirs)))
            differ.append(f"{side}: {len(ours)} pins against {len(theirs)}, first difference at place {first + 1}")
    report.check(not differ, f"signal pins keep the order of {path} on every edge", "; ".join(differ))


def clock_of(layout, masters, connections, drivers, net, seen=None):
    """The clock port that a net comes from, through gates and buffers."""
    seen = seen or set()
    if net in seen:
        return None
    seen.add(net)
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            return pin
    driver = drivers.get(net)
    if not driver:
        return None
    for pin in ("CLK", "A"):
        source = connections.get((driver, pin))
        if source:
            return clock_of(layout, masters, connections, drivers, source, seen)
    return None


def reaches_output(layout, connections, net, port):
    """Whether a net reaches the port, through buffers and inverters alone."""
    for component, pin in layout.nets.get(net, []):
        if component == "PIN" and pin == port:
            return True
        if component != "PIN" and pin == "A" and REPEATER.match(layout.components[component]["master"]):
            if reaches_output(layout, connections, connections.get((component, "Y")), port):
                return True
    return False


def check_chains(report, layout, masters, settings):
    connections = layout.connections()
    drivers = {}
    for net, pins in layout.nets.items():
        for component, pin in pins:
            if component != "PIN" and masters[layout.components[component]["master"]]["pins"].get(pin) == "OUTPUT":
                drivers[net] = component
    scan_flops = {name for name, c in layout.components.items() if "SI" in masters[c["master"]]["pins"]}
    first_stage = " ".join(settings["synchronizer_first_stage"])
    on_chain, problems, lengths = set(), [], []
    for index in range(SCAN_CHAINS):
        net = layout.pins.get(f"scan_in[{index}]", {}).get("net")
        chain, clocks = [], set()
        while net:
            if reaches_output(layout, connections, net, f"scan_out[{index}]"):
                break
            following, reached = [], [net]
            while reached:
                here = reached.pop()
                for component, pin in layout.nets.get(here, []):
                    if pin == "SI":
                        following.append(component)
                    elif component != "PIN" and REPEATER.match(layout.components[component]["master"]) and pin == "A":
                        reached.append(connections.get((component, "Y")))
            if len(following) != 1:
                problems.append(f"chain {index} breaks after {len(chain)} flip-flops")
                chain = None
                break
            flop = following[0]
            if flop in on_chain:
                problems.append(f"chain {index} meets {flop} twice")
                chain = None
                break
            on_chain.add(flop)
            chain.append(flop)
            clocks.add(clock_of(layout, masters, connections, drivers, connections.get((flop, "CLK"))))
            net = connections.get((flop, "QN"))
        if chain is None:
            continue
        if not net:
            problems.append(f"chain {index} does not reach scan_out[{index}]")
            continue
        lengths.append(len(chain))
        if len(clocks) != 1:
            problems.append(f"chain {index} mixes clocks {sorted(map(str, clocks))}")
        if chain and fnmatch.fnmatchcase(chain[-1].replace("\\", ""), first_stage):
            problems.append(f"chain {index} ends on synchronizer stage {chain[-1]}")
    report.check(not problems, "16 chains from scan_in to scan_out, one clock each, none ending on a synchronizer's first stage",
                 "; ".join(problems[:4]) or f"lengths {min(lengths)} to {max(lengths)}")
    missed = scan_flops - on_chain
    report.check(not missed, "every scan flip-flop is on a chain", f"{len(missed)} missed, such as {sorted(missed)[:2]}" if missed else f"{len(on_chain)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings.tcl and the outline's settings file, if any")
    parser.add_argument("--netlist", help="synthesized netlist, for the outline's utilisation")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="release", help="the specification's outline")
    parser.add_argument("--pin-order", help="an abstract whose pin order every edge keeps")
    args = parser.parse_args()
    outline = OUTLINES[args.outline]

    settings = read_settings(args.settings)
    report = Report(f"Floorplan check of {args.def_file}")
    check_settings(report, settings, outline)
    masters = read_lef_masters(kit_lefs(settings))
    layout = Def(args.def_file)
    unknown = sorted({c["master"] for c in layout.components.values()} - masters.keys())
    if unknown:
        raise SystemExit(f"FAIL: the DEF uses cells that no LEF defines: {unknown[:5]}")
    check_outline(report, layout, masters, args.netlist, outline)
    buffers, boxes = check_memories(report, layout, masters, settings)
    check_pins(report, layout, buffers, boxes)
    if args.pin_order:
        check_pin_order(report, layout, args.pin_order)
    check_chains(report, layout, masters, settings)
    report.finish()


if __name__ == "__main__":
    main()
