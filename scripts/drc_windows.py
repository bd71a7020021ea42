#!/usr/bin/env python3
"""Windows that sign-off DRC runs checked"""

import argparse
import math
import sys
from pathlib import Path

import klayout.db as db


def window_places(folder, pitch):
    files = sorted((Path(folder) / "drc").glob("window*.gds"))
    if not files:
        raise ValueError(f"{folder} holds no DRC windows")
    places = set()
    for file in files:
        layout = db.Layout()
        layout.read(str(file))
        top = layout.top_cell()
        if top is None:
            raise ValueError(f"{file} has no cell")

        # Windows split the die evenly, into as many columns and rows as the pitch gives
        die = top.dbbox()
        columns = math.ceil(die.width() / pitch)
        rows = math.ceil(die.height() / pitch)

        # Take the window's place from the layers clipped to it, since others keep shapes that span the die
        # Each clipped layer votes for the place of its centre by its area, because at a memory's edge a layer can
        # hold only a via or two outside the window's own place.
        votes = {}
        for index in layout.layer_indexes():
            box = top.dbbox_per_layer(index)
            if not box.empty() and box.width() <= 2 * pitch and box.height() <= 2 * pitch:
                x, y = box.center().x, box.center().y
                place = (int((x - die.left) * columns // die.width()), int((y - die.bottom) * rows // die.height()))
                votes[place] = votes.get(place, 0.0) + box.area()
        if not votes:
            raise ValueError(f"{file} has no layer clipped to a window")
        places.add(max(sorted(votes), key=votes.get))
    if len(places) != len(files):
        raise ValueError(f"{folder}: {len(files)} windows fall on {len(places)} places of the {pitch:g} um grid")
    return places


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER, a sign-off run folder holding drc/")
    parser.add_argument("--pitch", type=float, default=10.0, help="window pitch in um")
    args = parser.parse_args()
    seen = set()
    try:
        for item in args.runs:
            name, _, folder = item.partition("=")
            if not folder:
                raise ValueError(f"{item} is not NAME=FOLDER")
            places = window_places(folder, args.pitch)
            new = places - seen
            seen |= places
            print(f"{name}: {len(places)} windows, {len(new)} not checked by an earlier run, {len(seen)} in all")
    except (OSError, ValueError) as error:
        print(f"drc_windows: error: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
