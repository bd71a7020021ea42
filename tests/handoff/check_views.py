#!/usr/bin/env python3
"""Check the contents of the block's abstract and timing models."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def port_edges(interface):
    """Port name to edge, from the ports table of the interface description."""
    text = Path(interface).read_text()
    table = text.split("Ports\n-----", 1)[1].split("\n\n", 3)[2]
    edges = {}
    for row in re.split(r"\n\s*\* - ", "\n" + table)[1:]:
        cells = [cell.strip() for cell in re.split(r"\n\s*- ?", row)]
        name = cells[0].strip("`")
        if name != "Port":
            edges[name] = cells[4].lower()
    if not edges:
        raise SystemExit(f"{interface}: no ports table")
    return edges


def die_size(def_path):
    """Die width and height in microns from the DEF's header."""
    units = size = None
    with open(def_path) as layout:
        for line in layout:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                x0, y0, x1, y1 = map(int, match.groups())
                size = (x1 - x0, y1 - y0)
            if line.startswith("COMPONENTS"):
                break
    if not units or not size:
        raise SystemExit(f"{def_path}: no units or die area")
    return size[0] / units, size[1] / units


def parse_lef(path):
    text = Path(path).read_text()
    macros = re.findall(r"^MACRO (\S+)", text, re.M)
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", text, re.M | re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                shapes.append((layer, *map(float, match.groups())))
        use = re.search(r"USE (\S+) ;", body)
        pins[name] = {"use": use.group(1) if use else None, "shapes": shapes}
    obstructions = {}
    block = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if block:
        layer = None
        for line in block.group(1).splitlines():
            match = re.match(r"\s*LAYER (\S+) ;", line)
            if match:
                layer = match.group(1)
                obstructions[layer] = []
            match = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if match:
                obstructions[layer].append(tuple(map(float, match.groups())))
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    return {"text": text, "macros": macros, "pins": pins, "obstructions": obstructions,
            "class": re.search(r"^  CLASS (\S+)", text, re.M),
            "size": tuple(map(float, size.groups())) if size else None}


def parse_liberty(path):
    text = Path(path).read_text()
    cell = re.search(r'cell \("?([^")]+)"?\)', text)
    pins = {}
    for match in re.finditer(r'\n    pin\("([^"]+)"\) \{\n(.*?)\n    \}', text, re.S):
        name, body = match.groups()
        arcs = []
        for group in re.split(r"\n\s*timing\(\) \{", body)[1:]:
            related = re.search(r'related_pin : "([^"]+)"', group)
            kind = re.search(r"timing_type : (\w+)", group)
            arcs.append((related.group(1) if related else None, kind.group(1) if kind else None,
                         "sdf_cond" in group))
        direction = re.search(r"direction : (\w+)", body)
        pins[name] = {"direction": direction.group(1) if direction else None, "arcs": arcs,
                      "capacitance": "capacitance :" in body, "clock": "clock : true" in body}
    area = re.search(r"^\s*area : (\S+);", text, re.M)
    leakage = re.search(r"^\s*cell_leakage_power : (\S+);", text, re.M)
    return {"text": text, "cell": cell.group(1) if cell else None, "pins": pins,
            "area": float(area.group(1)) if area else None,
            "leakage": float(leakage.group(1)) if leakage else None}


def check_lef(path, top, die, edges, problems):
    lef = parse_lef(path)
    width, height = die
    if lef["macros"] != [top]:
        problems.append(f"{path}: macros {lef['macros']}, expected {top} alone")
    if not lef["class"] or lef["class"].group(1) != "BLOCK":
        problems.append(f"{path}: the macro is not CLASS BLOCK")
    if not lef["size"] or abs(lef["size"][0] - width) > 1e-3 or abs(lef["size"][1] - height) > 1e-3:
        problems.append(f"{path}: size {lef['size']}, the die is {width} by {height}")

    # Signal pins on their edges, on the pin layers
    layers = {"north": "M5", "south": "M5", "east": "M4", "west": "M4"}
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in {"POWER", "GROUND"}}
    for name, pin in signal_pins.items():
        edge = edges.get(name.split("[")[0])
        if edge not in layers:
            problems.append(f"{path}: pin {name} has no edge in the interface description")
            continue
        on_edge = [shape for shape in pin["shapes"] if shape[0] == layers[edge] and {
            "north": abs(shape[4] - height) < 1e-3, "south": abs(shape[2]) < 1e-3,
            "east": abs(shape[3] - width) < 1e-3, "west": abs(shape[1]) < 1e-3}[edge]]
        if not on_edge:
            problems.append(f"{path}: pin {name} has no {layers[edge]} shape on the {edge} edge")
    missing = sorted(port for port in edges if not any(name.split("[")[0] == port for name in signal_pins))
    if missing:
        problems.append(f"{path}: no pin for the ports {missing}")

    # Supply pins on the straps of both top layers
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        if not pin or pin["use"] != use:
            problems.append(f"{path}: no {use} pin {name}")
            continue
        for layer in ("M8", "M9"):
            if not any(shape[0] == layer for shape in pin["shapes"]):
                problems.append(f"{path}: {name} has no shape on {layer}")

    # Obstructions over the whole die on every signal layer and on no other
    expected = [f"M{level}" for level in range(1, 8)]
    if sorted(lef["obstructions"]) != sorted(expected):
        problems.append(f"{path}: obstructions on {sorted(lef['obstructions'])}, expected {expected}")
    for layer in expected:
        if (0.0, 0.0, width, height) not in [tuple(round(value, 3) for value in box)
                                             for box in lef["obstructions"].get(layer, [])]:
            problems.append(f"{path}: {layer} is not obstructed over the whole die")
    print(f"  {path}: {len(signal_pins)} signal pins, obstructions on {', '.join(sorted(lef['obstructions']))}")


