#!/usr/bin/env python3
"""Compare the port slacks of the block's timing models with its flat timing."""

import argparse
import fnmatch
import sys
from pathlib import Path


def read_rows(paths):
    rows = {}
    for path in paths:
        for line in Path(path).read_text().splitlines():
            if not line.strip():
                continue
            fields = line.split("\t")
            if len(fields) != 8:
                raise SystemExit(f"{path}: cannot read the line '{line}'")
            kind, corner, mode, group, direction, check, value, detail = fields
            key = (kind, corner, mode, group, direction, check)
            rows[key] = (None if value == "NA" else float(value), detail)
    return rows


def read_causes(path):
    causes = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 6)
        if len(fields) != 7:
            raise SystemExit(f"{path}:{number}: expected corner, mode, group, direction, check, bound and cause")
        corner, mode, group, direction, check, bound, cause = fields
        try:
            float(bound)
        except ValueError:
            raise SystemExit(f"{path}:{number}: bound '{bound}' is no number of ps")
        causes.append({"key": (corner, mode, group, direction, check), "bound": bound, "cause": cause,
                       "line": number, "used": False})
    return causes


def within(difference, bound):
    """A bound of +N or -N admits a model slack at most N ps above or below the flat one, N either way."""
    if bound.startswith("+"):
        return 0 <= difference <= float(bound)
    if bound.startswith("-"):
        return float(bound) <= difference <= 0
    return abs(difference) <= float(bound)


def find_cause(causes, key, difference):
    for cause in causes:
        if all(fnmatch.fnmatchcase(part, pattern) for part, pattern in zip(key, cause["key"])):
            if within(difference, cause["bound"]):
                cause["used"] = True
                return cause
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flat", nargs="+", required=True, help="port slacks of the flat layout")
    parser.add_argument("--model", nargs="+", required=True, help="port slacks of the models")
    parser.add_argument("--causes", required=True, help="listed causes of differences over the tolerance")
    parser.add_argument("--tolerance", type=float, default=5.0, help="largest unlisted difference, ps")
    parser.add_argument("--table", help="file for the table")
    arguments = parser.parse_args()

    flat = read_rows(arguments.flat)
    model = read_rows(arguments.model)
    causes = read_causes(arguments.causes)
    if not flat or not model:
        raise SystemExit("no port slacks to compare")

    # Compare every row that either side has
    failures = 0
    lines = [f"{'corner':6} {'mode':5} {'group':8} {'ports':6} {'check':5} {'flat':>9} {'model':>9} {'diff':>7}  result"]
    for key in sorted(set(flat) | set(model)):
        kind, corner, mode, group, direction, check = key
        flat_value = flat.get(key, (None, ""))[0]
        model_value = model.get(key, (None, ""))[0]
        label = f"{corner:6} {mode:5} {group:8} {direction:6} {check:5}"
        if flat_value is None or model_value is None:
            failures += 1
            shown = ["NA" if value is None else f"{value:.2f}" for value in (flat_value, model_value)]
            lines.append(f"{label} {shown[0]:>9} {shown[1]:>9} {'':>7}  FAIL, untimed")
            continue
        difference = model_value - flat_value
        result = "ok"
        if abs(difference) > arguments.tolerance:
            cause = find_cause(causes, (corner, mode, group, direction, check), difference)
            if cause:
                result = f"listed, line {cause['line']} ({cause['bound']} ps)"
            else:
                failures += 1
                result = "FAIL"
        lines.append(f"{label} {flat_value:9.2f} {model_value:9.2f} {difference:+7.2f}  {result}")

    # Name the causes that matched nothing
    for cause in causes:
        if not cause["used"]:
            lines.append(f"note: listed cause on line {cause['line']} matched no difference over {arguments.tolerance:g} ps")

    lines.append(f"{failures} of {len(set(flat) | set(model))} rows failed, tolerance {arguments.tolerance:g} ps")
    text = "\n".join(lines)
    print(text)
    if arguments.table:
        Path(arguments.table).write_text(text + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
