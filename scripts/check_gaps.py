"""Metal gaps at short edges, measured on a whole GDS.

The ASAP7 design rule manual (section "M1-M3 Design Rules", which it applies
to M2 and M3 as well) sets the spacing between two facing metal edges by
their lengths:

  S.1  both edges longer than 36 nm                     18 nm
  S.2  one edge at most 36 nm, the other longer         25 nm
  S.3  both edges from 24 nm to 36 nm                   27 nm
  S.4  both edges shorter than 24 nm                    31 nm
  S.5  one edge from 24 nm to 36 nm, the other shorter  31 nm
  S.6  corner to corner                                 20 nm

The flow's KLayout deck drops each S.1 marker that touches any edge of at
most 36 nm and each S.2 marker that touches any edge longer than 36 nm, so a
gap between a short edge and a long one is judged by none of its rules. This
script sorts the edges of the merged layer by length and measures each pair
of facing edges (projection metrics) against the rule of its two lengths,
and corner pairs (no common projection, Euclidean metrics) against S.6. It
reads the whole die flat, not windows.

M1 is left out: the kit's cells break M1.S.2, M1.S.4-5 and M1.S.6 in the
deck's own run on stock blocks, and the top routes no signal on M1.

Usage: check_gaps.py GDS [--top CELL] [--layers M2,M3] [--box X1,Y1,X2,Y2]
       [--name LABEL] [--show N]
Prints one PASS or FAIL line per layer and rule and exits 1 if any rule
fails, 2 if the check cannot run (no file, no such cell, an empty layer).
"""

import argparse
import os
import sys

import klayout.db as db

LAYERS = {"M2": (20, 0), "M3": (30, 0)}

# Rule, first class, second class (None: the same class), spacing in nm.
CLASSES = ("long", "short", "middle", "tiny")
RULES = (
    ("S.1", "long", None, 18.0),
    ("S.2", "long", "short", 25.0),
    ("S.3", "middle", None, 27.0),
    ("S.4", "tiny", None, 31.0),
    ("S.5", "tiny", "middle", 31.0),
)
CORNER = ("S.6", 20.0)


def cannot_run(label, why):
    print(f"FAIL  {label}: cannot measure, {why}")
    sys.exit(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top")
    parser.add_argument("--layers", default="M2,M3")
    parser.add_argument("--box", help="x1,y1,x2,y2 in um: measure only inside")
    parser.add_argument("--name", help="label of the output lines (default: the top cell)")
    parser.add_argument("--show", type=int, default=10, help="places printed per failing rule")
    args = parser.parse_args()

    label = args.name or "gaps"
    if not os.path.isfile(args.gds):
        cannot_run(label, f"no file {args.gds}")
    layout = db.Layout()
    layout.read(args.gds)
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            cannot_run(label, f"no cell {args.top} in {args.gds}")
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            cannot_run(label, f"{len(tops)} top cells in {args.gds}; name one with --top")
        top = tops[0]
    label = args.name or top.name
    dbu = layout.dbu

    def units(nm):
        return int(round(nm / 1000.0 / dbu))

    clip = None
    if args.box:
        x1, y1, x2, y2 = (float(value) for value in args.box.split(","))
        clip = db.Region(db.Box(int(round(x1 / dbu)), int(round(y1 / dbu)), int(round(x2 / dbu)), int(round(y2 / dbu))))

    failed = False
    for name in args.layers.split(","):
        if name not in LAYERS:
            cannot_run(label, f"no rules for layer {name}")
        layer = layout.find_layer(*LAYERS[name])
        if layer is None:
            cannot_run(label, f"{name} ({LAYERS[name][0]}/{LAYERS[name][1]}) is not in {args.gds}")
        region = db.Region(top.begin_shapes_rec(layer))
        region.merged_semantics = True
        if clip is not None:
            # Shapes that reach into the box are kept whole, so that their
            # edge lengths are their own.
            region = region.interacting(clip)
        region = region.merged()
        if region.is_empty():
            cannot_run(label, f"{name} has no shapes" + (" in the box" if clip is not None else ""))
        edges = region.edges()
        limit = units(36.0) + 1
        classes = {
            "long": edges.with_length(limit, 10**12, False),
            "short": edges.with_length(0, limit, False),
            "middle": edges.with_length(units(24.0), limit, False),
            "tiny": edges.with_length(0, units(24.0), False),
        }
        print(f"{label} {name}: {region.count()} polygons, {edges.count()} edges, "
              f"{classes['short'].count()} of at most 36 nm, {classes['tiny'].count()} under 24 nm")
        found = []
        for rule, first, second, spacing in RULES:
            if second is None:
                pairs = classes[first].space_check(units(spacing), whole_edges=True, metrics=db.Metrics.Projection)
            else:
                pairs = classes[first].separation_check(classes[second], units(spacing), whole_edges=True, metrics=db.Metrics.Projection)
            found.append((rule, spacing, pairs))
        rule, spacing = CORNER
        corners = region.space_check(units(spacing), metrics=db.Metrics.Euclidian, max_projection=1)
        found.append((rule, spacing, corners))
        for rule, spacing, pairs in found:
            item = f"{label} {name}.{rule} ({spacing:g} nm)"
            if pairs.is_empty():
                print(f"PASS  {item}: no gap under the rule")
                continue
            failed = True
            places = []
            for pair in pairs.each():
                box = pair.bbox()
                places.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu * 1000.0,
                               pair.first.length() * dbu * 1000.0, pair.second.length() * dbu * 1000.0))
            places.sort()
            shown = "; ".join(f"({x:.3f}, {y:.3f}) um {gap:.1f} nm between edges of {a:.0f} and {b:.0f} nm"
                              for x, y, gap, a, b in places[:args.show])
            print(f"FAIL  {item}: {len(places)} gaps, {shown}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
