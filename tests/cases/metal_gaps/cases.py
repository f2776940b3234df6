#!/usr/bin/env python3
"""Writes the self-test cases of the own deck for metal gaps (generated GDS files, not kept).

Each case is a small routed-looking cell in the kit's layer numbers: wires on M1 and M2, so
that the check reads it as a block, and one gap or none. The cases with a gap hold it where
the flow's deck for the kit does not look: at an edge of 36 nm or less. Each case's line in
cases.txt gives the exit code and a line that scripts/check_metal_gaps.py, which runs the
deck, must print.

    python cases.py FOLDER
"""
import os
import sys

import klayout.db as db

NM = 1  # database unit 1 nm, as in the flow's streams


def wire(cell, layer, x1, y1, x2, y2):
    cell.shapes(layer).insert(db.Box(x1 * NM, y1 * NM, x2 * NM, y2 * NM))


def base(layout, top):
    """Long M1 and M2 wires far from one another, so that M1 and M2 are not empty."""
    m1, m2 = layout.layer(19, 0), layout.layer(20, 0)
    wire(top, m1, 0, 0, 18, 2000)
    wire(top, m2, 0, 3000, 2000, 3018)
    return m1, m2


def case_m1_end_at_side(layout, top, gap):
    """An 18 nm wide vertical M1 wire whose end (an edge of 18 nm) faces a long M1 side."""
    m1, _ = base(layout, top)
    wire(top, m1, 500, 1000, 1500, 1018)
    wire(top, m1, 800, 1018 + gap, 818, 1600)


def case_m3_end_at_side(layout, top, gap):
    m3 = layout.layer(30, 0)
    base(layout, top)
    wire(top, m3, 500, 1000, 518, 2000)
    wire(top, m3, 518 + gap, 1400, 1500, 1418)


def case_m2_corners(layout, top, gap):
    """Two M2 wires corner to corner, offset by gap in x and in y."""
    _, m2 = base(layout, top)
    wire(top, m2, 500, 1000, 700, 1018)
    wire(top, m2, 700 + gap, 1018 + gap, 900, 1036 + gap)


def case_m1_notch(layout, top, gap):
    """One M1 polygon with a notch of gap between its two arms, 30 nm long."""
    m1, _ = base(layout, top)
    wire(top, m1, 500, 1000, 518, 1100)
    wire(top, m1, 518 + gap, 1000, 536 + gap, 1100)
    wire(top, m1, 500, 1100, 536 + gap, 1130)


def case_m4_tips(layout, top, gap):
    """Two horizontal M4 wires tip to tip on one track."""
    m4 = layout.layer(40, 0)
    base(layout, top)
    wire(top, m4, 500, 1000, 900, 1024)
    wire(top, m4, 900 + gap, 1000, 1300, 1024)


def case_in_instance(layout, top, gap):
    """The M1 gap of case_m1_end_at_side inside a placed and turned cell, not in the top."""
    child = layout.create_cell("CHILD")
    m1 = layout.layer(19, 0)
    wire(child, m1, 0, 0, 1000, 18)
    wire(child, m1, 300, 18 + gap, 318, 600)
    base(layout, top)
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Trans.R90, 4000, 4000)))


def case_no_m1(layout, top, gap):
    m2 = layout.layer(20, 0)
    layout.layer(19, 0)
    wire(top, m2, 0, 0, 2000, 18)


# name: (maker, gap in nm, exit code, a line that the check must print). A gap from corner to
# corner is one edge pair for each pair of facing edges, so m2_corners has two markers.
CASES = {
    "m1_end_at_side": (case_m1_end_at_side, 12, 1, "FAIL M1.GAP: 1 marker "),
    "m1_end_at_side_17": (case_m1_end_at_side, 17, 1, "FAIL M1.GAP: 1 marker "),
    "m1_end_at_side_18": (case_m1_end_at_side, 18, 0, "ok   M1.GAP: 0 markers "),
    "m3_end_at_side": (case_m3_end_at_side, 10, 1, "FAIL M3.GAP: 1 marker "),
    "m2_corners": (case_m2_corners, 12, 1, "FAIL M2.GAP: 2 markers "),
    "m2_corners_13": (case_m2_corners, 13, 0, "ok   M2.GAP: 0 markers "),
    "m1_notch": (case_m1_notch, 14, 1, "FAIL M1.GAP: 1 marker "),
    "m4_tips": (case_m4_tips, 20, 1, "FAIL M4.GAP: 1 marker "),
    "in_instance": (case_in_instance, 9, 1, "FAIL M1.GAP: 1 marker "),
    "no_m1": (case_no_m1, 0, 2, "M1 is empty: not a routed block"),
}


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    lines = []
    for name, (maker, gap, code, expect) in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("TOP")
        maker(layout, top, gap)
        layout.write(os.path.join(folder, name + ".gds"))
        lines.append(f"{name}|{code}|{expect}\n")
    lines.append(f"missing_file|2|cannot read {os.path.join(folder, 'missing_file.gds')}\n")
    with open(os.path.join(folder, "cases.txt"), "w") as handle:
        handle.writelines(lines)


if __name__ == "__main__":
    main()
