#!/usr/bin/env python3
"""Runs the project's floorplan and placement checks on the placed design and on damaged copies of it."""

import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "flow"
WORK = ROOT / "build" / "tests" / "flow"
SETTINGS = ROOT / "flow" / "settings.tcl"


def run(script, *arguments):
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / script), *map(str, arguments)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def floorplan(def_file):
    return run("check_floorplan.py", "--def", def_file, "--settings", SETTINGS)


def placement(def_file, stages):
    return run("check_placement_rules.py", "--def", def_file, "--stages", stages, "--settings", SETTINGS)


def scaled_stages(text, factors):
    """The stage report with each stage's arrival times scaled, so that its delay changes by that factor."""
    parts = re.split(r"(?m)^(?=Stage )", text)
    out = []
    for part in parts:
        name = part.split()[1] if part.startswith("Stage ") else None
        factor = factors.get(name, 1.0)
        out.append(re.sub(r"(?m)^(\s*)(-?[\d.]+)(\s+data arrival time)",
                          lambda m: f"{m.group(1)}{float(m.group(2)) * factor:.2f}{m.group(3)}", part))
    return "".join(out)


def balanced(text):
    """The stage report with every stage's arrival set to that of the first."""
    arrivals = [float(value) for value in re.findall(r"(?m)^\s*(-?[\d.]+)\s+data arrival time", text)]
    first = arrivals[0]
    return re.sub(r"(?m)^(\s*)(-?[\d.]+)(\s+data arrival time)", lambda m: f"{m.group(1)}{first:.2f}{m.group(3)}", text)


def main():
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

    # Each placement rule fails on its own damaged input
    print("Placement rules")
    even = WORK / "balanced_stages.rpt"
    even.write_text(balanced(stage_text))
    expect("balanced stages", placement(placed, even), True)
    uneven = WORK / "uneven_stages.rpt"
    uneven.write_text(scaled_stages(balanced(stage_text), {"multiply": 1.2}))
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
    expect("core cut by a quarter", placement(crowded, even), False, "FAIL: placed utilisation stays under 63%")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
