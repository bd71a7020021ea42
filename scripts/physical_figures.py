#!/usr/bin/env python3
# Physical figures for the documents

import argparse
import csv
import hashlib
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_db import REPEATER, read_lef_masters, read_settings  # noqa: E402

SETTINGS_NEEDED = [
    "macro_halo", "accumulator_channel", "solver_strip", "buffer_channel", "band_pin_gap", "clock_layers", "rail_width",
    "rail_pitch", "strap_m5", "strap_m6", "strap_m7", "strap_m8", "strap_m9", "scan_chains", "clock_wire_layer",
    "clock_buffers", "clock_root_buffer", "clock_cluster_size", "clock_cluster_diameter", "clock_max_skew", "clock_ndr",
    "memory_clock_pin", "memory_clock_buffer", "memory_clock_advance", "memory_clock_window", "early_port_buffer",
    "early_port_advance", "early_port_window", "early_port_cluster", "early_control_advance", "early_root_buffer",
    "early_branch_buffer", "early_delay_buffer", "early_delay_limit",
]
DATA_BRANCH = "band_data_clock"
CONTROL_BRANCH = "band_control_clock"
MEMORY_BRANCH = "memory_branch_clock_"
EARLY_ROOT = "early_clock_root"
EARLY_LEAF = "early_clock_buffer_"
MEMORY_LEAF = "memory_clock_buffer_"
ACCUMULATOR_MEMORY = "fakeram7_256x256"
BUFFER_MEMORY = "fakeram_256x64"
LANE_PREFIX = "u_back_end.u_accumulator.g_lane"
CLOCK_PORTS = ("clk", "cfg_clk")
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}
SIDE_AXIS = {"north": "x", "south": "x", "west": "y", "east": "y"}
SIDE_ORDER = {"north": "west to east", "south": "west to east", "west": "south to north", "east": "south to north"}
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")


class FigureError(Exception):
    pass


def need(condition, message):
    if not condition:
        raise FigureError(message)


def progress(message):
    print(f"physical_figures: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path, what):
    need(Path(path).is_file(), f"{what} {path} is missing")
    return Path(path).read_text(errors="replace")


def plain(name):
    return name.replace("\\", "")


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def bit(name):
    match = re.search(r"\[(\d+)\]$", name)
    return int(match.group(1)) if match else 0


def unit_of(instance):
    parts = instance.split(".")[:-1]
    if not parts:
        return "top level"
    return ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:2])


# Layout database from the final DEF

