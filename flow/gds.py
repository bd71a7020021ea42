"""Halyard-ALF GDS merge"""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology file with the platform's layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then cell and memory LEFs")
parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
parser.add_argument("--empty", default="", help="cells that may stay without layout, as a regular expression")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# Read the DEF with the platform's layer map and LEF files given by absolute path,
# since the technology file names them relative to wherever KLayout runs
technology = db.Technology()
technology.load(arguments.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = arguments.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.cell(arguments.top)
if top is None:
    sys.exit(f"no cell {arguments.top} in {arguments.def_file}")
print(f"Read {arguments.def_file}: {top.child_instances()} instances")

# Empty the cells that the LEF abstracts made, keeping the vias, and take their layouts from the libraries
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for library in arguments.gds:
    layout.read(library)
    print(f"Merged {library}")

# Copy the top cell's tree alone, which leaves the libraries' unused cells behind
merged = db.Layout()
merged.dbu = layout.dbu
merged.create_cell(arguments.top).copy_tree(top)

# Stop at a cell without layout, other than the memories, which have none in the kit
allowed = re.compile(arguments.empty) if arguments.empty else None
missing = [cell.name for cell in merged.each_cell() if cell.is_empty() and not (allowed and allowed.fullmatch(cell.name))]
if missing:
    sys.exit(f"{len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")
empty = sorted(cell.name for cell in merged.each_cell() if cell.is_empty())
print(f"Cells left without layout: {', '.join(empty) or 'none'}")

merged.write(arguments.output)
print(f"Wrote {arguments.output} with {merged.cells()} cells")
