#!/usr/bin/env python3
"""Layout rules of the specification: stage balance, register fanout, threshold mix and utilisation."""

import argparse
import fnmatch
import re
from pathlib import Path

from layout_db import PHYSICAL, REPEATER, Def, Report, kit_lefs, read_lef_masters, read_settings

STAGE_SPREAD = 0.10
MAX_LOADS = 16
SLVT_SHARE = 0.32
# Placed cells, taps and memories at most 10 points over the outline's utilisation, that of release 2.0's outline
# or of the compact derivative's
UTILISATION_CEILINGS = {"release": 0.63, "compact": 0.70}


def path_delay(text):
    """A setup path's arrival less the launch clock, plus the capture's setup time; None if the path is incomplete."""
    arrival = re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M)
    launch = re.search(r"^\s*-?[\d.]+\s+(-?[\d.]+)\s+clock network delay", text, re.M)
    setup = re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library setup time", text, re.M)
    if not (arrival and launch and setup):
        return None
    return float(arrival.group(1)) - float(launch.group(1)) - float(setup.group(1))


def stage_delays(path):
    """{stage: (delay, startpoint, endpoint, paths)} for the longest of the paths reported for each stage."""
    text = Path(path).read_text()
    stages = {}
    for block in re.split(r"^Stage ", text, flags=re.M)[1:]:
        name = block.split()[0]
        found = []
        for part in re.split(r"^(?=Startpoint: )", block, flags=re.M)[1:]:
            delay = path_delay(part)
            if delay is None:
                raise SystemExit(f"FAIL: a path of stage {name} in {path} is not a complete setup path")
            start = re.search(r"^Startpoint: (\S+)", part, re.M).group(1)
            end = re.search(r"^Endpoint: (\S+)", part, re.M).group(1)
            found.append((delay, start, end))
        if not found:
            raise SystemExit(f"FAIL: the report of stage {name} in {path} holds no setup path")
        stages[name] = (*max(found), len(found))
    return stages


def check_stages(report, path):
    stages = stage_delays(path)
    for name, (delay, start, end, paths) in stages.items():
        print(f"    stage {name}: {delay:.1f} ps from {start} to {end}, the longest of {paths} paths")
    expected = {"select", "multiply", "accumulate"}
    report.check(expected <= stages.keys(), "report holds the select, multiply and accumulate stages", " ".join(stages))
    delays = [delay for delay, _, _, _ in stages.values()]
    spread = max(delays) / min(delays) - 1 if delays and min(delays) > 0 else float("inf")
    report.check(spread <= STAGE_SPREAD, "worst stage delays lie within 10% of each other", f"{100 * spread:.1f}% apart")


def leaf_loads(layout, connections, masters, net, seen):
    """The loads of a net at the leaves of its buffer and inverter trees."""
    count = 0
    for component, pin in layout.nets.get(net, []):
        if component == "PIN":
            count += 1
            continue
        master = layout.components[component]["master"]
        if masters[master]["pins"].get(pin) == "OUTPUT":
            continue
        if REPEATER.match(master):
            output = next((connections.get((component, p)) for p, way in masters[master]["pins"].items() if way == "OUTPUT"), None)
            if output and output not in seen:
                seen.add(output)
                count += leaf_loads(layout, connections, masters, output, seen)
        else:
            count += 1
    return count


def check_fanout(report, layout, masters, patterns):
    connections = layout.connections()
    registers = [name for name, c in layout.components.items() if "CLK" in masters[c["master"]]["pins"]
                 and not c["master"].startswith("ICG") and any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)]
    report.check(bool(registers), "operand, phase and stall registers are found", f"{len(registers)} with their copies")
    over = []
    worst = 0
    for name in registers:
        net = connections.get((name, "QN")) or connections.get((name, "Q"))
        loads = leaf_loads(layout, connections, masters, net, {net}) if net else 0
        worst = max(worst, loads)
        if loads > MAX_LOADS:
            over.append(f"{name} {loads}")
    report.check(not over, "no operand, phase or stall register drives over 16 loads", "; ".join(over[:4]) or f"at most {worst}")


def check_cells(report, layout, masters, ceiling):
    cells = [c["master"] for c in layout.components.values()
             if not masters[c["master"]]["class"].startswith("BLOCK") and not PHYSICAL.match(c["master"])]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    report.check(slvt <= SLVT_SHARE * len(cells), "SLVT cells are at most 32% of the cells", f"{slvt} of {len(cells)}, {100 * slvt / len(cells):.1f}%")
    left, bottom, right, top = layout.core()
    placed = sum(masters[c["master"]]["width"] * masters[c["master"]]["height"] for c in layout.components.values()
                 if not re.match(r"^(FILLER|DECAP)", c["master"]))
    utilisation = placed / ((right - left) * (top - bottom))
    report.check(utilisation <= ceiling, f"placed utilisation stays under {100 * ceiling:.0f}%", f"{100 * utilisation:.1f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="placed or final DEF")
    parser.add_argument("--stages", required=True, help="timing report of the worst paths of each stage")
    parser.add_argument("--settings", required=True, nargs="+", help="the flow's settings.tcl and the outline's settings file, if any")
    parser.add_argument("--outline", choices=sorted(UTILISATION_CEILINGS), default="release", help="the specification's outline")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    report = Report(f"Layout rules of {args.def_file} and {args.stages}")
    check_stages(report, args.stages)
    masters = read_lef_masters(kit_lefs(settings))
    layout = Def(args.def_file)
    check_fanout(report, layout, masters, settings["clone_patterns"])
    check_cells(report, layout, masters, UTILISATION_CEILINGS[args.outline])
    report.finish()


if __name__ == "__main__":
    main()
