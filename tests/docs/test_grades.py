# Speed grade files

import copy
import json
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
GRADES = {"748": "design.json", "842": "designs/halyard_alf_842.json"}


def load_design(path):
    with open(ROOT / path) as file:
        return json.load(file)


def load_grade(grade):
    with open(ROOT / "signoff" / f"halyard_alf.grade_{grade}.toml", "rb") as file:
        return tomllib.load(file)


def differences(first, second, where=""):
    if isinstance(first, dict) and isinstance(second, dict):
        found = []
        for key in sorted(set(first) | set(second)):
            found += differences(first.get(key), second.get(key), f"{where}/{key}")
        return found
    if isinstance(first, list) and isinstance(second, list) and len(first) == len(second):
        found = []
        for index, (one, other) in enumerate(zip(first, second)):
            found += differences(one, other, f"{where}/{index}")
        return found
    return [] if first == second else [where]


def grade_differences(first, second):
    """Differences between two design descriptions besides the clk period and target."""
    first, second = copy.deepcopy(first), copy.deepcopy(second)
    for design in first, second:
        clock = design["clocks"][0]
        assert clock["port"] == "clk"
        clock.pop("period_ns")
        clock.pop("target_ns")
    return differences(first, second)


def test_designs_differ_only_in_period():
    base = load_design(GRADES["748"])
    for grade, path in GRADES.items():
        assert grade_differences(base, load_design(path)) == [], path


def test_extra_file_is_found():
    base = load_design(GRADES["748"])
    changed = copy.deepcopy(base)
    changed["files"].append("rtl/alf_extra.sv")
    assert grade_differences(base, changed) == ["/files"]


def test_periods_match_grades():
    for grade, path in GRADES.items():
        clock = load_design(path)["clocks"][0]
        period_ns = int(grade) / 1000
        assert clock["period_ns"] == period_ns and clock["target_ns"] == period_ns, path
        goals = [goal for goal in load_grade(grade)["goal"] if goal["figure"] == "period_ns"]
        assert [goal["max"] for goal in goals] == [period_ns], grade
