# DRC window count

import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "drc_windows.py"


def write_window(path, x, y):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    die = layout.layer(235, 0)
    metal = layout.layer(18, 0)
    top.shapes(die).insert(db.DBox(0, 0, 40, 20))
    top.shapes(metal).insert(db.DBox(x, y, x + 9, y + 9))
    layout.write(str(path))


def make_run(folder, places):
    (folder / "drc").mkdir(parents=True)
    for index, (x, y) in enumerate(places):
        write_window(folder / "drc" / f"window{index}.gds", x, y)
    return f"{folder.name}={folder}"


def run(*runs):
    return subprocess.run([sys.executable, str(SCRIPT), *runs], capture_output=True, text=True)


def test_counts(tmp_path):
    result = run(make_run(tmp_path / "first", [(0.5, 0.5), (10.5, 0.5)]),
                 make_run(tmp_path / "second", [(10.5, 0.5), (30.5, 10.5)]))
    assert result.returncode == 0, result.stderr
    assert "first: 2 windows, 2 not checked by an earlier run, 2 in all" in result.stdout
    assert "second: 2 windows, 1 not checked by an earlier run, 3 in all" in result.stdout


def test_no_windows_fails(tmp_path):
    (tmp_path / "empty" / "drc").mkdir(parents=True)
    result = run(f"empty={tmp_path / 'empty'}")
    assert result.returncode != 0
    assert "holds no DRC windows" in result.stderr


def test_windows_on_one_place_fail(tmp_path):
    result = run(make_run(tmp_path / "same", [(0.5, 0.5), (1.5, 1.5)]))
    assert result.returncode != 0
    assert "fall on 1 places" in result.stderr


def test_stray_via_outside_the_window(tmp_path):
    # A memory's edge can leave a layer with one via in the next window's place
    folder = tmp_path / "edge"
    (folder / "drc").mkdir(parents=True)
    write_window(folder / "drc" / "window0.gds", 10.5, 0.5)
    layout = db.Layout()
    layout.read(str(folder / "drc" / "window0.gds"))
    top = layout.top_cell()
    top.shapes(layout.layer(19, 0)).insert(db.DBox(8.0, 4.0, 8.1, 4.1))
    top.shapes(layout.layer(20, 0)).insert(db.DBox(8.0, 4.0, 8.1, 4.1))
    layout.write(str(folder / "drc" / "window0.gds"))
    write_window(folder / "drc" / "window1.gds", 0.5, 0.5)
    result = run(f"edge={folder}")
    assert result.returncode == 0, result.stderr
    assert "edge: 2 windows, 2 not checked by an earlier run, 2 in all" in result.stdout
