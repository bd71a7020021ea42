#!/usr/bin/env python3
"""Worst slack at the block's ports by group, from a sign-off run's timing tables"""

import argparse
import sys
from pathlib import Path

GROUPS = (("band", ("band_",)), ("core", ("core_",)), ("solver", ("sol_",)), ("register port", ("csr_",)),
          ("scan", ("scan_",)))


def group_of(pin):
    port = pin.split("/")[0].split("[")[0]
    if "/" in pin and not pin.startswith(("band_", "core_", "sol_", "csr_", "scan_")):
        return None
    for name, prefixes in GROUPS:
        if port.startswith(prefixes):
            return name
    return None


def worst(table, check):
    """{(group, direction): slack in ps} over the paths that start at an input or end at an output."""
    result = {}
    rows = 0
    for line in open(table):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != check:
            continue
        if len(fields) < 7:
            raise ValueError(f"unread slack line in {table}: {line.strip()}")
        rows += 1
        slack = 1000 * float(fields[4])
        for pin, direction in ((fields[6], "in"), (fields[5], "out")):
            group = group_of(pin) if "/" not in pin else None
            if group:
                key = (group, direction)
                result[key] = min(result.get(key, slack), slack)
    if not rows:
        raise ValueError(f"no {check} slack in {table}")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=SIGNOFF_FOLDER")
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()

    tables = {}
    for item in args.runs:
        name, folder = item.split("=", 1)
        for corner in ("SS", "FF"):
            for check in ("max", "min"):
                path = Path(folder) / "timing" / args.mode / corner / "sta.tsv"
                if not path.exists():
                    sys.exit(f"FAIL: no {path}")
                tables[(name, corner, check)] = worst(path, check)

    names = [item.split("=", 1)[0] for item in args.runs]
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - Port group\n     - Corner, check\n" + "".join(f"     - {name} (ps)\n" for name in names), end="")
    for group, _ in GROUPS:
        for direction in ("in", "out"):
            for corner, check in (("SS", "max"), ("FF", "min")):
                values = [tables[(name, corner, check)].get((group, direction)) for name in names]
                if all(value is None for value in values):
                    continue
                label = f"{corner} {'setup' if check == 'max' else 'hold'}"
                print(f"   * - {group} {direction}puts\n     - {label}\n" +
                      "".join(f"     - {'' if value is None else f'{value:+.1f}'}\n" for value in values), end="")


if __name__ == "__main__":
    main()
