# Path classes of a timing study

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "path_classes.py"
HEADER = "slack_ps\tstartpoint\tendpoint\tlaunch_clock\tcapture_clock\n"


def run(tmp_path, lines):
    table = tmp_path / "study.tsv"
    table.write_text(HEADER + "".join(lines))
    return subprocess.run([sys.executable, str(SCRIPT), str(table), "--bound", "50", "--title", "Study"],
                          capture_output=True, text=True)


def test_classes_counted(tmp_path):
    result = run(tmp_path, [
        "-3.5\tband_data[1]\tu_front_end.u_band_input.port_data[1]$_DFF_P_/D\tclk\tclk\n",
        "12.0\tu_a/QN\tu_front_end.u_classifier.gradient_sum[0][1]$_DFF_P_/D\tclk\tclk\n",
        "70.0\tu_b.u_ram/rd_out[3]\tu_back_end.u_accumulator.g_lane[0].u_lane.write_data[3]$_DFF_P_/D\tclk\tclk\n",
    ])
    assert result.returncode == 0, result.stderr
    rows = [line.strip() for line in result.stdout.splitlines()]
    band = rows.index("* - Band port")
    assert rows[band + 1:band + 4] == ["- 1", "- 1", "- -3.5"]
    memory = rows.index("* - Memory read")
    assert rows[memory + 1:memory + 4] == ["- 0", "- 0", "- +70.0"]
    total = rows.index("* - All")
    assert rows[total + 1:total + 4] == ["- 1", "- 2", "- -3.5"]


def test_unparsed_line_fails(tmp_path):
    result = run(tmp_path, ["12.0\tu_a/QN\n"])
    assert result.returncode != 0
    assert "cannot parse" in result.stderr


def test_slack_not_a_number_fails(tmp_path):
    result = run(tmp_path, ["inf?\tu_a/QN\tu_b/D\tclk\tclk\n"])
    assert result.returncode != 0
    assert "not a number" in result.stderr