def check_liberty(path, top, die, signoff, problems):
    model = parse_liberty(path)
    allowed = {entry["what"]: set(entry["names"]) for entry in signoff.get("allow", [])}
    unread = allowed.get("unread_input", set())
    constant = allowed.get("constant_output", set())
    # The test controls are held in func mode; shift mode holds scan_mode alone and times scan_en
    held = set()
    for entry in signoff.get("inserted", []):
        held |= set(entry.get("hold", {}))
    if "_shift_" in Path(path).name:
        held -= {"scan_en"}
    resets = set()
    for entry in signoff.get("crossing", []):
        if entry["scheme"] == "reset":
            resets |= set(entry["from"])

    if model["cell"] != top:
        problems.append(f"{path}: cell {model['cell']}, expected {top}")
    if model["area"] is None or abs(model["area"] - die[0] * die[1]) > 0.01:
        problems.append(f"{path}: area {model['area']}, the die is {die[0] * die[1]:.4f} um2")
    if not model["leakage"] or model["leakage"] <= 0:
        problems.append(f"{path}: no leakage")
    if re.search(r"generated-by|^\s*define\s*\(", model["text"], re.M):
        problems.append(f"{path}: the writer's own header or attributes are left in")

    clocks = {name for name, pin in model["pins"].items() if pin["clock"]}
    if clocks != {"clk", "cfg_clk"}:
        problems.append(f"{path}: clock pins {sorted(clocks)}")
    for name, pin in sorted(model["pins"].items()):
        if not pin["capacitance"]:
            problems.append(f"{path}: pin {name} has no capacitance")
        kinds = {(related, kind) for related, kind, early in pin["arcs"]}
        if name in clocks:
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if not any(found == kind for _, found in kinds):
                    problems.append(f"{path}: clock {name} has no {kind}")
        elif name in resets:
            if not any(related in clocks and kind in {"setup_rising", "recovery_rising"} for related, kind in kinds):
                problems.append(f"{path}: reset {name} has no recovery arc")
        elif pin["direction"] == "input" and name not in unread and name not in held:
            for kind in ("setup_rising", "hold_rising"):
                if not any(related in clocks and found == kind for related, found in kinds):
                    problems.append(f"{path}: input {name} has no {kind} arc against a clock")
        elif pin["direction"] == "output" and name not in constant:
            launches = [(related, early) for related, kind, early in pin["arcs"] if kind == "rising_edge"]
            if not any(related in clocks and not early for related, early in launches):
                problems.append(f"{path}: output {name} has no late clock-to-output arc")
            if not any(related in clocks and early for related, early in launches):
                problems.append(f"{path}: output {name} has no early clock-to-output arc")
    print(f"  {path}: {len(model['pins'])} pins, area {model['area']} um2, leakage {model['leakage']} pW")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="the routed layout, for the die")
    parser.add_argument("--interface", required=True, help="interface description, for the pin edges")
    parser.add_argument("--signoff", required=True, help="sign-off configuration, for unread and held ports")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    die = die_size(arguments.def_path)
    edges = port_edges(arguments.interface)
    with open(arguments.signoff, "rb") as file:
        signoff = tomllib.load(file)
    print(f"Checking the views against a die of {die[0]} by {die[1]} um and {len(edges)} ports")
    problems = []
    check_lef(arguments.lef, arguments.top, die, edges, problems)
    for path in arguments.liberty:
        check_liberty(path, arguments.top, die, signoff, problems)
    for problem in problems:
        print(f"  FAIL {problem}")
    print(f"Views: {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
