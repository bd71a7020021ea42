"""Readers for the DEF, LEF, netlist and settings files that the project's checks share."""

import os
import re
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REPEATER = re.compile(r"^(BUF|INV|HB)")


def read_settings(paths):
    """The plain 'set name value' lines of Tcl settings files, values as text or lists.

    A later file's value replaces an earlier one's, as an outline's settings file replaces those of the flow's.
    """
    values = {}
    for path in [paths] if isinstance(paths, (str, Path)) else paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^set (\w+) (\{[^}]*\}|\S+)\s*$", text, re.M):
            value = match.group(2)
            values[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return values


def platform_dir():
    home = os.environ.get("FLOW_HOME")
    if not home:
        raise SystemExit("FAIL: FLOW_HOME is not set, so the kit's LEF files cannot be found")
    return Path(home) / "platforms" / "asap7"


def read_lef_masters(paths):
    """{master: {'width', 'height', 'class', 'pins': {pin: direction}}} in microns."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "CLASS" and not pin:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = "INPUT"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def kit_lefs(settings):
    lef_dir = platform_dir() / "lef"
    files = [lef_dir / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in settings["vt_tags"]]
    files += [lef_dir / f"{master}.lef" for master in settings["macro_masters"]]
    missing = [str(path) for path in files if not path.exists()]
    if missing:
        raise SystemExit(f"FAIL: LEF files not found: {', '.join(missing)}")
    return files


class Def:
    """The parts of a DEF that the checks need: die, rows, components, pins, blockages and nets."""

    def __init__(self, path):
        text = Path(path).read_text(errors="replace")
        self.path = path
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)((?: \+ [^;]*?)?) ;", self._section(text, "COMPONENTS"), re.M):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "orient": place.group(4) if place else None,
            }
        self.pins = {}
        for block in re.split(r"\n\s*- ", self._section(text, "PINS")):
            head = re.match(r"(\S+) \+ NET (\S+)", block.strip())
            if not head:
                continue
            name = head.group(1)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", block)
            layers = re.findall(r"\+ LAYER (\S+)", block)
            self.pins[name] = {
                "net": head.group(2),
                "special": "+ SPECIAL" in block,
                "x": int(place.group(2)) / self.units if place else None,
                "y": int(place.group(3)) / self.units if place else None,
                "layers": layers,
                "direction": (re.search(r"\+ DIRECTION (\S+)", block) or [None, None])[1],
            }
        self.blockages = [tuple(int(value) / self.units for value in match.groups())
                          for match in re.finditer(r"PLACEMENT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                                   self._section(text, "BLOCKAGES"))]
        self.nets = {}
        self.routed_layers = set()
        for block in re.split(r"\n\s*- ", self._section(text, "NETS")):
            head = re.match(r"(\S+)", block.strip())
            if not head:
                continue
            self.nets[head.group(1)] = re.findall(r"\( (\S+) (\S+) \)", block.split("+")[0])
            self.routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", block))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    def core(self):
        """The box of the placement rows, which span the core."""
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[1] for row in self.rows) + 0.27)

    def box(self, name, masters):
        """A component's outline, turned as it is placed."""
        component = self.components[name]
        master = masters[component["master"]]
        width, height = master["width"], master["height"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)

    def connections(self):
        """{(component, pin): net} for every connection."""
        found = {}
        for net, pins in self.nets.items():
            for component, pin in pins:
                found[(component, pin)] = net
        return found


def netlist_cells(path):
    """{instance: master} of a flat gate netlist."""
    cells = {}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", re.M)
    for match in pattern.finditer(Path(path).read_text(errors="replace")):
        if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
            cells[match.group(2)] = match.group(1)
    return cells


class Report:
    """Collects results, printing each as it comes, and ends with the verdict."""

    def __init__(self, title):
        self.title = title
        self.failures = 0
        print(f"{title}:")

    def check(self, passed, what, detail=""):
        word = "PASS" if passed else "FAIL"
        print(f"  {word}: {what}" + (f" ({detail})" if detail else ""))
        if not passed:
            self.failures += 1

    def finish(self):
        if self.failures:
            print(f"{self.title}: {self.failures} checks failed")
            raise SystemExit(1)
        print(f"{self.title}: all checks passed")
