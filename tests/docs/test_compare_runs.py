# Run comparison table

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "compare_runs.py"
KEYS = ["period_ns", "clock_latency_ns", "clock_skew_ns", "clock_slew_ps", "port_skew_ns", "synth_cells", "placed_cells",
        "cell_area_um2", "power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
        "macro_power_mw", "leakage_power_mw", "ir_drop_pct", "bench_band_msamples_per_s"]
DEF = """COMPONENTS 4 ;
    - u_a INVx2_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - u_b INVx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_c BUFx2_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - fill FILLER_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
"""


def make_run(folder, drop=None):
    folder.mkdir()
    figures = {key: 1.0 for key in KEYS}
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            figures[f"setup_slack_{mode}_{corner}_ns"] = 0.0125
            figures[f"hold_slack_{mode}_{corner}_ns"] = 0.0066
    figures.pop(drop, None)
    (folder / "report.json").write_text(json.dumps({"figures": figures}))
    (folder / "final.def").write_text(DEF)
    return f"{folder.name}={folder},{folder / 'final.def'}"


def test_table(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), make_run(tmp_path / "one")], capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
    rows = [line.strip() for line in result.stdout.splitlines()]
    assert rows[rows.index("* - Setup, func at SS (ps)") + 1] == "- +12.5"
    assert rows[rows.index("* - SLVT share of cells") + 1] == "- 33.3%"


def test_missing_figure_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), make_run(tmp_path / "one", drop="ir_drop_pct")],
                            capture_output=True, text=True)
    assert result.returncode != 0
    assert "no figure ir_drop_pct" in result.stderr