class Layout:

    def __init__(self, path):
        self.path = path
        self.units = None
        self.die = None
        self.rows = []
        self.rules = {}
        self.pins = {}
        self.masters = {}
        self.places = {}
        self.supply_wires = defaultdict(list)
        self.net_pins = defaultdict(list)
        self.net_use = {}
        self.net_rule = {}
        self.clock_wire = Counter()
        self.blockages = []
        self.read()
        need(self.units, f"{path} has no UNITS DISTANCE MICRONS line")
        need(self.die, f"{path} has no DIEAREA")
        need(self.rows, f"{path} has no ROW lines")
        need(self.pins, f"{path} has no PINS section")
        need(self.masters, f"{path} has no COMPONENTS section")
        need(self.net_pins, f"{path} has no NETS section")
        need(self.supply_wires, f"{path} has no SPECIALNETS section with straps")
        self.instance_pins = defaultdict(dict)
        for net, connections in self.net_pins.items():
            for instance, pin in connections:
                if instance != "PIN":
                    self.instance_pins[instance][pin] = net
        self.port_net = {}
        for net, connections in self.net_pins.items():
            for instance, pin in connections:
                if instance == "PIN":
                    self.port_net[pin] = net

    def um(self, value):
        return int(value) / self.units

    def read(self):
        section = None
        record = None
        with open(self.path, errors="replace") as file:
            for line in file:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(text.split()[3])
                    elif text.startswith("DIEAREA"):
                        values = [int(value) for value in re.findall(r"-?\d+", text)]
                        self.die = tuple(value / self.units for value in values[:4])
                    elif text.startswith("ROW "):
                        words = text.split()
                        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                        self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
                    elif text.startswith("- PLACEMENT RECT"):
                        values = [int(value) for value in re.findall(r"-?\d+", text)]
                        self.blockages.append(tuple(value / self.units for value in values[:4]))
                    elif re.match(r"(PINS|COMPONENTS|SPECIALNETS|NETS|NONDEFAULTRULES) \d+ ;", text):
                        section = text.split()[0]
                        record = None
                    continue
                if text.startswith(f"END {section}"):
                    section = None
                    continue
                if section == "COMPONENTS":
                    self.read_component(text)
                elif section == "PINS":
                    record = self.read_pin(text, record)
                elif section == "NONDEFAULTRULES":
                    record = self.read_rule(text, record)
                elif section == "SPECIALNETS":
                    record = self.read_supply(text, record)
                elif section == "NETS":
                    record = self.read_net(text, record)

    def read_component(self, text):
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if not match:
            return
        name, master, x, y, orientation = match.groups()
        if master.startswith(("FILLER", "TAPCELL", "DECAP")):
            return
        name = plain(name)
        self.masters[name] = master
        self.places[name] = (self.um(x), self.um(y), orientation)

    def read_pin(self, text, pin):
        if text.startswith("- "):
            words = text.split()
            pin = {"name": words[1], "layers": [], "direction": None, "use": None}
            self.pins[words[1]] = pin
            for key in ("DIRECTION", "USE"):
                if key in words:
                    pin[key.lower()] = words[words.index(key) + 1]
            return pin
        if pin is None:
            return None
        match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            pin["layers"].append((match.group(1), *(self.um(value) for value in match.groups()[1:])))
        match = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            need(match.group(3) == "N", f"pin {pin['name']} has orientation {match.group(3)}, which is not read")
            pin["x"], pin["y"] = self.um(match.group(1)), self.um(match.group(2))
        return pin

    def read_rule(self, text, rule):
        if text.startswith("- "):
            rule = text.split()[1]
            self.rules[rule] = {}
            return rule
        match = re.match(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", text)
        if rule and match:
            self.rules[rule][match.group(1)] = (self.um(match.group(2)), self.um(match.group(3)))
        return rule

    def read_supply(self, text, net):
        if text.startswith("- "):
            return text.split()[1]
        match = re.search(r"(?:ROUTED|NEW) (\S+) (\d+) \+ SHAPE (STRIPE|FOLLOWPIN) \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                          text)
        if net and match and int(match.group(2)) > 0:
            layer, width, shape, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            self.supply_wires[(net, layer)].append((shape, self.um(width), self.um(x1), self.um(y1), self.um(x2),
                                                    self.um(y2)))
        return net

    def read_net(self, text, record):
        if text.startswith("- "):
            name = plain(text.split()[1])
            record = {"name": name, "head": True}
            text = text[2 + len(text.split()[1]):]
        if record is None:
            return None
        name = record["name"]
        if record["head"]:
            head, plus, rest = text.partition("+")
            for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
                self.net_pins[name].append((plain(instance), pin))
            if not plus:
                return record
            record["head"] = False
            text = plus + rest
            match = re.search(r"\+ USE (\S+)", text)
            if match:
                self.net_use[name] = match.group(1)
            match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
            if match:
                self.net_rule[name] = match.group(1)
        if self.net_use.get(name) == "CLOCK":
            self.add_clock_wire(text)
        return record

    def add_clock_wire(self, text):
        match = re.search(r"(?:ROUTED|NEW) (M\d+)(?: TAPER| TAPERRULE \S+| STYLE \d+| MASK \d+)* \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                          r" \( (\S+) (\S+)(?: -?\d+)? \)", text)
        if not match:
            return
        layer, x1, y1, x2, y2 = match.groups()
        x2 = x1 if x2 == "*" else x2
        y2 = y1 if y2 == "*" else y2
        self.clock_wire[layer] += abs(self.um(x2) - self.um(x1)) + abs(self.um(y2) - self.um(y1))

    def core(self):
        heights = sorted({row[1] for row in self.rows})
        pitch = min(b - a for a, b in zip(heights, heights[1:]))
        return (min(row[0] for row in self.rows), heights[0], max(row[2] for row in self.rows), heights[-1] + pitch)

    def driver(self, net):
        for instance, pin in self.net_pins.get(net, []):
            if instance != "PIN" and pin in ("Y", "GCLK"):
                return instance, pin
        return None


# Provenance of the flow reports and the sign-off run

def stamp_inputs(path):
    found = {}
    for line in read_text(path, "stage stamp").splitlines():
        words = line.split()
        if len(words) == 2 and re.fullmatch(r"[0-9a-f]{64}", words[0]) and words[1].endswith((".def", ".spef")):
            found[Path(words[1]).name] = words[0]
    return found


def check_provenance(flow, run, def_hash, stage_reports):
    final_def = flow / "final.def"
    final_time = final_def.stat().st_mtime
    for stage in ("route", "finish", "eco"):
        stamp = flow / f"{stage}.sha256"
        if stage == "eco" and not stamp.exists():
            continue
        for name, digest in stamp_inputs(stamp).items():
            need((flow / name).is_file(), f"{stamp} names {name}, which is missing from {flow}")
            need(sha256(flow / name) == digest,
                 f"{flow / name} is not the file that the {stage} stage was built from ({stamp}): the build mixes layouts")
        need(stamp.stat().st_mtime <= final_time, f"{stamp} is newer than {final_def}: the {stage} stage ran after it")
    for stage, reports in stage_reports.items():
        stamp = flow / f"{stage}.sha256"
        need(stamp.is_file(), f"stage stamp {stamp} is missing")
        stamp_time = stamp.stat().st_mtime
        for report in reports:
            need(report.is_file(), f"report {report} is missing")
            need(stamp_time <= report.stat().st_mtime,
                 f"{report} is older than the last run of the {stage} stage, so it belongs to another layout")
    inputs = run.get("inputs")
    need(isinstance(inputs, dict), "report.json has no 'inputs' table, so its layout cannot be matched")
    recorded = [digest for name, digest in inputs.items() if Path(name).name == "final.def"]
    need(recorded, "report.json names no final.def among its inputs")
    need(recorded[0] == def_hash, f"the sign-off run was made on another final.def than {final_def}")


# Flow reports

def parse_latency(path):
    text = read_text(path, "clock latency report")
    found = {}
    for block in re.split(r"(?m)^Clock ", text)[1:]:
        clock = block.split()[0]
        rise = block.split("fall -> fall")[0]
        match = re.search(r"^\s*([\d.]+)\s+([\d.]+) latency\s*$", rise, re.M)
        skew = re.search(r"^\s*([\d.]+) skew\s*$", rise, re.M)
        low = re.search(r"^\s*([\d.]+)\s+network latency (\S+)", rise, re.M)
        high = re.search(r"^\s{8,}([\d.]+) network latency (\S+)", rise, re.M)
        need(match and skew and low and high, f"{path}: the rise block of clock {clock} cannot be read")
        found[clock] = {"min": float(match.group(1)), "max": float(match.group(2)), "skew": float(skew.group(1)),
                        "min_pin": low.group(2), "max_pin": high.group(2)}
    need(set(CLOCK_PORTS) <= set(found), f"{path}: latency of {', '.join(CLOCK_PORTS)} not found")
    return found


def parse_skew(path):
    text = read_text(path, "clock skew report")
    found = {}
    for block in re.split(r"(?m)^Clock ", text)[1:]:
        clock = block.split()[0]
        total = re.search(r"^\s*(-?[\d.]+) (setup|hold) skew\s*$", block, re.M)
        source = re.search(r"^\s*(-?[\d.]+) source latency (\S+)", block, re.M)
        target = re.search(r"^\s*(-?[\d.]+) target latency (\S+)", block, re.M)
        uncertainty = re.search(r"^\s*(-?[\d.]+) clock uncertainty", block, re.M)
        crpr = re.search(r"^\s*(-?[\d.]+) CRPR", block, re.M)
        need(total and source and target and uncertainty and crpr, f"{path}: the block of clock {clock} cannot be read")
        found[(clock, total.group(2))] = {
            "skew": float(total.group(1)), "source": float(source.group(1)), "source_pin": source.group(2),
            "target": float(target.group(1)), "target_pin": target.group(2),
            "uncertainty": float(uncertainty.group(1)), "crpr": float(crpr.group(1))}
    for clock in CLOCK_PORTS:
        for kind in ("setup", "hold"):
            need((clock, kind) in found, f"{path}: no {kind} skew of clock {clock}")
    return found


def parse_tree(path):
    text = read_text(path, "clock tree report")
    inserted = re.search(r"Total number of Buffers Inserted: (\d+)", text)
    sinks = re.search(r"Total number of Sinks: (\d+)", text)
    used = dict((name, int(count)) for name, count in re.findall(r"^\s+(\S+): (\d+)\s*$", text, re.M))
    need(inserted and sinks and used, f"{path}: buffer count, sink count or buffers used cannot be read")
    need(sum(used.values()) == int(inserted.group(1)), f"{path}: the buffers used do not add up to those inserted")
    return {"inserted": int(inserted.group(1)), "sinks": int(sinks.group(1)), "used": used}


def parse_early_clock(path):
    text = read_text(path, "early clock report")
    pattern = (r"Early clock: (\S+)_driver to (\d+) clock pins, (\d+) delay buffers, arrival (-?[\d.]+) ps, "
               r"(-?[\d.]+) ps before the registers' mean \(window (-?[\d.]+) to (-?[\d.]+)\)")
    lead_pattern = r"Early clock: port register (\S+) leads the registers' mean by (-?[\d.]+) ps \(limit (-?[\d.]+)\)"
    branches = []
    for line in text.splitlines():
        if not line.strip():
            continue
        lead = re.fullmatch(lead_pattern, line.strip())
        if lead:
            need(not any(branch.get("earliest") for branch in branches), f"{path}: two earliest port registers")
            branches.append({"earliest": lead.group(1).replace("\\", ""), "lead": float(lead.group(2)),
                             "limit": float(lead.group(3))})
            continue
        match = re.fullmatch(pattern, line.strip())
        need(match, f"{path}: line '{line}' cannot be read")
        name, pins, delays, arrival, lead, low, high = match.groups()
        need(name not in {branch["name"] for branch in branches}, f"{path}: branch {name} is reported twice")
        branches.append({"name": name, "driver": f"{name}_driver", "pins": int(pins), "delays": int(delays),
                         "arrival": float(arrival), "lead": float(lead), "window": (float(low), float(high))})
    need(any("name" in branch for branch in branches), f"{path}: no early clock branch")
    return branches


def parse_branches(path):
    text = read_text(path, "clock branch report")
    lines = text.splitlines()
    need(lines and lines[0].startswith("branch registers min mean max"), f"{path}: header line missing")
    branches = {}
    for line in lines[1:]:
        if not line.strip():
            continue
        match = re.fullmatch(r"(.+?) (\d+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+)", line.strip())
        need(match, f"{path}: line '{line}' cannot be read")
        name = plain(match.group(1))
        branches[name] = {"registers": int(match.group(2)), "min": float(match.group(3)), "mean": float(match.group(4)),
                          "max": float(match.group(5))}
    for clock in CLOCK_PORTS:
        need(f"{clock} free" in branches, f"{path}: no free branch of clock {clock}")
    return branches


# Sign-off run

def run_figure(run, name):
    figures = run.get("figures", {})
    need(name in figures and isinstance(figures[name], (int, float)), f"report.json has no figure {name}")
    return float(figures[name])


def run_item(run, check, item):
    checks = run.get("checks", {})
    need(check in checks, f"report.json has no check {check}")
    for entry in checks[check].get("items", []):
        if entry.get("name") == item:
            return entry
    raise FigureError(f"report.json check {check} has no item {item}")


def parse_budgets(run_dir):
    budgets = {}
    references = {}
    for mode in MODES:
        path = run_dir / "timing" / mode / "SS" / "sta.tsv"
        need(path.is_file(), f"timing table {path} is missing")
        with open(path, errors="replace") as file:
            for line in file:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "reference" and len(fields) >= 4:
                    references[(mode, fields[1])] = (fields[2], float(fields[3]) * 1000)
                if fields[0] != "sdc" or fields[1] not in ("set_input_delay", "set_output_delay"):
                    continue
                need(len(fields) >= 7 and fields[3] == "-clock" and fields[4].startswith("clocks:")
                     and fields[-1].startswith("ports:"), f"{path}: line '{line.strip()}' cannot be read")
                side = fields[5]
                need(side in ("-max", "-min"), f"{path}: line '{line.strip()}' has neither -max nor -min")
                port = fields[-1][len("ports:"):]
                key = (mode, bus(port), fields[1], fields[4][len("clocks:"):], side)
                budgets.setdefault(key, set()).add(round(float(fields[2]) * 1000, 1))
        need(any(key[0] == mode for key in budgets), f"{path}: no input or output delays found")
    return budgets, references


def ir_map(path, supply_mv, ground, die):
    need(Path(path).is_file(), f"IR map {path} is missing")
    columns, rows = 4, 3
    worst = [[0.0] * columns for _ in range(rows)]
    count = 0
    total = 0.0
    with open(path, newline="") as file:
        reader = csv.DictReader(file)
        need(reader.fieldnames and {"X location", "Y location", "Voltage"} <= set(reader.fieldnames),
             f"{path}: the columns X location, Y location and Voltage are missing")
        for entry in reader:
            x, y, volts = float(entry["X location"]), float(entry["Y location"]), float(entry["Voltage"])
            drop = volts * 1000 if ground else supply_mv - volts * 1000
            column = max(0, min(columns - 1, int(columns * (x - die[0]) / (die[2] - die[0]))))
            row = max(0, min(rows - 1, int(rows * (y - die[1]) / (die[3] - die[1]))))
            worst[row][column] = max(worst[row][column], drop)
            total += drop
            count += 1
    need(count, f"{path} holds no nodes")
    return worst, total / count


# Figures

def memory_table(layout, lef):
    memories = []
    for name, master in layout.masters.items():
        if not master.startswith("fakeram"):
            continue
        need(master in lef, f"no LEF given for memory {master}")
        x, y, orientation = layout.places[name]
        need(orientation in ("N", "FN"), f"memory {name} has orientation {orientation}, which is not read")
        width, height = lef[master]["width"], lef[master]["height"]
        pins = lef[master]["pin_x"]
        need(pins, f"LEF of {master} has no pin shapes")
        left_pins = statistics.mean(pins) < width / 2
        faces = "west" if left_pins == (orientation == "N") else "east"
        memories.append({"name": name, "master": master, "x": x, "y": y, "orientation": orientation,
                         "width": width, "height": height, "faces": faces, "right": x + width, "top": y + height})
    accumulators = sorted((m for m in memories if m["master"] == ACCUMULATOR_MEMORY), key=lambda m: m["x"])
    buffers = sorted((m for m in memories if m["master"] == BUFFER_MEMORY), key=lambda m: m["x"])
    need(len(accumulators) == 2 and len(buffers) == 4,
         f"expected two {ACCUMULATOR_MEMORY} and four {BUFFER_MEMORY}, found {len(accumulators)} and {len(buffers)}")
    return memories, accumulators, buffers


def memory_halos(layout, memories):
    halos = []
    for memory in memories:
        around = [box for box in layout.blockages if box[0] <= memory["x"] and box[1] <= memory["y"]
                  and box[2] >= memory["right"] and box[3] >= memory["top"]]
        need(around, f"memory {memory['name']} has no placement blockage round it in {layout.path}")
        box = min(around, key=lambda b: (b[2] - b[0]) * (b[3] - b[1]))
        halos += [memory["x"] - box[0], memory["y"] - box[1], box[2] - memory["right"], box[3] - memory["top"]]
    return halos


def read_memory_lefs(paths):
    masters = read_lef_masters(paths)
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name]["pin_x"] = []
            elif words[0] == "PIN" and name:
                pin = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "RECT" and name and pin and pin not in ("VDD", "VSS"):
                values = [float(value) for value in words[1:5]]
                masters[name]["pin_x"].append((values[0] + values[2]) / 2)
    return masters


def strap_figures(layout, settings):
    found = []
    for (net, layer), wires in sorted(layout.supply_wires.items(), key=lambda item: (int(item[0][1][1:]), item[0][0])):
        vertical = [w for w in wires if w[2] == w[4] and w[3] != w[5]]
        horizontal = [w for w in wires if w[3] == w[5] and w[2] != w[4]]
        straps = vertical if len(vertical) >= len(horizontal) else horizontal
        if not straps:
            continue
        positions = sorted({round(w[2] if straps is vertical else w[3], 4) for w in straps})
        widths = Counter(w[1] for w in straps)
        steps = [round(b - a, 4) for a, b in zip(positions, positions[1:])]
        pitch = Counter(steps).most_common(1)[0][0] if steps else None
        found.append({"net": net, "layer": layer, "kind": straps[0][0].lower(), "count": len(positions),
                      "direction": "vertical" if straps is vertical else "horizontal",
                      "width": widths.most_common(1)[0][0], "pitch": pitch})
    layers = {item["layer"] for item in found}
    for layer in ("M1", "M2", "M5", "M6", "M7", "M8", "M9"):
        need(layer in layers, f"{layout.path}: no supply straps on {layer}")
    for item in found:
        if item["layer"] in ("M1", "M2"):
            expected = (float(settings["rail_width"]), float(settings["rail_pitch"]))
        else:
            key = f"strap_{item['layer'].lower()}"
            need(key in settings, f"{layout.path} has straps on {item['layer']}, for which the settings give no {key}")
            expected = tuple(float(value) for value in settings[key][:2])
        need(abs(item["width"] - expected[0]) < 1e-3 and item["pitch"] is not None and abs(item["pitch"] - expected[1]) < 1e-3,
             f"{item['net']} straps on {item['layer']} are {item['width']} um wide at {item['pitch']} um, but the settings give "
             f"{expected[0]} at {expected[1]} um: the layout was not built from these settings")
    return found


def pin_figures(layout):
    left, bottom, right, top = layout.die
    sides = defaultdict(lambda: defaultdict(list))
    supply = defaultdict(Counter)
    for name, pin in layout.pins.items():
        if pin["use"] in ("POWER", "GROUND"):
            for shape in pin["layers"]:
                supply[name][shape[0]] += 1
            continue
        need("x" in pin, f"pin {name} is not placed")
        distances = {"west": pin["x"] - left, "east": right - pin["x"], "south": pin["y"] - bottom, "north": top - pin["y"]}
        side = min(distances, key=distances.get)
        need(pin["layers"], f"pin {name} has no shape")
        sides[side][bus(name)].append((pin[SIDE_AXIS[side]], bit(name), pin["layers"][0][0]))
    need(supply, "no supply pins found")
    return sides, supply


def bit_order(entries):
    ordered = [entry[1] for entry in sorted(entries)]
    if len(ordered) == 1:
        return "single"
    if ordered == sorted(ordered):
        return "ascending"
    if ordered == sorted(ordered, reverse=True):
        return "descending"
    return "by placement"


def clock_source(layout, net, cache):
    path = []
    while net not in cache:
        path.append(net)
        ports = [pin for instance, pin in layout.net_pins.get(net, []) if instance == "PIN"]
        if ports:
            cache[net] = ports[0]
            break
        driver = layout.driver(net)
        if driver is None:
            cache[net] = None
            break
        instance = driver[0]
        pins = layout.instance_pins[instance]
        upstream = pins.get("A") or pins.get("CLK")
        if upstream is None:
            cache[net] = None
            break
        net = upstream
    result = cache[net]
    for item in path:
        cache[item] = result
    return result


def scan_chains(layout, settings):
    count = int(settings["scan_chains"])
    clock_cache = {}
    chains = []
    for index in range(count):
        port = f"scan_in[{index}]"
        need(port in layout.port_net, f"scan input {port} is not connected in {layout.path}")
        net = layout.port_net[port]
        flops = []
        repeaters = 0
        seen = set()
        while True:
            found, passed = next_scan_stage(layout, net, index)
            repeaters += passed
            if found == "PORT":
                break
            need(found not in seen, f"scan chain {index} loops at {found}")
            seen.add(found)
            flops.append(found)
            net = layout.instance_pins[found].get("QN")
            need(net, f"scan flip-flop {found} has no QN net")
        need(flops, f"scan chain {index} holds no flip-flops")
        clocks = Counter(clock_source(layout, layout.instance_pins[flop].get("CLK"), clock_cache) for flop in flops)
        need(None not in clocks, f"scan chain {index} has a flip-flop whose clock reaches no clock port")
        units = Counter(unit_of(flop) for flop in flops)
        chains.append({"index": index, "length": len(flops), "clocks": clocks, "first": flops[0], "last": flops[-1],
                       "repeaters": repeaters, "units": units})
    return chains


def next_scan_stage(layout, net, index):
    """The next scan flip-flop or the chain's scan output, through buffers and inverters, with the count passed."""
    frontier = [(net, 0)]
    found = set()
    visited = set()
    while frontier:
        current, depth = frontier.pop()
        if current in visited:
            continue
        visited.add(current)
        for instance, pin in layout.net_pins.get(current, []):
            if instance == "PIN":
                if pin == f"scan_out[{index}]":
                    found.add(("PORT", depth))
                continue
            master = layout.masters.get(instance, "")
            if pin == "SI":
                found.add((instance, depth))
            elif pin == "A" and REPEATER.match(master):
                output = layout.instance_pins[instance].get("Y")
                if output:
                    frontier.append((output, depth + 1))
    need(len(found) == 1, f"scan chain {index}: {len(found)} next stages after net {net}, expected one")
    return found.pop()


def early_windows(settings):
    port, control = int(settings["early_port_advance"]), int(settings["early_control_advance"])
    memory = int(settings["memory_clock_advance"])
    windows = {DATA_BRANCH: (port, port + int(settings["early_port_window"])),
               CONTROL_BRANCH: (control, control + int(settings["early_port_window"]))}
    return lambda name: windows.get(name, (memory, memory + int(settings["memory_clock_window"])))


def check_early_report(branches, settings, memory_count, report):
    names = [branch["name"] for branch in branches]
    wanted = [DATA_BRANCH, CONTROL_BRANCH] + [f"{MEMORY_BRANCH}{index}" for index in range(memory_count)]
    missing = [name for name in wanted if name not in names]
    extra = [name for name in names if name not in wanted]
    need(not missing and not extra, f"{report} does not report the branches of a layout with {memory_count} memories: "
                                    f"missing {', '.join(missing) or 'none'}, unexpected {', '.join(extra) or 'none'}")
    window_of = early_windows(settings)
    for branch in branches:
        low, high = window_of(branch["name"])
        need(abs(branch["window"][0] - low) < 0.05 and abs(branch["window"][1] - high) < 0.05,
             f"{report} gives {branch['name']} the window {branch['window'][0]} to {branch['window'][1]} ps, but the "
             f"settings give {low} to {high}: the tree was built from other settings")
        need(low - 0.05 <= branch["lead"] <= high + 0.05,
             f"{report}: {branch['name']} leads the registers' mean by {branch['lead']} ps, outside its window")
    means = [branch["arrival"] + branch["lead"] for branch in branches]
    need(max(means) - min(means) <= 0.2,
         f"{report}: arrival and lead add up to {min(means):.1f} to {max(means):.1f} ps, not to one mean arrival")
    return statistics.mean(means)


def early_clock_cells(layout, settings, branches, memory_names, report):
    """Check every early branch cell by name, master and connection, and describe each branch's loads."""
    def cell(name, master, what):
        found = layout.masters.get(name)
        need(found == master, f"{what} {name} of {report} is "
                              f"{'missing' if found is None else 'a ' + found} in {layout.path}, not a {master}")
        return layout.instance_pins[name]

    def loads(net, driver):
        return [(instance, pin) for instance, pin in layout.net_pins.get(net, []) if (instance, pin) != (driver, "Y")]

    def clock_pins(net, driver, what):
        found = loads(net, driver)
        need(found and all(pin == "CLK" and not layout.masters.get(instance, "").startswith("fakeram")
                           for instance, pin in found),
             f"{what} net {net} in {layout.path} drives other than register clock pins")
        return len(found)

    # Check the early root on the root buffer's input
    root = cell(EARLY_ROOT, settings["early_root_buffer"], "early root buffer")
    need(any(layout.masters.get(instance) == settings["clock_root_buffer"] and pin == "A"
             for instance, pin in layout.net_pins.get(root.get("A"), [])),
         f"{EARLY_ROOT} is not fed from the input of a {settings['clock_root_buffer']} in {layout.path}")
    root_net = root.get("Y")
    expected = {EARLY_ROOT}
    first_cells = set()
    described = {}
    clocked_memories = set()
    counts = Counter(root=1)

    for branch in branches:
        name, driver = branch["name"], branch["driver"]

        # Follow the chain from the early root to the driver
        chain = [f"{driver}_delay_{index}" for index in range(branch["delays"])] + [driver]
        net = root_net
        for instance in chain:
            master = settings["early_branch_buffer"] if instance == driver else settings["early_delay_buffer"]
            connected = cell(instance, master, "branch driver" if instance == driver else "delay buffer")
            need(net and connected.get("A") == net, f"{instance} is not fed from net {net} in {layout.path}")
            net = connected.get("Y")
        first_cells.add((chain[0], "A"))
        expected.update(chain)
        counts["drivers"] += 1
        counts["delays"] += branch["delays"]

        # Count the clock pins behind the branch net
        found = loads(net, driver)
        if name == DATA_BRANCH:
            need(found and all(instance.startswith(EARLY_LEAF) and pin == "A" for instance, pin in found),
                 f"{driver} drives other than {EARLY_LEAF}N buffers in {layout.path}")
            pins = 0
            for leaf, _ in found:
                leaf_pins = cell(leaf, settings["early_port_buffer"], "band port leaf buffer")
                count = clock_pins(leaf_pins.get("Y"), leaf, leaf)
                need(count <= int(settings["early_port_cluster"]),
                     f"{leaf} clocks {count} registers, more than the settings' {settings['early_port_cluster']}")
                pins += count
                expected.add(leaf)
            counts["leaves"] += len(found)
            described[name] = f"{count_of(len(found), 'leaf buffer')} ({settings['early_port_buffer']}), " \
                              f"{count_of(pins, 'register')}"
        elif name == CONTROL_BRANCH:
            pins = clock_pins(net, driver, driver)
            described[name] = count_of(pins, "register")
        else:
            buffer = f"{MEMORY_LEAF}{name[len(MEMORY_BRANCH):]}"
            need(found == [(buffer, "A")], f"{driver} drives other than {buffer} in {layout.path}")
            buffer_pins = cell(buffer, settings["memory_clock_buffer"], "memory clock buffer")
            memories = loads(buffer_pins.get("Y"), buffer)
            need(memories and all(layout.masters.get(instance, "").startswith("fakeram")
                                  and pin == settings["memory_clock_pin"] for instance, pin in memories),
                 f"{buffer} drives other than memory clock pins in {layout.path}")
            pins = len(memories)
            clocked_memories.update(instance for instance, _ in memories)
            expected.add(buffer)
            counts["memory"] += 1
            described[name] = f"{literal(buffer)} ({settings['memory_clock_buffer']}), " + \
                              ", ".join(literal(instance) for instance, _ in memories)
        need(pins == branch["pins"], f"{report} gives {driver} {branch['pins']} clock pins, but it reaches {pins} in "
                                     f"{layout.path}")

    # Match the early root's loads and the named cells exactly
    root_loads = set(loads(root_net, EARLY_ROOT))
    need(root_loads == first_cells, f"net {root_net} of {EARLY_ROOT} feeds "
                                    f"{', '.join(sorted(i for i, _ in root_loads - first_cells)) or 'no other cell'} "
                                    f"beyond the branches and misses "
                                    f"{', '.join(sorted(i for i, _ in first_cells - root_loads)) or 'none'}")
    need(clocked_memories == set(memory_names), f"the memory branches clock {len(clocked_memories)} of "
                                                f"{len(memory_names)} memories in {layout.path}")
    pattern = re.compile(rf"{EARLY_ROOT}|({DATA_BRANCH}|{CONTROL_BRANCH}|{MEMORY_BRANCH}\d+)_driver(_delay_\d+)?|"
                         rf"{EARLY_LEAF}\d+|{MEMORY_LEAF}\d+")
    named = {name for name in layout.masters if pattern.fullmatch(name)}
    need(named == expected, f"{layout.path} holds early clock cells that {report} does not account for "
                            f"({', '.join(sorted(named - expected)) or 'none'}) or lacks "
                            f"({', '.join(sorted(expected - named)) or 'none'})")
    return described, counts


def count_of(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def clock_buffers(layout):
    return [name for name, pins in layout.instance_pins.items()
            if REPEATER.match(layout.masters.get(name, "")) and layout.net_use.get(pins.get("Y")) == "CLOCK"]


# Writing

def table(title, header, rows, source):
    need(rows, f"table '{title}' has no rows")
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for column, cell in enumerate(row):
            text = str(cell)
            need(text.strip() != "", f"table '{title}' has an empty cell in row {row}")
            lines.append(f"   {'*' if column == 0 else ' '} - {text}")
    lines += ["", f"Source: {source}.", ""]
    return "\n".join(lines)


def section(title):
    return f"{title}\n{'-' * len(title)}\n"


def literal(name):
    return f"``{name}``"


class Page:

    def __init__(self, args):
        self.args = args
        self.flow = Path(args.flow)
        self.run_dir = Path(args.signoff)
        self.label = f"run {args.run}"
        self.def_path = self.flow / "final.def"
        self.json_path = self.run_dir / "report.json"
        self.reports = self.flow / "reports"
        self.latency_reports = {corner: self.reports / f"{args.clock_reports}_latency_{corner}.rpt"
                                for corner in ("slow", "fast")}
        self.skew_report = self.reports / f"{args.clock_reports}_skew.rpt"
        need(self.def_path.is_file(), f"layout {self.def_path} is missing")
        need(self.json_path.is_file(), f"sign-off report {self.json_path} is missing")

        # Check that every source belongs to one layout
        progress(f"hashing {self.def_path}")
        self.def_hash = sha256(self.def_path)
        try:
            self.run = json.loads(read_text(self.json_path, "sign-off report"))
        except json.JSONDecodeError as error:
            raise FigureError(f"{self.json_path} cannot be read: {error}")
        stage_reports = {"cts": [self.reports / "cts_tree.rpt", self.reports / "cts_branches.rpt",
                                 self.reports / "early_clock.rpt"],
                         "finish": [*self.latency_reports.values(), self.skew_report]}
        check_provenance(self.flow, self.run, self.def_hash, stage_reports)
        progress("the flow reports and the sign-off run belong to the layout in final.def")

        for path in args.settings:
            read_text(path, "flow settings")
        self.settings = read_settings(args.settings)
        self.settings_names = "`` and ``".join(args.settings)
        missing = [name for name in SETTINGS_NEEDED if name not in self.settings]
        need(not missing, f"{' and '.join(args.settings)} lack {', '.join(missing)}")

        progress(f"reading {self.def_path}")
        self.layout = Layout(self.def_path)
        self.lef = read_memory_lefs(args.lef)
        progress(f"read {len(self.layout.masters)} cells, {len(self.layout.pins)} pins and "
                 f"{len(self.layout.net_pins)} nets")

    def write(self):
        lines = [
            f".. Generated by scripts/physical_figures.py from run {self.args.run}. Do not edit: run the generator again.",
            "",
            self.args.title,
            "=" * len(self.args.title),
            "",
            f"Every figure on this page is from run {self.args.run}: the layout in ``{self.def_path}`` (SHA-256 "
            f"``{self.def_hash[:16]}``) and its sign-off run in ``{self.run_dir}``. The page is written by "
            "``scripts/physical_figures.py``, which fails rather than write a figure it cannot read, and the source "
            "of each table is named below it. Rows whose source is the settings are read from the flow settings as "
            "they stand when the page is written, and the straps and clock buffers among them are checked against "
            "the layout. Figures on paths through the memories rest on their typical timing views and are estimates.",
            "",
        ]
        for part in (self.outline, self.memories, self.pins, self.power, self.clocks, self.scan, self.timing,
                     self.budgets):
            lines += part()
        return "\n".join(lines).rstrip() + "\n"

    def table(self, title, header, rows, source):
        return table(f"{title} ({self.label})", header, rows, source)

    def outline(self):
        progress("outline and utilisation")
        run = self.run
        die = self.layout.die
        core = self.layout.core()
        width, height = core[2] - core[0], core[3] - core[1]
        need(abs(run_figure(run, "core_width_um") - width) < 1e-3 and abs(run_figure(run, "core_height_um") - height) < 1e-3,
             "the sign-off core size differs from the rows of the DEF")
        rows = [
            ["Die", f"{die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um ({(die[2] - die[0]) * (die[3] - die[1]):,.1f} um2)"],
            ["Core (placement rows)", f"{width:.3f} x {height:.3f} um ({width * height:,.1f} um2), aspect {width / height:.3f}"],
            ["Core margin", f"{core[0] - die[0]:.3f} um west, {core[1] - die[1]:.3f} um south, "
                            f"{die[2] - core[2]:.3f} um east, {die[3] - core[3]:.3f} um north"],
            ["Memory area", f"{run_figure(run, 'macro_area_um2'):,.1f} um2"],
            ["Standard cell area as routed",
             f"{run_figure(run, 'cell_area_um2'):,.1f} um2, {int(run_figure(run, 'placed_cells')):,} cells"],
            ["Utilisation as routed", f"{run_figure(run, 'utilisation_pct'):.1f}%"],
        ]
        return [section("Outline"), self.table("Outline and utilisation", ["Figure", "Value"], rows,
                                               f"rows and die area of ``{self.def_path}``, figures of the sign-off "
                                               f"check placement in ``{self.json_path}``")]

    def memories(self):
        progress("memories and channels")
        settings = self.settings
        core = self.layout.core()
        self.memory_list, accumulators, buffers = memory_table(self.layout, self.lef)
        rows = []
        for memory in sorted(self.memory_list, key=lambda m: (-m["y"], m["x"])):
            rows.append([literal(memory["name"]), memory["master"], f"{memory['x']:.3f}, {memory['y']:.3f}",
                         f"{memory['right']:.3f}, {memory['top']:.3f}",
                         f"{ORIENTATIONS[memory['orientation']]} ({memory['orientation']})", memory["faces"]])
        out = [section("Memories and channels"),
               self.table("Memory positions", ["Instance", "Macro", "Lower left (um)", "Upper right (um)",
                                               "Orientation (DEF)", "Pins face"], rows,
                          f"components of ``{self.def_path}`` and the memories' LEF views")]
        halos = memory_halos(self.layout, self.memory_list)
        pairs = [buffers[0:2], buffers[2:4]]
        rows = [
            ["Accumulator channel", f"{accumulators[1]['x'] - accumulators[0]['right']:.3f}",
             settings["accumulator_channel"], "between the two accumulator memories"],
            ["Solver strip", f"{core[2] - accumulators[1]['right']:.3f}", settings["solver_strip"],
             "east accumulator memory to the core's east edge"],
        ]
        for half, pair in enumerate(pairs):
            rows.append([f"Input buffer channel, pair {half}", f"{pair[1]['x'] - pair[0]['right']:.3f}",
                         settings["buffer_channel"], "between the two memories of one pair"])
        rows += [
            ["Band pin gap", f"{pairs[1][0]['x'] - pairs[0][1]['right']:.3f}", settings["band_pin_gap"],
             "between the two pairs"],
            ["North of the input buffer", f"{core[3] - max(m['top'] for m in buffers):.3f}", "0 (0.048 um grid)",
             "input buffer memories to the core's north edge"],
            ["South of the accumulators", f"{min(m['y'] for m in accumulators) - core[1]:.3f}", "0",
             "accumulator memories to the core's south edge"],
            ["Placement halo", f"{min(halos):.3f}" if max(halos) - min(halos) < 1e-6 else
             f"{min(halos):.3f} to {max(halos):.3f}", settings["macro_halo"],
             "placement blockage round each memory"],
        ]
        out.append(self.table("Channel widths", ["Channel", "Measured (um)", "Settings (um)", "Between"], rows,
                              f"memory positions and placement blockages of ``{self.def_path}``, "
                              f"and ``{self.settings_names}``"))
        out.append(self.lane_placement(accumulators))
        return out

    # Where the placer put each accumulator lane's registers, against the channel between the memories' pin edges
    def lane_placement(self, accumulators):
        channel = (accumulators[0]["right"], accumulators[1]["x"])
        top = max(m["top"] for m in accumulators)
        rows = []
        for lane in range(len(accumulators)):
            prefix = f"{LANE_PREFIX}[{lane}].u_lane."
            places = [place for name, place in self.layout.places.items()
                      if name.startswith(prefix) and self.layout.masters[name].startswith(("DFF", "SDF"))]
            need(places, f"no registers of lane {lane} ({prefix}*) in {self.def_path}")
            xs = sorted(place[0] for place in places)
            ys = sorted(place[1] for place in places)
            inside = sum(channel[0] <= x <= channel[1] and y < top for x, y, _ in places)
            north = sum(y >= top for y in ys)
            rows.append([str(lane), len(places), f"{xs[0]:.1f} to {xs[-1]:.1f}",
                         f"{xs[len(xs) // 10]:.1f} to {xs[(9 * len(xs)) // 10]:.1f}", f"{ys[0]:.1f} to {ys[-1]:.1f}",
                         f"{100.0 * inside / len(xs):.1f}", f"{100.0 * north / len(ys):.1f}"])
        return self.table(f"Accumulator lane registers against the channel ({channel[0]:.1f} to {channel[1]:.1f} um) "
                          f"and the memories' top edge ({top:.1f} um)",
                          ["Lane", "Flip-flops", "x span (um)", "x, middle 80% (um)", "y span (um)",
                           "Between the memories (%)", "North of the memories (%)"], rows,
                          f"registers named ``{LANE_PREFIX}[N].u_lane.*`` in ``{self.def_path}``")

    def pins(self):
        progress("pins")
        self.sides, supply = pin_figures(self.layout)
        rows = []
        for side in ("north", "west", "east", "south"):
            need(side in self.sides, f"no signal pins on the {side} edge")
            groups = sorted(self.sides[side].items(), key=lambda item: min(entry[0] for entry in item[1]))
            for name, entries in groups:
                positions = [entry[0] for entry in entries]
                span = f"{min(positions):.3f}" if len(positions) == 1 else f"{min(positions):.3f} to {max(positions):.3f}"
                rows.append([side, literal(name), len(entries), span, "/".join(sorted({e[2] for e in entries})),
                             bit_order(entries)])
            order = ", ".join(literal(name) for name, _ in groups)
            rows.append([side, "all", sum(len(e) for e in self.sides[side].values()),
                         f"order {SIDE_ORDER[side]}: {order}", "-", "-"])
        supply_rows = [[net, ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items()))]
                       for net, layers in sorted(supply.items())]
        return [section("Pins"),
                self.table("Signal pins by edge", ["Edge", "Port", "Pins", "Span along the edge (um)", "Layer",
                                                   "Bit order along the edge"], rows,
                           f"pins of ``{self.def_path}``, each on the die edge it is nearest"),
                self.table("Supply pins", ["Net", "Pin shapes"], supply_rows, f"special pins of ``{self.def_path}``")]

    def power(self):
        progress("power grid")
        run = self.run
        straps = strap_figures(self.layout, self.settings)
        rows = [[item["layer"], item["net"], item["kind"], item["direction"], item["count"], f"{item['width']:.3f}",
                 f"{item['pitch']:.3f}"] for item in straps]
        out = [section("Power grid"),
               self.table("Supply straps and rails", ["Layer", "Net", "Kind", "Direction", "Count", "Width (um)",
                                                      "Pitch per net (um)"], rows,
                          f"special nets of ``{self.def_path}``, each width and pitch equal to ``{self.settings_names}``")]
        supply_mv = run_figure(run, "ir_drop_mv") / run_figure(run, "ir_drop_pct") * 100
        rows = []
        maps = {}
        for net in ("VDD", "VSS"):
            item = run_item(run, "ir", f"drop/{net}")
            match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), [\d.]+ mV at (\S+) \(([\d.]+), ([\d.]+)\)", item["text"])
            need(match, f"report.json item ir drop/{net} cannot be read: {item['text']}")
            percent, limit = float(match.group(1)), float(match.group(2))
            need(percent > 0, f"report.json gives no IR drop for {net}")
            maps[net], mean = ir_map(self.run_dir / "ir" / f"{net}.voltage.csv", supply_mv, net == "VSS", self.layout.die)
            rows.append([net, f"{limit:g}% ({limit * supply_mv / 100:.1f} mV)",
                         f"{percent:.2f}% ({percent * supply_mv / 100:.1f} mV)", f"{percent / limit * 100:.0f}%",
                         f"{mean:.1f} mV", f"{literal(match.group(3))} at {match.group(4)}, {match.group(5)}",
                         item["status"]])
        out.append(self.table("Static IR drop", ["Net", "Limit", "Worst drop", "Share of the limit", "Mean drop",
                                                 "Worst at (um)", "Check"], rows,
                              f"check ir in ``{self.json_path}``, mean over the nodes of "
                              f"``{self.run_dir}/ir/NET.voltage.csv``, supply {supply_mv:.0f} mV as the figures "
                              "ir_drop_mv and ir_drop_pct give it"))
        for net in ("VDD", "VSS"):
            worst = maps[net]
            rows = [[name] + [f"{value:.1f}" for value in worst[row]] for row, name in ((2, "north"), (1, "middle"),
                                                                                        (0, "south"))]
            out.append(self.table(f"Worst {net} drop in twelve tiles of the die, mV",
                                  ["Third", "West quarter", "Second quarter", "Third quarter", "East quarter"], rows,
                                  f"``{self.run_dir}/ir/{net}.voltage.csv``, the sign-off IR map"))
        return out

    def clocks(self):
        progress("clock tree")
        run, settings, layout = self.run, self.settings, self.layout
        tree_report = self.reports / "cts_tree.rpt"
        branch_report = self.reports / "cts_branches.rpt"
        tree = parse_tree(tree_report)
        branches = parse_branches(branch_report)
        early_report = self.reports / "early_clock.rpt"
        early = parse_early_clock(early_report)
        earliest = next((branch for branch in early if "earliest" in branch), None)
        early = [branch for branch in early if "name" in branch]
        need(earliest or "early_port_lead_limit" not in settings,
             f"{early_report} gives no earliest port register, which the settings' early_port_lead_limit asks for")
        latency = {corner: parse_latency(path) for corner, path in self.latency_reports.items()}
        skew = parse_skew(self.skew_report)

        # Check the early branches against the settings and the layout
        mean_arrival = check_early_report(early, settings, len(self.memory_list), early_report)
        loads, counts = early_clock_cells(layout, settings, early, [m["name"] for m in self.memory_list], early_report)

        # Count the clock buffers, the tree's and the early branches', against the layout
        tree_buffers = sum(1 for name in layout.masters if name.startswith("clkbuf_"))
        need(tree_buffers == tree["inserted"],
             f"{tree_report} counts {tree['inserted']} inserted buffers, but {self.def_path} holds {tree_buffers}")
        early_total = sum(counts.values())
        driving = len(clock_buffers(layout))
        need(driving == tree["inserted"] + early_total,
             f"{self.def_path} holds {driving} buffers driving clock nets, but {tree_report} inserted {tree['inserted']} "
             f"and {early_report} accounts for {early_total}")
        allowed = set(settings["clock_buffers"]) | {settings["clock_root_buffer"]}
        need(set(tree["used"]) <= allowed, f"{tree_report} uses {', '.join(sorted(set(tree['used']) - allowed))}, "
                                           f"which {self.settings_names} does not name: the tree was built from other settings")
        need(layout.rules, f"{self.def_path} has no non-default rule")
        wire_total = sum(layout.clock_wire.values())
        need(wire_total > 0, f"no routed clock wire found in {self.def_path}")

        # Structure
        rule_name, rule = next(iter(layout.rules.items()))
        rule_text = ", ".join(f"{layer} width {width:.3f} spacing {spacing:.3f}" for layer, (width, spacing)
                              in rule.items() if layer in ("M4", "M5", "M6", "M7"))
        used = ", ".join(f"{name} {count}" for name, count in sorted(tree["used"].items()))
        rows = [
            ["Root buffer", settings["clock_root_buffer"], "settings"],
            ["Buffer cells", ", ".join(settings["clock_buffers"]), "settings"],
            ["Buffers inserted", f"{tree['inserted']} ({used}) for {tree['sinks']:,} sinks", "tree report"],
            ["Sink clusters", f"at most {settings['clock_cluster_size']} sinks within "
                              f"{settings['clock_cluster_diameter']} um", "settings"],
            ["Skew bound given to the tree builder", f"{settings['clock_max_skew']} ps", "settings"],
            ["Wire estimate layer, clock routing layers", f"{settings['clock_wire_layer']}, {settings['clock_layers']}",
             "settings"],
            ["Non-default rule", f"{rule_name}, on the upper half of the non-leaf levels ({settings['clock_ndr']}): "
                                 f"{rule_text} um", "DEF"],
            ["Clock nets, with the rule", f"{sum(1 for use in layout.net_use.values() if use == 'CLOCK')}, "
                                          f"{sum(1 for rule in layout.net_rule.values() if rule)}", "DEF"],
            ["Clock wire by layer", ", ".join(f"{layer} {length:,.0f} um ({length / wire_total * 100:.0f}%)"
                                              for layer, length in sorted(layout.clock_wire.items())), "DEF"],
            ["Early root buffer", f"{settings['early_root_buffer']}, beside the root buffer on its input", "settings"],
            ["Early branch driver and delay buffer", f"{settings['early_branch_buffer']} and "
                                                     f"{settings['early_delay_buffer']}, at most "
                                                     f"{settings['early_delay_limit']} delay buffers in a chain's first "
                                                     "estimate", "settings"],
            ["Band port leaf buffer", f"{settings['early_port_buffer']}, at most {settings['early_port_cluster']} data "
                                      "registers to a buffer", "settings"],
            ["Memory clock buffer", f"{settings['memory_clock_buffer']}, one beside each memory's clock pin", "settings"],
            *([["Earliest band port register at the clock tree stage",
                 f"{literal(earliest['earliest'])}, {earliest['lead']:.1f} ps ahead of the registers' mean "
                 f"(the stage stops over {earliest['limit']:.1f} ps)", "early clock report"]] if earliest else []),
            ["Clock buffers", f"{driving}: {tree['inserted']} from the tree builder, and on the early branches "
                              f"{counts['root']} root, {counts['drivers']} drivers, {counts['delays']} delay buffers, "
                              f"{counts['leaves']} band port leaf buffers and {counts['memory']} memory buffers",
             "tree report, early clock report and DEF"],
        ]
        early_rows = [[literal(branch["driver"]), loads[branch["name"]], branch["delays"], f"{branch['arrival']:.1f}",
                       f"{branch['lead']:.1f}", f"{branch['window'][0]:.1f} to {branch['window'][1]:.1f}"]
                      for branch in early]
        out = [section("Clock tree"),
               self.table("Clock tree structure", ["Item", "Value", "From"], rows,
                          f"``{self.settings_names}``, ``{tree_report}``, ``{early_report}`` and ``{self.def_path}``"),
               self.table("Early clock branches at the clock tree stage, slow corner",
                          ["Branch driver", "Loads", "Delay buffers", "Clock pin arrival (ps)",
                           "Ahead of the registers' mean (ps)", "Window (ps)"], early_rows,
                          f"``{early_report}``, wires estimated from placement, each branch's cells checked in "
                          f"``{self.def_path}``; the registers' mean arrival is {mean_arrival:.1f} ps and the windows "
                          f"are the advances and windows of ``{self.settings_names}``")]

        # Insertion delay and skew
        rows = []
        for clock in CLOCK_PORTS:
            for corner, name in (("SS", "slow"), ("FF", "fast")):
                entry = latency[name][clock]
                rows.append([clock, corner, f"{entry['min']:.1f} ({literal(entry['min_pin'])})",
                             f"{entry['max']:.1f} ({literal(entry['max_pin'])})", f"{entry['skew']:.1f}"])
        out.append(self.table("Insertion delay on the routed layout, ps",
                              ["Clock", "Corner", "Earliest sink", "Latest sink", "Latest less earliest"], rows,
                              f"``{self.latency_reports['slow']}`` and ``{self.latency_reports['fast']}``, extracted "
                              "wires and 5% derates; the earliest sinks include the memories, which are clocked early"))
        rows = []
        for clock in CLOCK_PORTS:
            arrivals = [f"{run_figure(run, f'clock_arrival_{clock}_func_{corner}_ns') * 1000:.1f}" for corner in CORNERS]
            skews = []
            for corner in CORNERS:
                item = run_item(run, "clocks", f"port_skew/func/{corner}/{clock}")
                match = re.match(r"(-?[\d.e-]+) ns \(at most ([\d.]+)\)", item["text"])
                need(match, f"report.json item port_skew/func/{corner}/{clock} cannot be read: {item['text']}")
                skews.append(f"{float(match.group(1)) * 1000:.1f}")
            rows.append([clock, " / ".join(arrivals), " / ".join(skews), f"{float(match.group(2)) * 1000:.1f}"])
        out.append(self.table("Mean clock arrival and port register skew, func mode, ps",
                              ["Clock", "Mean arrival SS / TT / FF", "Port register skew SS / TT / FF", "Skew limit"],
                              rows, f"check clocks in ``{self.json_path}``"))
        rows = [["Clock skew (sign-off figure)", f"{run_figure(run, 'clock_skew_ns') * 1000:.1f} ps"],
                ["Clock pin slew at TT, worst", f"{run_figure(run, 'clock_slew_ps'):.1f} ps"]]
        for clock in CLOCK_PORTS:
            for kind, corner in (("setup", "SS"), ("hold", "FF")):
                entry = skew[(clock, kind)]
                rows.append([f"{clock} {kind} skew at {corner}, worst launch and capture pair with uncertainty",
                             f"{entry['skew']:.1f} ps: {literal(entry['source_pin'])} {entry['source']:.1f} to "
                             f"{literal(entry['target_pin'])} {entry['target']:.1f}, uncertainty "
                             f"{entry['uncertainty']:.1f}, CRPR {entry['crpr']:.1f}"])
        out.append(self.table("Skew", ["Figure", "Value"], rows,
                              f"figures clock_skew_ns and clock_slew_ps in ``{self.json_path}``, "
                              f"and ``{self.skew_report}``"))

        # Memory clocks and clock gate branches
        free = branches["clk free"]
        rows = [[literal(name), f"{entry['mean']:.1f}", f"{free['mean'] - entry['mean']:.1f}"]
                for name, entry in sorted(branches.items()) if layout.masters.get(name, "").startswith("fakeram")]
        need(len(rows) == len(self.memory_list), f"{branch_report} does not list every memory")
        out.append(self.table("Memory clock advance at the clock tree stage, slow corner, ps",
                              ["Memory", "Clock arrival", "Ahead of the clk registers' mean"], rows,
                              f"``{branch_report}``, wires estimated from placement; the free clk registers' mean "
                              f"arrival is {free['mean']:.1f} ps"))
        kinds = defaultdict(list)
        for name, entry in branches.items():
            if name.endswith(".u_icg"):
                need(name in layout.masters, f"clock gate {name} of {branch_report} is not in {self.def_path}")
                kinds[re.sub(r"\[\d+\]", "[*]", name[:-len(".u_icg")])].append(entry)
        need(kinds, f"{branch_report} lists no clock gates")
        rows = []
        for kind, entries in sorted(kinds.items()):
            offsets = [entry["mean"] - free["mean"] for entry in entries]
            offset = f"{offsets[0]:+.1f}" if len(entries) == 1 else f"{min(offsets):+.1f} to {max(offsets):+.1f}"
            rows.append([literal(kind), len(entries), "/".join(str(r) for r in sorted({e["registers"] for e in entries})),
                         f"{min(e['min'] for e in entries):.1f} to {max(e['max'] for e in entries):.1f}", offset])
        rows.append([literal("clk"), "free", free["registers"], f"{free['min']:.1f} to {free['max']:.1f}", "0"])
        out.append(self.table("Clock gate branches at the clock tree stage, slow corner",
                              ["Gate", "Gates", "Registers each", "Register arrival (ps)",
                               "Branch mean less free mean (ps)"], rows,
                              f"``{branch_report}``, wires estimated from placement"))
        return out

    def scan(self):
        progress("scan chains, traced through the final DEF")
        chains = scan_chains(self.layout, self.settings)
        rows = []
        for chain in chains:
            units = ", ".join(f"{literal(unit)} {count}" for unit, count in chain["units"].most_common(3))
            if len(chain["units"]) > 3:
                units += f" and {len(chain['units']) - 3} more"
            rows.append([chain["index"], ", ".join(sorted(chain["clocks"])), chain["length"], chain["repeaters"],
                         literal(chain["first"]), literal(chain["last"]), units])
        lengths = [chain["length"] for chain in chains]
        return [section("Scan chains"),
                self.table("Scan chains", ["Chain", "Clock", "Flip-flops", "Repeaters on the chain",
                                           "First (at scan_in)", "Last (at scan_out)", "Units, most flip-flops first"],
                           rows, f"``{self.def_path}``, each chain traced from ``scan_in[N]`` through buffers, "
                                 f"inverters and every SI pin to ``scan_out[N]``; {len(chains)} chains, "
                                 f"{sum(lengths):,} flip-flops, {min(lengths)} to {max(lengths)} a chain")]

    def timing(self):
        progress("slack")
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                rows.append([mode, corner] + [f"{run_figure(self.run, f'{kind}_slack_{mode}_{corner}_ns') * 1000:.1f}"
                                              for kind in ("setup", "hold")])
        return [section("Timing"),
                self.table("Worst slack, ps", ["Mode", "Corner", "Setup", "Hold"], rows,
                           f"figures setup_slack_MODE_CORNER_ns and hold_slack_MODE_CORNER_ns in ``{self.json_path}``, "
                           "extracted wires and 5% derates")]

    def budgets(self):
        progress("port budgets")
        budgets, references = parse_budgets(self.run_dir)
        edge_of = {name: side for side, ports in self.sides.items() for name in ports}
        rows = []
        for name, kind, clock in sorted({(key[1], key[2], key[3]) for key in budgets}):
            values = []
            for mode in MODES:
                maximum = budgets.get((mode, name, kind, clock, "-max"), set())
                minimum = budgets.get((mode, name, kind, clock, "-min"), set())
                # A port that a mode holds by case analysis, such as scan_en in func, has no delay there
                if not maximum and not minimum:
                    values.append("none")
                    continue
                need(len(maximum) == 1 and len(minimum) == 1,
                     f"port {name} has no single {kind} in mode {mode} for clock {clock}")
                values.append(f"{next(iter(maximum)):.1f} / {next(iter(minimum)):.1f}")
            need(name in edge_of, f"port {name} of the timing tables is not a pin of {self.def_path}")
            rows.append([literal(name), edge_of[name], "input" if kind == "set_input_delay" else "output", clock,
                         *values])
        out = [section("Port budgets"),
               self.table("Port delays as signed off, max / min, ps", ["Port", "Edge", "Delay", "Clock", "func", "shift"],
                          rows, f"constraints as the sign-off run applied them, ``{self.run_dir}/timing/MODE/SS/sta.tsv``")]
        rows = [[mode, clock, literal(pin), f"{value:.1f}"] for (mode, clock), (pin, value) in sorted(references.items())]
        need(len(rows) == len(MODES) * len(CLOCK_PORTS), "the sign-off timing tables lack a reference register")
        out.append(self.table("Register that the port delays count from, slow corner",
                              ["Mode", "Clock", "Clock pin nearest the mean arrival", "Its arrival (ps)"], rows,
                              f"``{self.run_dir}/timing/MODE/SS/sta.tsv``"))
        rows = []
        for mode in MODES:
            for corner in CORNERS:
                slacks = []
                for kind in ("output_setup", "output_hold"):
                    item = run_item(self.run, "slack", f"{kind}/{mode}/{corner}")
                    match = re.match(r"(-?[\d.e-]+) ns \(at least", item["text"])
                    need(match, f"report.json item {item['name']} cannot be read: {item['text']}")
                    slacks.append(f"{float(match.group(1)) * 1000:.1f} ({item['status']})")
                rows.append([mode, corner, *slacks])
        out.append(self.table("Worst output port slack, ps", ["Mode", "Corner", "Setup", "Hold"], rows,
                              f"check slack in ``{self.json_path}``"))
        return out


