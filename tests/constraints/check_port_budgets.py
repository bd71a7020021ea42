#!/usr/bin/env python3
"""Check that the constraints give the reset pins the input budget of their limit entry.

The sign-off's constraint check does not hold a port to its budget where a set_max_delay covers all its paths, as the
reset constraints cover the resets'. This check stands in for it on those limit entries alone: every input port that
such an entry names, in each of its modes, must have an input delay on the clock that the specification gives it,
whose largest -max is at least the entry's input budget and whose smallest -min is at most its least.
"""

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# The limit entries whose ports a set_max_delay covers on every path, with their clock from the specification's port
# budgets
CLOCKS = {"*rst_n": "cfg_clk"}


def input_delays(sdc_text):
    """{port: [(clock, side, ps)]} from the timer's own write_sdc output."""
    delays = {}
    text = sdc_text.replace("\\\n", " ")
    for line in text.splitlines():
        if not line.startswith("set_input_delay"):
            continue
        clock = re.search(r"-clock \[get_clocks \{(\S+?)\}\]", line)
        value = re.match(r"set_input_delay (-?[0-9.]+) ", line)
        ports = re.findall(r"\[get_ports \{(\S+?)\}\]", line)
        if not clock or not value or not ports:
            raise SystemExit(f"cannot read the line '{line}'")
        sides = [side for side in ("max", "min") if f"-{side}" in line] or ["max", "min"]
        for port in ports:
            for side in sides:
                delays.setdefault(port, []).append((clock.group(1), side, float(value.group(1))))
    return delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", nargs="+", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--sta", default="sta -no_splash -exit -threads 1")
    arguments = parser.parse_args()

    limits = tomllib.loads(Path(arguments.limits).read_text())
    entries = [entry for entry in limits.get("timing", {}).get("port", [])
               if entry["name"] in CLOCKS and "input_ns" in entry]
    if len(entries) != len(CLOCKS):
        raise SystemExit(f"{arguments.limits}: expected an entry with an input budget for each of {sorted(CLOCKS)}")
    work = Path(arguments.work)
    work.mkdir(parents=True, exist_ok=True)

    problems = []
    checked = 0
    for mode in sorted({mode for entry in entries for mode in entry.get("modes", ["func", "shift"])}):
        output = work / f"port_delays_{mode}.sdc"
        output.unlink(missing_ok=True)
        environment = {"CHECK_NETLIST": arguments.netlist, "CHECK_TOP": arguments.top, "CHECK_MODE": mode,
                       "CHECK_SDC": " ".join(arguments.sdc), "CHECK_OUTPUT": str(output)}
        result = subprocess.run(arguments.sta.split() + ["tests/constraints/port_delays.tcl"], capture_output=True,
                                text=True, env={**os.environ, **environment})
        if result.returncode != 0 or not output.exists():
            print(result.stdout[-2000:] + result.stderr[-2000:])
            raise SystemExit(f"the timer could not read the constraints in {mode} mode")
        delays = input_delays(output.read_text())
        ports = re.findall(r"^\s*input\s+(?:wire\s+)?(?:\[[^]]+\]\s*)?([\w,\s]+);", Path(arguments.netlist).read_text(),
                           re.M)
        inputs = {name.strip() for group in ports for name in group.split(",") if name.strip()}
        for entry in entries:
            if mode not in entry.get("modes", ["func", "shift"]):
                continue
            least, budget = (1000 * value for value in entry["input_ns"])
            clock = CLOCKS[entry["name"]]
            named = sorted(port for port in inputs if fnmatch.fnmatchcase(port, entry["name"]))
            if not named:
                problems.append(f"{mode}: no input port matches {entry['name']}")
            for port in named:
                checked += 1
                found = [delay for delay in delays.get(port, []) if delay[0] == clock]
                largest = max((ps for _, side, ps in found if side == "max"), default=None)
                smallest = min((ps for _, side, ps in found if side == "min"), default=None)
                if largest is None or largest < budget:
                    problems.append(f"{mode}: {port} has {'no' if largest is None else f'a {largest:g} ps'} maximum "
                                    f"input delay on {clock}, against the budget of {budget:g} ps")
                elif smallest is None or smallest > least:
                    problems.append(f"{mode}: {port} has {'no' if smallest is None else f'a {smallest:g} ps'} "
                                    f"minimum input delay on {clock}, against {least:g} ps at most")
                else:
                    print(f"{mode}: {port} input delay {smallest:g} to {largest:g} ps on {clock}, "
                          f"budget {least:g} to {budget:g} ps ({entry['name']})")
    for problem in problems:
        print(f"FAIL {problem}")
    print(f"{checked} port budgets checked, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
