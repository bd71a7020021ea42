#!/usr/bin/env python3
"""Runs the project's floorplan and layout rule checks on the placed and routed design and on damaged copies of them."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = Path(os.environ.get("FLOW_DIR", ROOT / "build" / "flow"))
WORK = ROOT / "build" / "tests" / "flow"
OUTLINE = os.environ.get("FLOW_OUTLINE", "")
SETTINGS = [ROOT / "flow" / "settings.tcl"] + ([ROOT / "flow" / f"outline_{OUTLINE}.tcl"] if OUTLINE else [])
PIN_ORDER = ROOT / "views" / "halyard_alf.lef"

sys.path.insert(0, str(ROOT / "scripts"))
from check_placement_rules import path_delay  # noqa: E402


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def floorplan(def_file):
    return run("check_floorplan.py", "--def", def_file, "--settings", *SETTINGS, "--outline", OUTLINE or "release",
               "--pin-order", PIN_ORDER)


def placement(def_file, stages):
    return run("check_placement_rules.py", "--def", def_file, "--stages", stages, "--settings", *SETTINGS,
               "--outline", OUTLINE or "release")


def demand_map(def_file, guides):
    return run("congestion_map.py", "--def", def_file, "--guides", guides, "--settings", *SETTINGS)


def set_stage_delays(text, delays):
    """The stage report with each named stage's paths stretched alike, so that its longest path takes the given delay."""
    out = []
    for part in re.split(r"(?m)^(?=Stage )", text):
        name = part.split()[1] if part.startswith("Stage ") else None
        if name not in delays:
            out.append(part)
            continue
        paths = re.split(r"(?m)^(?=Startpoint: )", part)
        longest = max(path_delay(path) for path in paths[1:])
        factor = delays[name] / longest

        def stretch(path):
            extra = path_delay(path) * (factor - 1)
            return re.sub(r"(?m)^(\s*)(-?[\d.]+)(\s+data arrival time)",
                          lambda m: f"{m.group(1)}{float(m.group(2)) + extra:.2f}{m.group(3)}", path)

        out.append(paths[0] + "".join(stretch(path) for path in paths[1:]))
    return "".join(out)


def stretch_last_path(text, stage, delay):
    """The stage report with the last path of one stage stretched to the given delay."""
    parts = re.split(r"(?m)^(?=Stage )", text)
    index = next(i for i, part in enumerate(parts) if part.startswith(f"Stage {stage}\n"))
    paths = re.split(r"(?m)^(?=Startpoint: )", parts[index])
    extra = delay - path_delay(paths[-1])
    paths[-1] = re.sub(r"(?m)^(\s*)(-?[\d.]+)(\s+data arrival time)",
                       lambda m: f"{m.group(1)}{float(m.group(2)) + extra:.2f}{m.group(3)}", paths[-1])
    parts[index] = "".join(paths)
    return "".join(parts)


