#!/usr/bin/env python3
"""Give a miter one start state for both halves and the rules of its environment."""

import argparse
import re
import sys

FLIP_FLOPS = ("$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe", "$dffsr",
              "$dffsre", "$ff")


def module_body(text, name):
    match = re.search(rf"^module \\{re.escape(name)}\n(.*?)^end\n", text, re.M | re.S)
    if not match:
        sys.exit(f"no module {name}")
    return match


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("miter", help="RTLIL file with a flattened miter of halves gold and gate")
    parser.add_argument("output", help="RTLIL file to write")
    parser.add_argument("--rules", help="module of the same file whose inputs are miter inputs")
    parser.add_argument("--differ", help="wire of both halves that a cover asks to see differ")
    arguments = parser.parse_args()

    text = open(arguments.miter).read()
    miter = module_body(text, "miter")

    # Pair the flip-flops of both halves by their outputs
    state = {"gold": {}, "gate": {}}
    for cell in re.finditer(r"^  cell (\S+) (\S+)\n(.*?)^  end\n", miter.group(1), re.M | re.S):
        kind, body = cell.group(1), cell.group(3)
        if kind not in FLIP_FLOPS:
            continue
        width = int(re.search(r"parameter \\WIDTH (\d+)", body).group(1))
        output = re.search(r"connect \\Q (.+)", body).group(1).strip()
        half = re.match(r"\\(gold|gate)\.\S+( \[\d+(:\d+)?\])?$", output)
        if not half:
            sys.exit(f"flip-flop output {output} is not one wire of either half")
        state[half.group(1)][output[len("\\gold"):]] = width
    if not state["gold"] or state["gold"] != state["gate"]:
        sys.exit("the halves of the miter have different flip-flops")

    # Assume every flip-flop of gate equal to its twin in gold in the first step
    lines = ["  wire \\start.first", "  cell $initstate \\start.initstate", "    connect \\Y \\start.first", "  end"]
    for index, (name, width) in enumerate(sorted(state["gold"].items())):
        lines += [
            f"  wire \\start.equal{index}",
            f"  cell $eq \\start.compare{index}",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            f"    parameter \\A_WIDTH {width}",
            f"    parameter \\B_WIDTH {width}",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A \\gold{name}",
            f"    connect \\B \\gate{name}",
            f"    connect \\Y \\start.equal{index}",
            "  end",
            f"  cell $assume \\start.assume{index}",
            f"    connect \\A \\start.equal{index}",
            "    connect \\EN \\start.first",
            "  end",
        ]

    # Drive each input of the rules from the miter input of the same name
    inputs = []
    if arguments.rules:
        rules = module_body(text, arguments.rules)
        inputs = re.findall(r"^  wire (?:width 1 )?input \d+ \\(\S+)$", rules.group(1), re.M)
        declared = set(re.findall(r"^  wire (?:width \d+ )?input \d+ \\(\S+)$", miter.group(1), re.M))
        if not inputs or not set(inputs) <= declared:
            sys.exit(f"the inputs of {arguments.rules} ({', '.join(inputs)}) are not all inputs of the miter")
        lines.append(f"  cell \\{arguments.rules} \\rules")
        lines += [f"    connect \\{name} \\{name}" for name in inputs]
        lines.append("  end")

    # Ask to see both halves differ inside, to show that the mutation is reached
    if arguments.differ:
        for half in ("gold", "gate"):
            if not re.search(rf"^  wire (width \d+ )?\\{half}\.{re.escape(arguments.differ)}$", miter.group(1), re.M):
                sys.exit(f"no wire {half}.{arguments.differ} in the miter")
        lines += [
            "  wire \\differ.seen",
            "  cell $ne \\differ.compare",
            "    parameter \\A_SIGNED 0",
            "    parameter \\B_SIGNED 0",
            "    parameter \\A_WIDTH 1",
            "    parameter \\B_WIDTH 1",
            "    parameter \\Y_WIDTH 1",
            f"    connect \\A \\gold.{arguments.differ}",
            f"    connect \\B \\gate.{arguments.differ}",
            "    connect \\Y \\differ.seen",
            "  end",
            "  cell $cover \\differ.cover",
            "    connect \\A \\differ.seen",
            "    connect \\EN 1'1",
            "  end",
        ]

    end = miter.end(1)
    open(arguments.output, "w").write(text[:end] + "\n".join(lines) + "\n" + text[end:])
    environment = f"{arguments.rules} on {', '.join(inputs)}" if arguments.rules else "no rules on the inputs"
    print(f"Miter: {len(state['gold'])} flip-flops start equal in both halves, {environment}")


if __name__ == "__main__":
    main()
