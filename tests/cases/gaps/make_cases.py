"""Writes the cases of scripts/check_gaps.py. bad.gds breaks each spacing
rule of M2 and M3 (S.1 to S.6) once, one grid step (0.25 nm) under its
spacing; good.gds holds the same shapes at the spacing itself. Both are
written at run time by `make check-gaps-fault`, not committed.

Usage: make_cases.py FOLDER
"""

import os
import sys

import klayout.db as db

DBU = 0.00025  # um, as the flow's GDS


def write(path, short):
    layout = db.Layout()
    layout.dbu = DBU
    top = layout.create_cell("gaps_case")
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)

    def box(x, y, w, h):
        # nm
        top.shapes(m2).insert(db.Box(*(int(round(v * 4)) for v in (x, y, x + w, y + h))))
        top.shapes(m3).insert(db.Box(*(int(round(v * 4)) for v in (x, y, x + w, y + h))))

    cut = 0.25 if short else 0.0
    # Each case stands in its own 2 um column.
    # S.1: two long wires side by side.
    box(0, 0, 1000, 18)
    box(0, 18 + 18 - cut, 1000, 18)
    # S.2: a 30 nm patch above a long wire, its 30 nm edge facing it.
    box(2000, 0, 1000, 18)
    box(2400, 18 + 25 - cut, 30, 18)
    # S.3: two 30 x 30 nm pads facing with 30 nm edges.
    box(4000, 0, 30, 30)
    box(4000, 30 + 27 - cut, 30, 30)
    # S.4: two 20 x 28 nm pieces facing with 20 nm edges.
    box(6000, 0, 20, 28)
    box(6000, 28 + 31 - cut, 20, 28)
    # S.5: a 20 nm edge facing a 30 nm edge.
    box(8000, 0, 20, 28)
    box(7995, 28 + 31 - cut, 30, 30)
    # S.6: two long wires corner to corner, 16 nm apart in x and 12 nm in y
    # (20 nm); the bad case moves one a grid step closer in x.
    box(10000, 0, 1000, 18)
    box(11000 + 16 - (0.25 if short else 0.0), 18 + 12, 1000, 18)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "bad.gds"), True)
    write(os.path.join(folder, "good.gds"), False)


if __name__ == "__main__":
    main()
