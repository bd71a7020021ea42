#!/usr/bin/env python3
"""Write a damaged copy of a timing model or abstract, for the checks' fault runs."""

import argparse
import re
import sys
from pathlib import Path


def timing_groups(text, pin, related, kind, early):
    """Spans of the pin's timing groups with this related pin and type, early (sdf_cond) or late."""
    start = text.find(f'\n    pin("{pin}") {{')
    if start < 0:
        raise SystemExit(f"no pin {pin}")
    end = text.find("\n    }", start)
    spans = []
    for match in re.finditer(r"\n      timing\(\) \{.*?\n      \}", text[start:end], re.S):
        body = match.group(0)
        if f'related_pin : "{related}"' in body and f"timing_type : {kind};" in body \
                and ("sdf_cond" in body) == early:
            spans.append((start + match.start(), start + match.end()))
    if not spans:
        raise SystemExit(f"no {'early' if early else 'late'} {kind} arc from {related} at {pin}")
    return spans


def scale_values(body, factor):
    """Scale every table row of a timing group, each written as one quoted list."""
    return re.sub(r'"([-0-9.,e ]+)"', lambda match: '"' + ",".join(
        f"{float(value) * factor:.2f}" for value in match.group(1).split(",")) + '"', body)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=["scale-arc", "drop-arc", "drop-pin"])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--related", help="related pin of the arc")
    parser.add_argument("--kind", help="timing type of the arc")
    parser.add_argument("--early", action="store_true", help="the early arc, not the late one")
    parser.add_argument("--factor", type=float, default=1.05)
    arguments = parser.parse_args()

    text = Path(arguments.input).read_text()
    if arguments.action == "drop-pin":
        damaged, count = re.subn(rf"\n  PIN {re.escape(arguments.pin)}\n.*?\n  END {re.escape(arguments.pin)}\n", "\n",
                                 text, flags=re.S)
        if count != 1:
            raise SystemExit(f"no pin {arguments.pin} in {arguments.input}")
        print(f"Pin {arguments.pin} removed")
    else:
        spans = timing_groups(text, arguments.pin, arguments.related, arguments.kind, arguments.early)
        damaged = text
        for start, end in reversed(spans):
            body = text[start:end]
            new = "" if arguments.action == "drop-arc" else scale_values(body, arguments.factor)
            damaged = damaged[:start] + new + damaged[end:]
        done = "removed" if arguments.action == "drop-arc" else f"scaled by {arguments.factor}"
        print(f"{len(spans)} {arguments.kind} arcs from {arguments.related} at {arguments.pin} {done}")
    Path(arguments.output).write_text(damaged)
    return 0


if __name__ == "__main__":
    sys.exit(main())
