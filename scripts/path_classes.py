#!/usr/bin/env python3
"""Path classes of a timing study"""
import argparse
import sys

# First matching rule wins; each is (class, test on startpoint and endpoint)
RULES = [
    ("Band port", lambda s, e: s.startswith("band_") or e.startswith("band_") or "u_band_input" in e or "u_band_input" in s),
    ("Core port", lambda s, e: s.startswith("core_") or e.startswith("core_")),
    ("Solver port", lambda s, e: s.startswith("sol_") or e.startswith("sol_")),
    ("Register port", lambda s, e: s.startswith("csr_") or e.startswith("csr_")),
    ("Scan ports and chains", lambda s, e: s.startswith("scan_") or e.startswith("scan_") or e.endswith("/SI")),
    ("Clock gate enables", lambda s, e: e.endswith("/ENA") or e.endswith("/SE")),
    ("Memory read", lambda s, e: "u_ram/" in s or "u_memory/" in s),
    ("Memory write", lambda s, e: "u_ram/" in e or "u_memory/" in e),
    ("Multiply stages", lambda s, e: "u_mac_array" in e and ("u_column" in e or "u_sequencer" in e)),
    ("Classifier and tap former", lambda s, e: "u_classifier" in e or "u_tap_former" in e),
    ("Window former", lambda s, e: "u_window_former" in e),
    ("Accumulator lanes", lambda s, e: "u_accumulator" in e),
    ("Control", lambda s, e: True),
]


def read_table(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:3] != ["slack_ps", "startpoint", "endpoint"]:
            sys.exit(f"{path}: not a timing study table (header {header})")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"{path}:{number}: cannot parse '{line.strip()}'")
            try:
                slack = float(fields[0])
            except ValueError:
                sys.exit(f"{path}:{number}: slack '{fields[0]}' is not a number")
            rows.append((slack, fields[1], fields[2]))
    return rows


def classify(start, end):
    for name, test in RULES:
        if test(start, end):
            return name
    raise AssertionError("the last rule takes every path")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="a timing study table")
    parser.add_argument("--bound", type=float, required=True, help="also count endpoints under this slack, in ps")
    parser.add_argument("--title", required=True, help="the table's title")
    args = parser.parse_args()

    rows = read_table(args.table)
    classes = {}
    for slack, start, end in rows:
        classes.setdefault(classify(start, end), []).append((slack, start, end))
    if not rows:
        print(f"{args.title}: no endpoint under {args.bound:g} ps")
        return
    print(f".. list-table:: {args.title}")
    print("   :header-rows: 1\n")
    print("   * - Class")
    print("     - Under 0")
    print(f"     - Under {args.bound:g} ps")
    print("     - Worst (ps)")
    print("     - Worst path")
    order = [name for name, _ in RULES if name in classes]
    for name in order:
        paths = sorted(classes[name])
        worst = paths[0]
        under_zero = sum(1 for slack, _, _ in paths if slack < 0)
        under_bound = sum(1 for slack, _, _ in paths if slack < args.bound)
        print(f"   * - {name}")
        print(f"     - {under_zero}")
        print(f"     - {under_bound}")
        print(f"     - {worst[0]:+.1f}")
        print(f"     - ``{worst[1]}`` to ``{worst[2]}``")
    total_zero = sum(1 for slack, _, _ in rows if slack < 0)
    total_bound = sum(1 for slack, _, _ in rows if slack < args.bound)
    print("   * - All")
    print(f"     - {total_zero}")
    print(f"     - {total_bound}")
    print(f"     - {min(rows)[0]:+.1f}")
    print("     -")


if __name__ == "__main__":
    main()
