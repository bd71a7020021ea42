#!/usr/bin/env python3
"""Main figures of sign-off runs side by side"""

import argparse
import json
import re
import sys
from pathlib import Path

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def threshold_shares(definition):
    counts = {"SL": 0, "L": 0, "other": 0}
    inside = False
    with open(definition) as file:
        for line in file:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (\S+) (\S+)", line) if inside else None
            if not match or match.group(2).startswith(PHYSICAL) or match.group(2).startswith("fakeram"):
                continue
            suffix = match.group(2).rsplit("_", 1)[-1]
            counts[suffix if suffix in counts else "other"] += 1
    total = sum(counts.values())
    if not total:
        raise ValueError(f"{definition} has no cells")
    return counts, total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=SIGNOFF_FOLDER,FINAL_DEF")
    args = parser.parse_args()
    columns = []
    try:
        for item in args.runs:
            name, _, paths = item.partition("=")
            folder, _, definition = paths.partition(",")
            if not definition:
                raise ValueError(f"{item} is not NAME=SIGNOFF_FOLDER,FINAL_DEF")
            figures = json.loads((Path(folder) / "report.json").read_text())["figures"]
            columns.append((name, figures, threshold_shares(definition)))
    except (OSError, ValueError, KeyError) as error:
        print(f"compare_runs: error: {error}", file=sys.stderr)
        return 1

    rows = []
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            rows.append((f"Setup, {mode} at {corner} (ps)", f"setup_slack_{mode}_{corner}_ns", 1000, "{:+.1f}"))
            rows.append((f"Hold, {mode} at {corner} (ps)", f"hold_slack_{mode}_{corner}_ns", 1000, "{:+.1f}"))
    rows += [
        ("Clock period (ps)", "period_ns", 1000, "{:.0f}"),
        ("Clock latency at SS (ps)", "clock_latency_ns", 1000, "{:.1f}"),
        ("Clock skew (ps)", "clock_skew_ns", 1000, "{:.1f}"),
        ("Clock slew (ps)", "clock_slew_ps", 1, "{:.1f}"),
        ("Port register skew (ps)", "port_skew_ns", 1000, "{:.1f}"),
        ("Synthesized cells", "synth_cells", 1, "{:,.0f}"),
        ("Placed cells", "placed_cells", 1, "{:,.0f}"),
        ("Cell area (um2)", "cell_area_um2", 1, "{:,.1f}"),
        ("Power (mW)", "power_mw", 1, "{:.2f}"),
        ("Clock power (mW)", "clock_power_mw", 1, "{:.2f}"),
        ("Sequential power (mW)", "sequential_power_mw", 1, "{:.2f}"),
        ("Combinational power (mW)", "combinational_power_mw", 1, "{:.2f}"),
        ("Memory power (mW)", "macro_power_mw", 1, "{:.2f}"),
        ("Leakage (mW)", "leakage_power_mw", 1, "{:.2f}"),
        ("IR drop (%)", "ir_drop_pct", 1, "{:.2f}"),
        ("Band throughput (Msample/s)", "bench_band_msamples_per_s", 1, "{:.1f}"),
    ]
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - Figure")
    for name, _, _ in columns:
        print(f"     - {name}")
    for label, key, scale, form in rows:
        print(f"   * - {label}")
        for name, figures, _ in columns:
            if key not in figures:
                print(f"compare_runs: error: run {name} has no figure {key}", file=sys.stderr)
                return 1
            print(f"     - {form.format(figures[key] * scale)}")
    for label, key in (("SLVT share of cells", "SL"), ("LVT share of cells", "L")):
        print(f"   * - {label}")
        for _, _, (counts, total) in columns:
            print(f"     - {100 * counts[key] / total:.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
