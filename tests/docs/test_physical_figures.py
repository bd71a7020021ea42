# Physical figures generator on a small layout

import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "physical_figures.py"
UNITS = 1000

SETTINGS = """\
set utilisation 0.53
set aspect_ratio 1.2
set core_width 36.0
set core_height 26.0
set core_margin 2.0
set macro_halo 0.5
set accumulator_channel 2.0
set solver_strip 4.0
set buffer_channel 1.0
set band_pin_gap 4.0
set pin_layer_horizontal M4
set pin_layer_vertical M5
set signal_layers M2-M7
set clock_layers M4-M7
set supply_pin_layers {M8 M9}
set rail_width 0.018
set rail_pitch 1.0
set strap_m5 {0.12 4.0 0.3}
set strap_m6 {0.2 4.0 0.3}
set strap_m7 {0.4 8.0 1.0}
set strap_m8 {1.0 10.0 2.0}
set strap_m9 {1.0 10.0 2.0}
set scan_chains 2
set cfg_scan_chain 1
set clock_wire_layer M5
set clock_buffers {BUFx12_ASAP7_75t_SL}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_cluster_size 30
set clock_cluster_diameter 60
set clock_max_skew 40
set clock_ndr half
set memory_clock_pin clk
set memory_clock_buffer BUFx6f_ASAP7_75t_SL
set memory_clock_advance 55
set memory_clock_window 30
set early_port_buffer BUFx12f_ASAP7_75t_SL
set early_port_advance 30
set early_control_advance 10
set early_port_window 15
set early_port_cluster 16
set early_root_buffer BUFx12f_ASAP7_75t_SL
set early_branch_buffer BUFx12f_ASAP7_75t_SL
set early_delay_buffer BUFx6f_ASAP7_75t_SL
set early_delay_limit 10
set macro_masters {fakeram_256x64 fakeram7_256x256}
"""

MEMORY_LEF = """\
MACRO {name}
  CLASS BLOCK ;
  SIZE {width} BY {height} ;
  PIN clk
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT 0.0 1.0 0.1 1.1 ;
    END
  END clk
  OBS
    LAYER M4 ;
      RECT 0 0 {width} {height} ;
  END
END {name}
"""

MEMORIES = [
    ("u_back_end.u_accumulator.g_lane\\[0\\].u_memory.u_ram", "fakeram7_256x256", 24000, 2000, "FN"),
    ("u_back_end.u_accumulator.g_lane\\[1\\].u_memory.u_ram", "fakeram7_256x256", 30000, 2000, "N"),
    ("u_front_end.u_input_buffer.g_half\\[0\\].u_original.u_ram", "fakeram_256x64", 6000, 24000, "FN"),
    ("u_front_end.u_input_buffer.g_half\\[0\\].u_reconstructed.u_ram", "fakeram_256x64", 9000, 24000, "N"),
    ("u_front_end.u_input_buffer.g_half\\[1\\].u_original.u_ram", "fakeram_256x64", 15000, 24000, "FN"),
    ("u_front_end.u_input_buffer.g_half\\[1\\].u_reconstructed.u_ram", "fakeram_256x64", 18000, 24000, "N"),
]
SIZES = {"fakeram7_256x256": (4000, 8000), "fakeram_256x64": (2000, 4000)}

PINS = [
    ("band_data[0]", "INPUT", "M5", 20000, 30000), ("band_data[1]", "INPUT", "M5", 20500, 30000),
    ("band_valid", "INPUT", "M5", 21000, 30000), ("band_ready", "OUTPUT", "M5", 21500, 30000),
    ("core_data[0]", "INPUT", "M4", 0, 10000), ("core_valid", "INPUT", "M4", 0, 11000),
    ("core_ready", "OUTPUT", "M4", 0, 12000), ("sol_data[0]", "OUTPUT", "M4", 40000, 10000),
    ("sol_valid", "OUTPUT", "M4", 40000, 11000), ("sol_ready", "INPUT", "M4", 40000, 12000),
    ("cfg_clk", "INPUT", "M5", 10000, 0), ("clk", "INPUT", "M5", 20000, 0), ("rst_n", "INPUT", "M5", 20500, 0),
    ("scan_in[0]", "INPUT", "M5", 30000, 0), ("scan_in[1]", "INPUT", "M5", 30500, 0),
    ("scan_out[0]", "OUTPUT", "M5", 31000, 0), ("scan_out[1]", "OUTPUT", "M5", 31500, 0),
]

