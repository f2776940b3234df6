#!/usr/bin/env python3
"""Measures every gap on the routing metals of a GDS, over the whole die.

The kit's spacing rules on M1 to M3 start at 18 nm: 18 nm between two edges longer than
36 nm (M1.S.1, M2.S.1, M3.S.1), and more where an edge is shorter (25, 27 and 31 nm in the
.S.2 to .S.5 rules). So a gap under 18 nm breaks a rule whatever the edges' lengths. M4 and
M5 allow no gap under 24 nm in any direction (M4.S.1, M5.S.1), M6 and M7 none under 32 nm
(M6.S.1, M7.S.1). This check measures each gap under those floors between any two edges,
short ones too, in Euclidean distance and inside a polygon as well as between polygons.

It reads the whole die, cell layouts included, and lists each gap's place in um. It exits 1 on
any gap, and 2 on a file, cell or layer that it cannot read: an unread input is never a pass.

    python check_metal_gaps.py LEVEL FILE.gds [--top CELL] [--max-list N]
"""
import argparse
import sys

import klayout.db as db

# layer: (GDS layer, GDS datatype, the floor in nm, the rules that the floor comes from)
FLOORS = {
    "M1": (19, 0, 18, "M1.S.1 to M1.S.5"),
    "M2": (20, 0, 18, "M2.S.1 to M2.S.5"),
    "M3": (30, 0, 18, "M3.S.1 to M3.S.5"),
    "M4": (40, 0, 24, "M4.S.1, M4.S.2"),
    "M5": (50, 0, 24, "M5.S.1, M5.S.2"),
    "M6": (60, 0, 32, "M6.S.1, M6.S.2"),
    "M7": (70, 0, 32, "M7.S.1, M7.S.2"),
}


class Unreadable(Exception):
    pass


def read(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError with the reader's message
        raise Unreadable(f"cannot read {path}: {error}")
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise Unreadable(f"{path} has no cell {top_name}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells; name one with --top")
        top = tops[0]
    return layout, top


def gaps(layout, top, layer, datatype, floor_nm):
    """The gaps under floor_nm on one layer, as (distance in nm, centre x, centre y in um)."""
    index = layout.find_layer(layer, datatype)
    if index is None:  # a stream holds no layer that has no shapes
        return 0, []
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    floor = int(round(floor_nm * 1e-3 / layout.dbu))
    found = region.space_check(floor, False, db.Metrics.Euclidian, None, None, None)
    # A gap between two corners is found twice, once for each pair of facing edges, at the same
    # centre: each centre counts once.
    places = {}
    for pair in found.each():
        box = pair.bbox()
        places.setdefault((box.left + box.right, box.bottom + box.top), pair.distance())
    listed = [(distance * layout.dbu * 1e3, x2 / 2 * layout.dbu, y2 / 2 * layout.dbu)
              for (x2, y2), distance in places.items()]
    listed.sort(key=lambda each: (each[1], each[2]))
    return region.count(), listed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("--top", default="")
    parser.add_argument("--max-list", type=int, default=20)
    arguments = parser.parse_args()
    try:
        layout, top = read(arguments.gds, arguments.top)
        box = top.dbbox()
        print(f"check_metal_gaps {arguments.level}: {arguments.gds}, cell {top.name}, "
              f"die {box.width():.3f} x {box.height():.3f} um, read whole")
        total = 0
        for name, (layer, datatype, floor_nm, rules) in FLOORS.items():
            shapes, places = gaps(layout, top, layer, datatype, floor_nm)
            if shapes == 0 and name in ("M1", "M2"):
                raise Unreadable(f"{name} is empty: not a routed block")
            total += len(places)
            word = "ok  " if not places else "FAIL"
            print(f"{word} {name} gaps under {floor_nm} nm ({rules}): {len(places)} "
                  f"in {shapes} polygons")
            for distance, x, y in places[:arguments.max_list]:
                print(f"       {distance:5.1f} nm at ({x:.3f}, {y:.3f}) um")
            if len(places) > arguments.max_list:
                print(f"       and {len(places) - arguments.max_list} more")
    except Unreadable as error:
        print(f"FAIL check_metal_gaps {arguments.level}: {error}")
        return 2
    print(f"check_metal_gaps {arguments.level}: {total} gaps "
          f"{'(pass)' if total == 0 else '(fail)'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
