#!/usr/bin/env python3
"""Spare cell check on a small layout and damaged copies."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
WORK = ROOT / "build" / "tests" / "spares"
SETTINGS = ROOT / "flow" / "settings.tcl"

sys.path.insert(0, str(ROOT / "scripts"))
from layout_db import kit_lefs, read_lef_masters, read_settings  # noqa: E402

UNITS = 1000
CORE = (2.0, 2.0, 117.0, 98.0)
ROW_HEIGHT = 0.27
SITE = 0.054
ISLANDS = [(20.0, 20.0), (95.0, 20.0), (20.0, 75.0), (95.0, 75.0)]
TIE_LOADS = 21


def dbu(value):
    return int(round(value * UNITS))


def on_site(value):
    return round(round(value / SITE) * SITE, 3)


def on_row(value):
    return round(CORE[1] + round((value - CORE[1]) / ROW_HEIGHT) * ROW_HEIGHT, 3)


class Layout:
    """Components, nets and ports of the small layout, written out as DEF."""

    def __init__(self, masters):
        self.masters = masters
        self.components = []
        self.nets = {}
        self.ports = []

    def place(self, name, master, x, y):
        self.components.append((name, master, on_site(x), on_row(y)))
        return name

    def connect(self, net, component, pin):
        self.nets.setdefault(net, []).append((component, pin))

    def text(self):
        left, bottom, right, top = CORE
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
                 f"UNITS DISTANCE MICRONS {UNITS} ;", f"DIEAREA ( 0 0 ) ( {dbu(right + 2)} {dbu(top + 2)} ) ;"]
        rows = int(round((top - bottom) / ROW_HEIGHT))
        sites = int(round((right - left) / SITE))
        for row in range(rows):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {dbu(left)} {dbu(bottom + row * ROW_HEIGHT)} "
                         f"{'FS' if row % 2 == 0 else 'N'} DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
        lines.append(f"COMPONENTS {len(self.components)} ;")
        for name, master, x, y in self.components:
            lines.append(f"    - {name} {master} + PLACED ( {dbu(x)} {dbu(y)} ) N ;")
        lines += ["END COMPONENTS", f"PINS {len(self.ports)} ;"]
        for port, direction in self.ports:
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL ;")
        lines += ["END PINS", f"NETS {len(self.nets)} ;"]
        for net, pins in self.nets.items():
            lines.append(f"    - {net} " + " ".join(f"( {component} {pin} )" for component, pin in pins) + " + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)


def build_island(layout, settings, number, origin, scan_net):
    """Places one island of the mix at origin, in rows of about 3 um, and returns the scan net after its flip-flops."""
    prefix = f"{settings['spare_prefix']}{number:02d}"
    words = settings["spare_mix"]
    mix = [(words[i], words[i + 1], int(words[i + 2])) for i in range(0, len(words), 3)]
    mix += [("tie_low", settings["spare_tie_low"], 2), ("tie_high", settings["spare_tie_high"], 1)]
    x, y = origin
    names = {}
    for kind, master, count in mix:
        for index in range(count):
            if x - origin[0] > 3.0:
                x, y = origin[0], y + ROW_HEIGHT
            names[(kind, index)] = layout.place(f"{prefix}_{kind}_{index}", master, x, y)
            x += layout.masters[master]["width"]

    # Tie the logic inputs low, flip-flop 0 high
    low = 0
    loads = 0
    for kind, master, count in mix:
        if kind in ("flop", "gate", "tie_low", "tie_high"):
            continue
        for index in range(count):
            for pin, way in layout.masters[master]["pins"].items():
                if way != "INPUT":
                    continue
                if loads == TIE_LOADS:
                    low, loads = low + 1, 0
                layout.connect(f"{prefix}_low_{low}", names[(kind, index)], pin)
                loads += 1
    layout.connect(f"{prefix}_low_1", names[("flop", 1)], "D")
    for index in range(2):
        layout.nets[f"{prefix}_low_{index}"].insert(0, (names[("tie_low", index)], "L"))
    layout.connect(f"{prefix}_high", names[("tie_high", 0)], "H")
    layout.connect(f"{prefix}_high", names[("flop", 0)], "D")

    # Clock the flip-flops through the island's gate
    gate = names[("gate", 0)]
    layout.connect("clock_leaf", gate, "CLK")
    layout.connect("scan_enable_leaf", gate, "SE")
    layout.connect(f"{prefix}_clock", gate, "GCLK")
    layout.connect(f"{prefix}_enable", names[("flop", 0)], "QN")
    layout.connect(f"{prefix}_enable", gate, "ENA")
    for index in range(2):
        layout.connect(f"{prefix}_clock", names[("flop", index)], "CLK")
        layout.connect("scan_enable_leaf", names[("flop", index)], "SE")
    layout.connect(scan_net, names[("flop", 0)], "SI")
    layout.connect(f"{prefix}_enable", names[("flop", 1)], "SI")
    layout.connect(f"{prefix}_scan", names[("flop", 1)], "QN")
    return f"{prefix}_scan"


def small_layout(settings, masters):
    layout = Layout(masters)
    layout.ports = [("clk", "INPUT"), ("scan_en", "INPUT"), ("scan_in", "INPUT")]

    # Build the clock and scan enable leaves
    layout.place("clock_buffer", "BUFx12_ASAP7_75t_SL", 57.0, 48.0)
    layout.connect("clk", "PIN", "clk")
    layout.connect("clk", "clock_buffer", "A")
    layout.connect("clock_leaf", "clock_buffer", "Y")
    layout.place("scan_enable_buffer", settings["scan_buffer"], 57.0, 50.0)
    layout.connect("scan_en", "PIN", "scan_en")
    layout.connect("scan_en", "scan_enable_buffer", "A")
    layout.connect("scan_enable_leaf", "scan_enable_buffer", "Y")

    # Place the islands and stitch their flip-flops
    scan_net = "scan_in"
    layout.connect(scan_net, "PIN", "scan_in")
    for number, origin in enumerate(ISLANDS, start=1):
        scan_net = build_island(layout, settings, number, origin, scan_net)

    # Place one register for each control pattern, within 15 um of an island
    for index, pattern in enumerate(settings["spare_control_registers"]):
        name = "u_top." + pattern.strip("*").rstrip(".") + r".bit\[0\]$_DFF_P_"
        island_x, island_y = ISLANDS[index % len(ISLANDS)]
        layout.place(name, "SDFHx1_ASAP7_75t_L", island_x + (index * 7) % 16 - 8, island_y + (index * 11) % 12 - 6)
        layout.connect("clock_leaf", name, "CLK")

    # Fill in ordinary logic, taps and fillers
    for index in range(600):
        layout.place(f"u_top.logic_{index}", "NAND2x1_ASAP7_75t_L", 5 + (index * 13) % 110, 5 + (index * 7) % 90)
    for index in range(40):
        layout.place(f"TAP_{index}", settings["tap_master"], 3 + (index * 29) % 110, 4 + (index * 17) % 90)
        layout.place(f"FILLER_{index}", "FILLER_ASAP7_75t_L", 8 + (index * 31) % 100, 6 + (index * 19) % 88)
    return layout.text()


def check(def_file, islands=None, settings=()):
    extra = [] if islands is None else ["--islands", str(islands)]
    result = subprocess.run([sys.executable, str(ROOT / "scripts" / "check_spares.py"), "--def", str(def_file),
                             "--settings", str(SETTINGS), *map(str, settings)] + extra, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def move_component(text, name, dx, dy):
    match = re.search(rf"(- {re.escape(name)} \S+ \+ PLACED \( )(\d+) (\d+)", text)
    return text.replace(match.group(0), f"{match.group(1)}{int(match.group(2)) + dbu(dx)} {int(match.group(3)) + dbu(dy)}", 1)


def delete_component(text, name):
    text = re.sub(rf"(?m)^    - {re.escape(name)} .*\n", "", text)
    return re.sub(rf" \( {re.escape(name)} \S+ \)", "", text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--final", help="a final layout with spares: it must pass, and fail with a tie net cut")
    parser.add_argument("--no-spares", help="a final layout without spares, which must fail")
    args = parser.parse_args()

    settings = read_settings(SETTINGS)
    masters = read_lef_masters(kit_lefs(settings))
    WORK.mkdir(parents=True, exist_ok=True)
    results = []

    def expect(name, outcome, passes, *says):
        code, output = outcome
        ok = (code == 0) == passes and all(text in output for text in says)
        results.append(ok)
        print(f"{'ok  ' if ok else 'MISS'} {name}: exit {code}" + ("" if ok else "\n" + output))

    def damaged(name, text, islands=4):
        path = WORK / f"{name}.def"
        path.write_text(text)
        return check(path, islands)

    # Build the small layout and check it whole
    print("Small layout with four islands")
    good = small_layout(settings, masters)
    expect("whole layout", damaged("whole", good), True, "islands found: 4, holding the whole mix: 4",
           f"PASS: every control register lies within {float(settings['spare_reach'])} um")

    # Damage it one way at a time
    print("Damaged copies")
    expect("five islands asked for", damaged("count", good, 5), False, "FAIL: the layout holds 5 islands", "4 found")
    expect("a NAND2 spare moved 50 um west", damaged("moved_spare", move_component(good, "spare_02_nand2_1", -50, 0)),
           False, "FAIL: every spare lies within", "spare_02_nand2_1")
    expect("the AO32 spare of island 03 deleted", damaged("deleted_spare", delete_component(good, "spare_03_ao32_0")),
           False, "FAIL: every island holds the whole mix", "island 03: ao32 0 of 1")
    cut = good.replace(" ( spare_04_nor2_1 B )", "", 1)
    expect("a NOR2 input cut from its tie net", damaged("cut_tie", cut), False,
           "FAIL: every input of a logic spare is on a tie-low net", "spare_04_nor2_1/B on no net")
    swapped = good.replace("- spare_01_nand2_0 NAND2x1_ASAP7_75t_L", "- spare_01_nand2_0 NAND2x2_ASAP7_75t_L", 1)
    expect("a NAND2x1 spare swapped for NAND2x2", damaged("wrong_master", swapped), False,
           "FAIL: every spare is the master that spare_mix gives its kind")
    opened = good.replace(" ( spare_02_gate_0 ENA )", "", 1).replace(
        "- spare_02_high ( spare_02_tie_high_0 H )", "- spare_02_high ( spare_02_tie_high_0 H ) ( spare_02_gate_0 ENA )", 1)
    expect("a gate's enable moved to its tie-high net", damaged("gate_opened", opened), False,
           "FAIL: spare flip-flops and clock gates", "island 02 gate ENA from flop 0 QN")
    register = re.search(r"(?m)^    - (u_top\.u_flush\.count_q\S*) ", good).group(1)
    far = re.sub(rf"(- {re.escape(register)} \S+ \+ PLACED \( )\d+ \d+", rf"\g<1>{dbu(57.5)} {dbu(47.5)}", good)
    expect("a control register moved to the core's centre", damaged("far_register", far), False,
           "FAIL: every control register lies within")
    expect("the only register of a pattern deleted", damaged("no_register", delete_component(good, register)), False,
           "FAIL: every pattern of spare_control_registers matches a register", "*u_flush.count_q*")
    near = WORK / "near.tcl"
    near.write_text("set spare_near_registers {*u_flush.count_q*}\nset spare_near_distance 100.0\n")
    expect("a register named for a near island", check(WORK / "whole.def", 4, [near]), True,
           "PASS: every register of spare_near_registers lies within 104.0 um")
    near.write_text("set spare_near_registers {*u_flush.count_q*}\nset spare_near_distance 1.0\n")
    expect("a register named for a near island moved to the core's centre", check(WORK / "far_register.def", 4, [near]),
           False, "FAIL: every register of spare_near_registers lies within 5.0 um")
    bare = good
    for name in re.findall(r"(?m)^    - (spare_\S+) ", good):
        bare = delete_component(bare, name)
    expect("every spare deleted", damaged("no_spares", bare), False, "FAIL: the layout holds spare cells")

    # Check real layouts where given
    if args.no_spares:
        print("Final layout without spares")
        expect(f"{args.no_spares}", check(args.no_spares), False, "FAIL: the layout holds spare cells")
    if args.final:
        print("Final layout with spares")
        expect(f"{args.final}", check(args.final), True)
        text = Path(args.final).read_text()
        pin = re.search(r"\( (spare_\d+_nand2_0) A \)", text).group(0)
        expect("its first NAND2 spare's input A cut from its tie net", damaged("final_cut_tie", text.replace(" " + pin, "", 1)),
               False, "FAIL: every input of a logic spare is on a tie-low net")

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
