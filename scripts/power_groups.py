#!/usr/bin/env python3
"""Power by group from sign-off power checks' instance tables, as an RST table, one column a run.

Groups, by cell and instance name: memories (fakeram*), flip-flops (DFF*, SDF*), clock gates (ICG*), clock tree
(the tree builder's clkbuf* and clkload* buffers, the early branches' root, drivers and delay buffers, and the memories'
and band port's clock buffers), hold buffers (hold*, which the repairs insert), and other logic (the rest).
The assumed memory power of the sign-off configuration is not in the instance table; the row "power_mw" is the run's
own figure, which includes it.
"""

import argparse
import csv
import re
import json
import sys
from collections import OrderedDict
from pathlib import Path

GROUPS = ["Memories (instances)", "Flip-flops", "Clock tree buffers", "Clock gates", "Spare cells", "Hold buffers",
          "Other logic"]


def group(instance, cell):
    if cell.startswith("fakeram"):
        return "Memories (instances)"
    if instance.startswith("spare_"):
        return "Spare cells"
    if cell.startswith(("DFF", "SDF")):
        return "Flip-flops"
    if cell.startswith("ICG"):
        return "Clock gates"
    if instance.startswith(("clkbuf", "clkload", "memory_clock_buffer", "early_clock_buffer", "early_clock_root")) \
            or re.search(r"_clock(_[0-9]+)?_driver(_delay_[0-9]+)?$", instance):
        return "Clock tree buffers"
    if instance.startswith("hold"):
        return "Hold buffers"
    return "Other logic"


def read_run(folder):
    table = Path(folder) / "power" / "instances.tsv"
    report = Path(folder) / "report.json"
    power = OrderedDict((name, [0, 0.0]) for name in GROUPS)
    with open(table, newline="") as file:
        reader = csv.DictReader(file, delimiter="\t")
        if not reader.fieldnames or not {"instance", "cell", "total_w"} <= set(reader.fieldnames):
            raise ValueError(f"{table} has no instance, cell and total_w columns")
        rows = 0
        for row in reader:
            if row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
                continue
            entry = power[group(row["instance"], row["cell"])]
            entry[0] += 1
            entry[1] += float(row["total_w"]) * 1e3
            rows += 1
    if not rows:
        raise ValueError(f"{table} has no instances")
    figures = json.loads(report.read_text())["figures"]
    return power, figures


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, a sign-off run folder holding power/ and report.json")
    args = parser.parse_args()
    columns = []
    try:
        for item in args.runs:
            name, _, folder = item.partition("=")
            if not folder:
                raise ValueError(f"{item} is not NAME=FOLDER")
            columns.append((name, *read_run(folder)))
    except (OSError, ValueError, KeyError) as error:
        print(f"power_groups: error: {error}", file=sys.stderr)
        return 1
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Group, mW (instances)")
    for name, _, _ in columns:
        print(f"     - {name}")
    for label in GROUPS:
        print(f"   * - {label}")
        for _, power, _ in columns:
            count, milliwatts = power[label]
            print(f"     - {milliwatts:.2f} ({count:,})")
    print("   * - Sum of the instances")
    for _, power, _ in columns:
        print(f"     - {sum(entry[1] for entry in power.values()):.2f}")
    for figure in ("power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "leakage_power_mw"):
        print(f"   * - ``{figure}``")
        for _, _, figures in columns:
            print(f"     - {figures[figure]:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