GATE = "u_mac_array.g_column\\[0\\].u_column.u_select_gate.u_icg"

# Early branches: delay buffers, and arrival and lead in ps
EARLY = [("band_data_clock", 2, 175.0, 35.0), ("band_control_clock", 1, 195.0, 15.0)]
EARLY += [(f"memory_branch_clock_{index}", 0 if index == 0 else 1, 150.0, 60.0) for index in range(len(MEMORIES))]
DATA_REGISTERS = [["u_front_end.u_band_input.port_data_q\\[0\\]", "u_front_end.u_band_input.port_data_q\\[1\\]"],
                  ["u_front_end.u_band_input.port_data_q\\[2\\]"]]
CONTROL_REGISTER = "u_front_end.u_band_input.port_valid_q"


def sha256(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def straps(net, layer, width, first, pitch, count, vertical, low, high):
    shapes = []
    for index in range(count):
        position = first + index * pitch
        if vertical:
            shapes.append(f"      NEW {layer} {width} + SHAPE STRIPE ( {position} {low} ) ( {position} {high} )")
        else:
            shapes.append(f"      NEW {layer} {width} + SHAPE STRIPE ( {low} {position} ) ( {high} {position} )")
    return shapes


def early_cells():
    cells = [("early_clock_root", "BUFx12f_ASAP7_75t_SL")]
    for name, delays, _, _ in EARLY:
        cells.append((f"{name}_driver", "BUFx12f_ASAP7_75t_SL"))
        cells += [(f"{name}_driver_delay_{index}", "BUFx6f_ASAP7_75t_SL") for index in range(delays)]
    cells += [(f"early_clock_buffer_{index}", "BUFx12f_ASAP7_75t_SL") for index in range(len(DATA_REGISTERS))]
    cells += [(f"memory_clock_buffer_{index}", "BUFx6f_ASAP7_75t_SL") for index in range(len(MEMORIES))]
    cells += [(register, "DFFHQNx1_ASAP7_75t_SL") for group in DATA_REGISTERS for register in group]
    cells.append((CONTROL_REGISTER, "DFFHQNx1_ASAP7_75t_SL"))
    return cells


def early_nets():
    firsts = [f"{name}_driver_delay_0" if delays else f"{name}_driver" for name, delays, _, _ in EARLY]
    nets = [("early_root_clock", "( early_clock_root Y ) " + " ".join(f"( {first} A )" for first in firsts))]
    for name, delays, _, _ in EARLY:
        driver = f"{name}_driver"
        chain = ["early_clock_root"] + [f"{driver}_delay_{index}" for index in range(delays)]
        for index in range(1, len(chain)):
            nets.append((f"{driver}_delayed_{index - 1}", f"( {chain[index]} Y ) "
                         f"( {chain[index + 1] if index + 1 < len(chain) else driver} A )"))
        if name == "band_data_clock":
            loads = [(f"early_clock_buffer_{index}", "A") for index in range(len(DATA_REGISTERS))]
        elif name == "band_control_clock":
            loads = [(CONTROL_REGISTER, "CLK")]
        else:
            loads = [(f"memory_clock_buffer_{name.rsplit('_', 1)[1]}", "A")]
        nets.append((name, f"( {driver} Y ) " + " ".join(f"( {instance} {pin} )" for instance, pin in loads)))
    for index, group in enumerate(DATA_REGISTERS):
        nets.append((f"early_clock_{index}", f"( early_clock_buffer_{index} Y ) "
                     + " ".join(f"( {register} CLK )" for register in group)))
    for index, (memory, *_) in enumerate(MEMORIES):
        nets.append((f"memory_clock_{index}", f"( memory_clock_buffer_{index} Y ) ( {memory} clk )"))
    return nets


def write_def(path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN halyard_alf ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 40000 30000 ) ;"]
    for row in range(52):
        lines.append(f"ROW ROW_{row} site 2000 {2000 + 500 * row} N DO 360 BY 1 STEP 100 0 ;")
    lines += ["NONDEFAULTRULES 1 ;", "    - CTS_NDR_0"]
    lines += [f"      + LAYER M{layer} WIDTH 24 SPACING 48" for layer in range(4, 8)]
    lines += ["    ;", "END NONDEFAULTRULES"]

    # Pins, the supply pins as M8 and M9 straps
    lines.append(f"PINS {len(PINS) + 2} ;")
    for net, offset in (("VDD", 0), ("VSS", 5000)):
        lines.append(f"    - {net} + NET {net} + SPECIAL + DIRECTION INOUT + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines.append("      + PORT")
        lines += [f"        + LAYER M9 ( {x - 500} -13000 ) ( {x + 500} 13000 )" for x in (0 + offset, 10000 + offset)]
        lines.append(f"        + LAYER M8 ( -18000 {offset - 500} ) ( 18000 {offset + 500} )")
        lines.append("        + FIXED ( 20000 15000 ) N ;")
    for name, direction, layer, x, y in PINS:
        lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL", "      + PORT",
                  f"        + LAYER {layer} ( -12 -42 ) ( 12 42 )", f"        + PLACED ( {x} {y} ) N ;"]
    lines.append("END PINS")

    # Placement blockages round the memories
    lines.append(f"BLOCKAGES {len(MEMORIES)} ;")
    for _, master, x, y, _ in MEMORIES:
        width, height = SIZES[master]
        lines.append(f"    - PLACEMENT RECT ( {x - 500} {y - 500} ) ( {x + width + 500} {y + height + 500} ) ;")
    lines.append("END BLOCKAGES")

    # Components
    cells = [(name, master, x, y, orientation) for name, master, x, y, orientation in MEMORIES]
    cells += [("u_front_end.u_classifier.first_q", "SDFHx1_ASAP7_75t_L", 5000, 5000, "N"),
              ("hold1", "BUFx2_ASAP7_75t_L", 6000, 5000, "N"),
              ("u_front_end.u_classifier.second_q", "SDFHx1_ASAP7_75t_L", 7000, 5000, "N"),
              ("u_bridge_cfg.held_write", "SDFHx1_ASAP7_75t_L", 8000, 5000, "N"),
              ("clkbuf_0_clk", "BUFx24_ASAP7_75t_SL", 9000, 5000, "N"),
              (GATE, "ICGx1_ASAP7_75t_L", 10000, 5000, "N"),
              ("FILLER_0_1", "FILLER_ASAP7_75t_L", 11000, 5000, "N"),
              ("u_back_end.u_accumulator.g_lane\\[0\\].u_lane.add_addend\\[0\\]", "SDFHx1_ASAP7_75t_L", 28500, 3000, "N"),
              ("u_back_end.u_accumulator.g_lane\\[0\\].u_lane.add_addend\\[1\\]", "SDFHx1_ASAP7_75t_L", 20000, 12000, "N"),
              ("u_back_end.u_accumulator.g_lane\\[1\\].u_lane.write_data\\[0\\]", "SDFHx1_ASAP7_75t_L", 29000, 4000, "N")]
    cells += [(name, master, 12000, 6000, "N") for name, master in early_cells()]
    lines.append(f"COMPONENTS {len(cells)} ;")
    for name, master, x, y, orientation in cells:
        status = "FIXED" if master.startswith("fakeram") else "PLACED"
        lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orientation} ;")
    lines.append("END COMPONENTS")

    # Supply straps and rails
    lines += ["SPECIALNETS 2 ;"]
    for net, shift in (("VDD", 0), ("VSS", 1)):
        lines.append(f"    - {net} ( PIN {net} ) ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        shapes = []
        for layer in ("M1", "M2"):
            for row in range(shift, 53, 2):
                y = 2000 + 500 * row
                shapes.append(f"      NEW {layer} 18 + SHAPE FOLLOWPIN ( 2000 {y} ) ( 38000 {y} )")
        shapes += straps(net, "M5", 120, 2300 + 2000 * shift, 4000, 8, True, 2000, 28000)
        shapes += straps(net, "M6", 200, 2300 + 2000 * shift, 4000, 6, False, 2000, 38000)
        shapes += straps(net, "M7", 400, 3000 + 4000 * shift, 8000, 4, True, 2000, 28000)
        shapes += straps(net, "M8", 1000, 4000 + 5000 * shift, 10000, 2, False, 2000, 38000)
        shapes += straps(net, "M9", 1000, 4000 + 5000 * shift, 10000, 3, True, 2000, 28000)
        shapes[0] = shapes[0].replace("      NEW", "      + ROUTED", 1)
        lines += shapes
        lines[-1] += " ;"
    lines.append("END SPECIALNETS")

    # Signal and clock nets
    nets = [
        ("scan_in[0]", "( PIN scan_in[0] ) ( u_front_end.u_classifier.first_q SI )", "SIGNAL", None),
        ("first_scan", "( u_front_end.u_classifier.first_q QN ) ( hold1 A )", "SIGNAL", None),
        ("held", "( hold1 Y ) ( u_front_end.u_classifier.second_q SI )", "SIGNAL", None),
        ("scan_out[0]", "( PIN scan_out[0] ) ( u_front_end.u_classifier.second_q QN )", "SIGNAL", None),
        ("scan_in[1]", "( PIN scan_in[1] ) ( u_bridge_cfg.held_write SI )", "SIGNAL", None),
        ("scan_out[1]", "( PIN scan_out[1] ) ( u_bridge_cfg.held_write QN )", "SIGNAL", None),
        ("clk", "( PIN clk ) ( clkbuf_0_clk A ) ( early_clock_root A )", "CLOCK", None),
        ("clknet_0", "( clkbuf_0_clk Y ) ( u_front_end.u_classifier.first_q CLK ) ( u_front_end.u_classifier.second_q CLK )"
                     f" ( {GATE} CLK )", "CLOCK", "CTS_NDR_0"),
        ("cfg_clk", "( PIN cfg_clk ) ( u_bridge_cfg.held_write CLK )", "CLOCK", None),
    ]
    nets += [(name, connections, "CLOCK", None) for name, connections in early_nets()]
    lines.append(f"NETS {len(nets)} ;")
    for name, connections, use, rule in nets:
        head = f"    - {name} {connections} + USE {use}" + (f" + NONDEFAULTRULE {rule}" if rule else "")
        if use == "CLOCK":
            lines += [head, "      + ROUTED M5 ( 9000 5000 ) ( * 9000 )", "      NEW M4 ( 9000 9000 ) ( 12000 * ) ;"]
        else:
            lines.append(head + " ;")
    lines.append("END NETS")
    lines.append("END DESIGN")
    path.write_text("\n".join(lines) + "\n")


LATENCY = """\
Clock cfg_clk
rise -> rise
    min     max
    0.0     0.0 source latency
   40.0         network latency u_bridge_cfg.held_write/CLK
           40.0 network latency u_bridge_cfg.held_write/CLK
---------------
   40.0    40.0 latency
            0.0 skew

Clock clk
rise -> rise
    min     max
    0.0     0.0 source latency
  150.0         network latency u_front_end.u_classifier.first_q/CLK
          210.0 network latency u_front_end.u_classifier.second_q/CLK
---------------
  150.0   210.0 latency
           60.0 skew
"""

SKEW = """\
Clock cfg_clk
   40.0 source latency u_bridge_cfg.held_write/CLK ^
  -40.0 target latency u_bridge_cfg.held_write/CLK ^
   25.0 clock uncertainty
    0.0 CRPR
--------------
   25.0 setup skew

Clock clk
  210.0 source latency u_front_end.u_classifier.second_q/CLK ^
 -150.0 target latency u_front_end.u_classifier.first_q/CLK ^
   25.0 clock uncertainty
    0.0 CRPR
--------------
   85.0 setup skew

Clock cfg_clk
   30.0 source latency u_bridge_cfg.held_write/CLK ^
  -30.0 target latency u_bridge_cfg.held_write/CLK ^
   -8.0 clock uncertainty
    0.0 CRPR
--------------
   -8.0 hold skew

Clock clk
  100.0 source latency u_front_end.u_classifier.first_q/CLK ^
 -140.0 target latency u_front_end.u_classifier.second_q/CLK ^
   -8.0 clock uncertainty
    0.0 CRPR
--------------
  -48.0 hold skew
"""

TREE = """\
Total number of Clock Roots: 2.
Total number of Buffers Inserted: 1.
Total number of Clock Subnets: 1.
Total number of Sinks: 3.
Buffers used:
  BUFx24_ASAP7_75t_SL: 1
"""

WINDOWS = {"band_data_clock": (30.0, 45.0), "band_control_clock": (10.0, 25.0)}


def early_clock_report():
    lines = []
    for name, delays, arrival, lead in EARLY:
        pins = {"band_data_clock": sum(map(len, DATA_REGISTERS)), "band_control_clock": 1}.get(name, 1)
        low, high = WINDOWS.get(name, (55.0, 85.0))
        lines.append(f"Early clock: {name}_driver to {pins} clock pins, {delays} delay buffers, arrival {arrival:.1f} ps, "
                     f"{lead:.1f} ps before the registers' mean (window {low:.1f} to {high:.1f})")
    return "\n".join(lines) + "\n"


def branches():
    lines = ["branch registers min mean max (ps, late arrival at the slow corner)",
             "cfg_clk free 1 40.0 40.0 40.0", "clk free 2 200.0 210.0 220.0", f"{GATE} 1 212.0 212.0 212.0"]
    lines += [f"{name} 1 165.0 165.0 165.0" for name, *_ in MEMORIES]
    return "\n".join(lines) + "\n"


def sign_off_report(def_hash):
    figures = {"core_width_um": 36.0, "core_height_um": 26.0, "macro_area_um2": 160.0, "cell_area_um2": 300.0,
               "placed_cells": 1200, "utilisation_pct": 48.5, "ir_drop_mv": 7.0, "ir_drop_pct": 1.0,
               "clock_skew_ns": 0.012, "clock_slew_ps": 25.0}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.05
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.004
    for clock, arrival in (("clk", 0.2), ("cfg_clk", 0.04)):
        for corner, scale in (("SS", 1.0), ("TT", 0.8), ("FF", 0.65)):
            figures[f"clock_arrival_{clock}_func_{corner}_ns"] = arrival * scale
    clocks = [{"name": f"port_skew/func/{corner}/{clock}", "status": "pass",
               "text": f"0.005 ns (at most {limit}), some/CLK at 0.2, mean 0.2; 0 of 3 port registers over"}
              for clock, limit in (("clk", 0.0421), ("cfg_clk", 0.25)) for corner in ("SS", "TT", "FF")]
    slack = [{"name": f"{kind}/{mode}/{corner}", "status": "pass", "text": "0.1 ns (at least 0), a to b"}
             for kind in ("output_setup", "output_hold") for mode in ("func", "shift") for corner in ("SS", "TT", "FF")]
    ir = [{"name": "drop/VDD", "status": "pass", "text": "1.0 % (at most 3), 7.0 mV at hold1 (6.0, 5.0)"},
          {"name": "drop/VSS", "status": "pass", "text": "0.5 % (at most 3), 3.5 mV at hold1 (6.0, 5.0)"}]
    return {"verdict": "PASS", "figures": figures, "inputs": {"build/flow/final.def": def_hash},
            "checks": {"clocks": {"items": clocks}, "slack": {"items": slack}, "ir": {"items": ir}}}


def timing_table(budget):
    lines = ["reference\tclk\tu_front_end.u_classifier.first_q/CLK\t0.200000",
             "reference\tcfg_clk\tu_bridge_cfg.held_write/CLK\t0.040000"]
    ports = [("set_input_delay", "band_data[0]", "clk"), ("set_input_delay", "band_data[1]", "clk"),
             ("set_output_delay", "band_ready", "clk"), ("set_input_delay", "scan_in[1]", "cfg_clk")]
    for command, port, clock in ports:
        for side, value in (("-min", 0.0), ("-max", budget)):
            lines.append(f"sdc\t{command}\t{value:.6f}\t-clock\tclocks:{clock}\t{side}\t-add_delay\tports:{port}")
    return "\n".join(lines) + "\n"


@pytest.fixture
def inputs(tmp_path):
    print("writing a small layout, its flow reports and its sign-off run")
    flow = tmp_path / "build" / "flow"
    reports = flow / "reports"
    run = tmp_path / "build" / "signoff" / "full"
    for folder in (reports, run / "ir", run / "timing" / "func" / "SS", run / "timing" / "shift" / "SS"):
        folder.mkdir(parents=True)
    write_def(flow / "final.def")
    (flow / "cts.def").write_text("clock tree stage\n")
    (flow / "route.def").write_text("routing stage\n")
    (flow / "cts.sha256").write_text("0" * 64 + "  build/flow/legalize.def\n")
    (flow / "route.sha256").write_text(f"{sha256(flow / 'cts.def')}  build/flow/cts.def\n")
    (flow / "finish.sha256").write_text(f"{sha256(flow / 'route.def')}  build/flow/route.def\n")
    (reports / "cts_tree.rpt").write_text(TREE)
    (reports / "cts_branches.rpt").write_text(branches())
    (reports / "early_clock.rpt").write_text(early_clock_report())
    (reports / "finish_latency_slow.rpt").write_text(LATENCY)
    (reports / "finish_latency_fast.rpt").write_text(LATENCY)
    (reports / "finish_skew.rpt").write_text(SKEW)
    (run / "report.json").write_text(json.dumps(sign_off_report(sha256(flow / "final.def"))))
    for net, volts in (("VDD", ("0.695", "0.693")), ("VSS", ("0.002", "0.0035"))):
        rows = [f"a,{net},M1,5.0,5.0,{volts[0]}", f"b,{net},M1,30.0,25.0,{volts[1]}"]
        (run / "ir" / f"{net}.voltage.csv").write_text("Instance,Terminal,Layer,X location,Y location,Voltage\n"
                                                        + "\n".join(rows) + "\n")
    (run / "timing" / "func" / "SS" / "sta.tsv").write_text(timing_table(0.547))
    (run / "timing" / "shift" / "SS" / "sta.tsv").write_text(timing_table(2.5))
    (tmp_path / "settings.tcl").write_text(SETTINGS)
    lefs = []
    for master, (width, height) in SIZES.items():
        lef = tmp_path / f"{master}.lef"
        lef.write_text(MEMORY_LEF.format(name=master, width=width / UNITS, height=height / UNITS))
        lefs.append(lef)

    # Date the stage stamps before the reports that their stages write
    start = 1_700_000_000
    for name in ("cts.def", "route.def", "cts.sha256", "route.sha256", "finish.sha256"):
        os.utime(flow / name, (start, start))
    for report in reports.iterdir():
        os.utime(report, (start + 10, start + 10))
    os.utime(flow / "final.def", (start + 20, start + 20))
    return {"root": tmp_path, "flow": flow, "run": run, "lefs": lefs, "output": tmp_path / "physical_figures.rst"}


def generate(inputs):
    command = [sys.executable, str(SCRIPT), "--flow", str(inputs["flow"]), "--signoff", str(inputs["run"]),
               "--settings", str(inputs["root"] / "settings.tcl"), "--lef", *map(str, inputs["lefs"]), "--run", "r99",
               "--output", str(inputs["output"])]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout + result.stderr)
    return result