def routed_cases(expect, results):
    final = BUILD / "final.def"
    stages = BUILD / "reports" / "mac_stages_routed.rpt"
    print("Routed layout rules")
    if not final.exists() or not stages.exists():
        print(f"MISS the final layout {final} or its stage report is missing: run make checks-routed first")
        results.append(False)
        return
    text = stages.read_text()
    even = set_stage_delays(text, {"select": 500, "multiply": 500, "accumulate": 500})
    path = WORK / "routed_balanced_stages.rpt"
    path.write_text(even)
    expect("routed stages balanced", placement(final, path), True)
    path = WORK / "routed_uneven_stages.rpt"
    path.write_text(set_stage_delays(text, {"select": 500, "multiply": 500, "accumulate": 560}))
    expect("routed accumulate stage 12% longer", placement(final, path), False, "FAIL: worst stage delays lie within 10%")
    path = WORK / "routed_last_path_longer.rpt"
    path.write_text(stretch_last_path(even, "accumulate", 600))
    expect("routed accumulate stage's last path stretched to 600 ps", placement(final, path), False,
           "FAIL: worst stage delays lie within 10%")
    path = WORK / "routed_cut_short.rpt"
    path.write_text(even.replace("library setup time", "library hold time", 1))
    expect("a routed path without its setup time", placement(final, path), False, "is not a complete setup path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", action="store_true", help="also test the rules on the final layout")
    args = parser.parse_args()
    placed = BUILD / "legalize.def"
    stages = BUILD / "reports" / "mac_stages.rpt"
    if not placed.exists() or not stages.exists():
        print(f"the placed design {placed} or its stage report is missing: run make place first")
        print("0 passed, 1 failed")
        return 1
    WORK.mkdir(parents=True, exist_ok=True)
    text = placed.read_text()
    stage_text = stages.read_text()
    results = []

    def expect(name, outcome, passes, says=None):
        code, output = outcome
        ok = (code == 0) == passes and (says is None or says in output)
        results.append(ok)
        print(f"{'ok  ' if ok else 'MISS'} {name}: exit {code}" + ("" if ok else "\n" + output))

    # The floorplan check passes on the placed design and fails on a turned memory
    print("Floorplan check")
    expect("placed design", floorplan(placed), True)
    turned = WORK / "turned_memory.def"
    match = re.search(r"(- \S*accumulator\S* fakeram7_256x256 \+ FIXED \( \d+ \d+ \) )N ;", text)
    turned.write_text(text.replace(match.group(0), match.group(1) + "FN ;"))
    expect("eastern accumulator memory mirrored", floorplan(turned), False,
           "FAIL: accumulator memories face each other")
    wider = WORK / "wider_die.def"
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    wider.write_text(text.replace(die.group(0), f"DIEAREA ( {die.group(1)} {die.group(2)} ) ( {int(die.group(3)) + 432} {die.group(4)} )", 1))
    expect("die made 0.432 um wider", floorplan(wider), False, "FAIL: die is the specification's outline")
    swapped = WORK / "swapped_pins.def"
    places = {name: re.search(rf"(?m)^    - {re.escape(name)} \+ NET .*\n(?:.*\n)*?.*(?:PLACED|FIXED) (\( -?\d+ -?\d+ \))", text)
              for name in ("band_data[0]", "band_data[1]")}
    first, second = (places[name] for name in ("band_data[0]", "band_data[1]"))
    swapped.write_text(text[:first.start(1)] + second.group(1) + text[first.end(1):second.start(1)] + first.group(1)
                       + text[second.end(1):])
    expect("two band pins swapped", floorplan(swapped), False, "FAIL: signal pins keep the order of")

    # The region and demand map reads a guide file, and fails on a line that it cannot read
    print("Region and demand map")
    guides = WORK / "small.guide"
    guides.write_text("net_a\n(\n1000 1000 5560 1570 M2\n5000 1000 5570 9000 M3\n)\nnet_b\n(\n2000 2000 2570 2570 M4\n)\n")
    expect("a small guide file", demand_map(placed, guides), True, "north of the accumulators")
    guides.write_text("net_a\n(\n1000 1000 5560 M2\n)\n")
    expect("a guide with a coordinate missing", demand_map(placed, guides), False, "FAIL: ")

    # Each placement rule fails on its own damaged input
    print("Placement rules")
    even = WORK / "balanced_stages.rpt"
    even.write_text(set_stage_delays(stage_text, {"select": 500, "multiply": 500, "accumulate": 500}))
    expect("balanced stages", placement(placed, even), True)
    uneven = WORK / "uneven_stages.rpt"
    uneven.write_text(set_stage_delays(stage_text, {"select": 500, "multiply": 600, "accumulate": 500}))
    expect("multiply stage 20% longer", placement(placed, uneven), False, "FAIL: worst stage delays lie within 10%")

    merged = WORK / "merged_clones.def"
    copy = re.search(r"(?m)^    - (\S+)_clone1 ", text).group(1)
    lines = text.split("\n")
    copy_line = next(i for i, line in enumerate(lines) if f"( {copy}_clone1 QN )" in line)
    own_line = next(i for i, line in enumerate(lines) if f"( {copy} QN )" in line)
    loads = [pin for pin in re.findall(r"\( \S+ \S+ \)", lines[copy_line]) if pin != f"( {copy}_clone1 QN )"]
    lines[copy_line] = re.sub(r"(\( \S+ \S+ \) ?)+", f"( {copy}_clone1 QN ) ", lines[copy_line], count=1)
    lines[own_line] = lines[own_line].replace(f"( {copy} QN )", f"( {copy} QN ) " + " ".join(loads))
    damaged = "\n".join(lines)
    merged.write_text(damaged)
    expect("a copy's loads moved back onto its register", placement(merged, even), False,
           "FAIL: no operand, phase or stall register drives over 16 loads")

    slvt = WORK / "all_slvt.def"
    slvt.write_text(re.sub(r"(?m)^(    - \S+ \w+_ASAP7_75t_)L ", r"\1SL ", text))
    expect("every cell swapped to SLVT", placement(slvt, even), False, "FAIL: SLVT cells are at most 32%")

    crowded = WORK / "short_core.def"
    rows = re.findall(r"(?m)^ROW .*\n", text)
    lowest = sorted(rows, key=lambda row: int(row.split()[4]))[: len(rows) * 3 // 4]
    crowded.write_text(text.replace("".join(rows), "".join(lowest)))
    expect("core cut by a quarter", placement(crowded, even), False, "FAIL: placed utilisation stays under")

    # The same rules on the final layout, with stages timed on propagated clocks and extracted wires
    if args.routed:
        routed_cases(expect, results)

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
