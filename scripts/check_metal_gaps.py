#!/usr/bin/env python3
"""Runs the own deck for metal gaps on a level's whole stream and lists its markers.

The deck is signoff/rules/metal_gaps.drc, the one that sign-off's drc runs as the project's
own deck (items own/metal_gaps/M1.GAP to M7.GAP). It marks every gap under each metal's
smallest spacing between any two edges, short ones too, in Euclidean distance, within a
polygon as well as between polygons, over the whole die with the cells' layout merged: 18 nm
on M1 to M3, 24 nm on M4 and M5, 32 nm on M6 and M7. This script runs it in KLayout's batch
mode outside a sign-off run, so that a level's stream can be read while it is being built.

It exits 1 on any marker, and 2 when the stream or its cell cannot be read, the deck stops
(it stops on an empty M1 or M2), or its report lacks one of the seven rules: an unread input
is never a pass.

    python check_metal_gaps.py LEVEL FILE.gds [--top CELL] [--max-list N]
"""
import argparse
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.rdb as rdb

DECK = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..",
                                    "signoff", "rules", "metal_gaps.drc"))
RULES = [f"M{number}.GAP" for number in range(1, 8)]
KLAYOUT = os.environ.get("KLAYOUT", "klayout")


class Unreadable(Exception):
    pass


def top_cell(path, name):
    if not os.path.isfile(path):
        raise Unreadable(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError with the reader's message
        raise Unreadable(f"cannot read {path}: {error}")
    if name:
        if layout.cell(name) is None:
            raise Unreadable(f"{path} has no cell {name}")
        cell = layout.cell(name)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path} has {len(tops)} top cells; name one with --top")
        cell = tops[0]
    return cell.name, cell.dbbox()


def run_deck(path, cell, folder):
    """The deck's report database for one stream."""
    report = os.path.join(folder, "metal_gaps.lyrdb")
    command = [KLAYOUT, "-b", "-r", DECK, "-rd", f"input={path}", "-rd", f"top_cell={cell}",
               "-rd", f"report={report}"]
    try:
        run = subprocess.run(command, capture_output=True, text=True)
    except OSError as error:
        raise Unreadable(f"cannot run {KLAYOUT}: {error}")
    errors = [line for line in (run.stdout + run.stderr).splitlines() if "ERROR" in line]
    if run.returncode != 0 or errors or not os.path.isfile(report):
        said = errors[0] if errors else f"exit {run.returncode}, no report"
        raise Unreadable(f"the deck stopped: {said}")
    database = rdb.ReportDatabase("")
    database.load(report)
    return database


def places(database, category):
    """Each marker's gap in nm (None for a marker without one) and its centre in um."""
    found = []
    for item in database.each_item_per_category(category.rdb_id()):
        for value in item.each_value():
            gap = None
            if value.is_edge_pair():
                centre = value.edge_pair().bbox().center()
                gap = value.edge_pair().distance() * 1e3
            elif value.is_polygon():
                centre = value.polygon().bbox().center()
            elif value.is_box():
                centre = value.box().center()
            else:
                raise Unreadable(f"a marker of {category.name()} holds no shape: {value}")
            found.append((centre.x, centre.y, gap))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("level")
    parser.add_argument("gds")
    parser.add_argument("--top", default="")
    parser.add_argument("--max-list", type=int, default=20)
    arguments = parser.parse_args()
    try:
        cell, box = top_cell(arguments.gds, arguments.top)
        print(f"check_metal_gaps {arguments.level}: {arguments.gds}, cell {cell}, "
              f"die {box.width():.3f} x {box.height():.3f} um, read whole by {DECK}")
        with tempfile.TemporaryDirectory() as folder:
            database = run_deck(arguments.gds, cell, folder)
            categories = {category.name(): category for category in database.each_category()}
            total = 0
            for rule in RULES:
                category = categories.get(rule)
                if category is None:
                    raise Unreadable(f"the deck's report has no rule {rule}")
                listed = places(database, category)
                total += len(listed)
                word = "ok  " if not listed else "FAIL"
                noun = "marker" if len(listed) == 1 else "markers"
                print(f"{word} {rule}: {len(listed)} {noun} ({category.description})")
                for x, y, gap in listed[:arguments.max_list]:
                    width = "   " if gap is None else f"{gap:5.1f} nm"
                    print(f"       {width} at ({x:.3f}, {y:.3f}) um")
                if len(listed) > arguments.max_list:
                    print(f"       and {len(listed) - arguments.max_list} more")
    except Unreadable as error:
        print(f"FAIL check_metal_gaps {arguments.level}: {error}")
        return 2
    except Exception as error:  # a crash of the script itself is no pass either
        print(f"FAIL check_metal_gaps {arguments.level}: {type(error).__name__}: {error}")
        return 2
    print(f"check_metal_gaps {arguments.level}: {total} markers "
          f"{'(pass)' if total == 0 else '(fail)'}")
    return 1 if total else 0


if __name__ == "__main__":
    sys.exit(main())