def test_writes_every_table(inputs):
    result = generate(inputs)
    assert result.returncode == 0
    page = inputs["output"].read_text()
    assert page.startswith(".. Generated by scripts/physical_figures.py from run r99.")
    for expected in ("Accumulator channel\n     - 2.000", "Solver strip\n     - 4.000", "Band pin gap\n     - 4.000",
                     "MY (FN)\n     - east", "R0 (N)\n     - west", "1.00% (7.0 mV)", "M9\n     - VDD",
                     "``u_front_end.u_classifier.second_q``", "Memory clock advance", "547.0 / 0.0",
                     "2500.0 / 0.0", "1 on M8, 2 on M9",
                     "     - 2\n     - 20.0 to 28.5\n     - 20.0 to 28.5\n     - 3.0 to 12.0\n     - 50.0\n     - 50.0",
                     "     - 1\n     - 29.0 to 29.0\n     - 29.0 to 29.0\n     - 4.0 to 4.0\n     - 100.0\n     - 0.0",
                     "Clock buffers\n     - 26: 1 from the tree builder, and on the early branches 1 root, 8 drivers, "
                     "8 delay buffers, 2 band port leaf buffers and 6 memory buffers",
                     "``band_data_clock_driver``\n     - 2 leaf buffers (BUFx12f_ASAP7_75t_SL), 3 registers\n     - 2\n"
                     "     - 175.0\n     - 35.0\n     - 30.0 to 45.0",
                     "``band_control_clock_driver``\n     - 1 register\n     - 1\n     - 195.0\n     - 15.0\n"
                     "     - 10.0 to 25.0",
                     "``memory_branch_clock_0_driver``\n     - ``memory_clock_buffer_0`` (BUFx6f_ASAP7_75t_SL), "
                     "``u_back_end.u_accumulator.g_lane[0].u_memory.u_ram``\n     - 0\n",
                     "the registers' mean arrival is 210.0 ps"):
        assert expected in page, expected
    assert "(run r99)" in page
    assert "Band port clock" not in page and "removed" not in page
    print("every table was written from the small layout")