def main():
    parser = argparse.ArgumentParser(description="Write the physical figures page from a build and a sign-off run.")
    parser.add_argument("--flow", required=True, help="the build's flow folder, holding final.def and reports/")
    parser.add_argument("--signoff", required=True, help="the sign-off run folder, holding report.json")
    parser.add_argument("--settings", nargs="+", default=["flow/settings.tcl"])
    parser.add_argument("--lef", nargs="+", required=True, help="LEF views of the memories")
    parser.add_argument("--run", required=True, help="run name, such as r10")
    parser.add_argument("--title", default="Physical figures", help="the page's title")
    parser.add_argument("--clock-reports", default="finish",
                        help="prefix of the routed layout's clock latency and skew reports")
    parser.add_argument("--output", default="doc/physical_figures.rst")
    args = parser.parse_args()
    try:
        need(re.fullmatch(r"r\d+", args.run), f"run name {args.run} is not of the form r10")
        page = Page(args).write()
    except FigureError as error:
        print(f"physical_figures: error: {error}", file=sys.stderr)
        print("physical_figures: nothing written", file=sys.stderr)
        return 1
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"physical_figures: error: an input cannot be read ({type(error).__name__}: {error})", file=sys.stderr)
        print("physical_figures: nothing written", file=sys.stderr)
        return 1
    output = Path(args.output)
    temporary = output.with_suffix(".tmp")
    temporary.write_text(page)
    os.replace(temporary, output)
    progress(f"wrote {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