def replace_text(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new, 1))


def append_line(path, text):
    path.write_text(path.read_text() + text + "\n")


def remove_line(path, text):
    lines = [line for line in path.read_text().splitlines(keepends=True) if text not in line]
    path.write_text("".join(lines))


def drop_section(path, name):
    text = path.read_text()
    start = text.index(f"{name} ")
    end = text.index(f"END {name}\n") + len(f"END {name}\n")
    path.write_text(text[:start] + text[end:])


def damage_report_json(run, change):
    path = run / "report.json"
    report = json.loads(path.read_text())
    change(report)
    path.write_text(json.dumps(report))


def damage_def(inputs, change):
    """Damage the DEF and record its new hash in the sign-off run, as if the run had been made on it."""
    path = inputs["flow"] / "final.def"
    change(path)
    damage_report_json(inputs["run"], lambda report: report["inputs"].update({"build/flow/final.def": sha256(path)}))


DAMAGE = {
    "early clock line without its window": (
        lambda i: replace_text(i["flow"] / "reports" / "early_clock.rpt", " (window 10.0 to 25.0)", ""),
        "early_clock.rpt: line 'Early clock: band_control_clock_driver"),
    "early clock report in the old form": (
        lambda i: append_line(i["flow"] / "reports" / "early_clock.rpt",
                              "Early clock: removed clkbuf_leaf_0_clk, which drove nothing"),
        "line 'Early clock: removed clkbuf_leaf_0_clk, which drove nothing' cannot be read"),
    "early clock report without a memory branch": (
        lambda i: remove_line(i["flow"] / "reports" / "early_clock.rpt", "memory_branch_clock_5_driver"),
        "missing memory_branch_clock_5, unexpected none"),
    "early clock window of other settings": (
        lambda i: replace_text(i["flow"] / "reports" / "early_clock.rpt", "(window 30.0 to 45.0)",
                               "(window 65.0 to 90.0)"),
        "the tree was built from other settings"),
    "early clock lead outside its window": (
        lambda i: replace_text(i["flow"] / "reports" / "early_clock.rpt", "arrival 195.0 ps, 15.0 ps",
                               "arrival 205.0 ps, 5.0 ps"),
        "band_control_clock leads the registers' mean by 5.0 ps, outside its window"),
    "early clock report with more delay buffers than the layout": (
        lambda i: replace_text(i["flow"] / "reports" / "early_clock.rpt", "2 delay buffers", "3 delay buffers"),
        "delay buffer band_data_clock_driver_delay_2 of"),
    "early clock report with fewer delay buffers than the layout": (
        lambda i: replace_text(i["flow"] / "reports" / "early_clock.rpt", "2 delay buffers", "1 delay buffers"),
        "band_data_clock_driver is not fed from net band_data_clock_driver_delayed_0"),
    "early clock report with another register count": (
        lambda i: replace_text(i["flow"] / "reports" / "early_clock.rpt", "to 3 clock pins", "to 4 clock pins"),
        "gives band_data_clock_driver 4 clock pins, but it reaches 3"),
    "DEF without a branch driver": (
        lambda i: damage_def(i, lambda path: remove_line(path, "- memory_branch_clock_3_driver BUF")),
        "branch driver memory_branch_clock_3_driver of"),
    "DEF with a delay buffer of another cell": (
        lambda i: damage_def(i, lambda path: replace_text(path, "band_control_clock_driver_delay_0 BUFx6f",
                                                          "band_control_clock_driver_delay_0 BUFx4f")),
        "is a BUFx4f_ASAP7_75t_SL in"),
    "DEF with a memory left off its branch": (
        lambda i: damage_def(i, lambda path: replace_text(path, f"( memory_clock_buffer_2 Y ) ( {MEMORIES[2][0]} clk )",
                                                          "( memory_clock_buffer_2 Y )")),
        "memory_clock_buffer_2 drives other than memory clock pins"),
    "DEF with a clock buffer that no report counts": (
        lambda i: damage_def(i, lambda path: replace_text(path, "second_q SI ) + USE SIGNAL",
                                                          "second_q SI ) + USE CLOCK")),
        "final.def holds 27 buffers driving clock nets, but"),
    "tree report with more buffers than the layout": (
        lambda i: (replace_text(i["flow"] / "reports" / "cts_tree.rpt", "Inserted: 1.", "Inserted: 2."),
                   replace_text(i["flow"] / "reports" / "cts_tree.rpt", "BUFx24_ASAP7_75t_SL: 1",
                                "BUFx24_ASAP7_75t_SL: 2")),
        "cts_tree.rpt counts 2 inserted buffers, but"),
    "tree report without its sink count": (
        lambda i: remove_line(i["flow"] / "reports" / "cts_tree.rpt", "Sinks"), "cts_tree.rpt: buffer count"),
    "DEF without its supply straps": (
        lambda i: damage_def(i, lambda path: drop_section(path, "SPECIALNETS")), "no SPECIALNETS section"),
    "sign-off run without the IR check": (
        lambda i: damage_report_json(i["run"], lambda r: r["checks"].pop("ir")), "report.json has no check ir"),
    "sign-off run of another layout": (
        lambda i: damage_report_json(i["run"], lambda r: r["inputs"].update({"build/flow/final.def": "0" * 64})),
        "the sign-off run was made on another final.def"),
    "skew report older than its stage": (
        lambda i: os.utime(i["flow"] / "reports" / "finish_skew.rpt", (1_600_000_000, 1_600_000_000)),
        "finish_skew.rpt is older than the last run of the finish stage"),
    "DEF without the registers of a lane": (
        lambda i: damage_def(i, lambda path: remove_line(path, "g_lane\\[1\\].u_lane")), "no registers of lane 1"),
    "scan chain that never reaches its output": (
        lambda i: damage_def(i, lambda path: remove_line(path, "- scan_out[1] (")), "has no QN net"),
}


@pytest.mark.parametrize("damage", list(DAMAGE))
def test_fails_on_damaged_input(inputs, damage):
    print(f"damaging the inputs: {damage}")
    change, message = DAMAGE[damage]
    change(inputs)
    result = generate(inputs)
    assert result.returncode != 0
    assert "physical_figures: error:" in result.stderr
    assert message in result.stderr
    assert not inputs["output"].exists()
    print(f"the generator stopped with: {result.stderr.splitlines()[0]}")
