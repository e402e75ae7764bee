import argparse
import concurrent.futures
import math
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import pya

parser = argparse.ArgumentParser(description="the flow's KLayout deck over clips that cover a GDS")
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("out")
parser.add_argument("--clip", type=float, default=20.0, help="clip side in um")
parser.add_argument("--margin", type=float, default=1.0, help="shapes taken beyond each clip in um")
parser.add_argument("--box", type=float, nargs=4, help="area to cover in um, default the whole cell")
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--minutes", type=float, default=60.0, help="limit for one clip")
parser.add_argument("--not-judged", default="", help="rules that are counted but do not fail, separated by spaces")
args = parser.parse_args()

deck_path = Path(os.environ["PLATFORM_DIR"]) / "drc" / "asap7.lydrc"
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
for old in out.glob("clip*"):
    old.unlink()

# DECK
# The deck's own settings are taken out, so that each clip runs flat.
text = ElementTree.parse(deck_path).findtext("text")
if not text or "M4.W.5" not in text:
    sys.exit(f"ERROR: {deck_path} holds no deck")
text = re.sub(r"^(deep|threads\(.*|tiles\(.*|tile_borders\(.*|verbose\(.*)$", "", text, flags=re.M)
deck = out / "deck.drc"
deck.write_text(text + '\nputs "DECK FINISHED"\n')

# CLIPS
# Only drawn shapes count as metal, not pin shapes (datatype 251). Every shape
# that touches a clip's margin is taken whole, so that no cut edge reads as
# a fault.
layout = pya.Layout()
layout.read(args.gds)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"ERROR: {args.gds} has no cell {args.top}")
area = pya.DBox(*args.box) if args.box else top.dbbox()
columns = max(1, math.ceil(area.width() / args.clip - 1e-9))
lines = max(1, math.ceil(area.height() / args.clip - 1e-9))
width, height = area.width() / columns, area.height() / lines
clips = []
for column in range(columns):
    for line in range(lines):
        left, bottom = area.left + column * width, area.bottom + line * height
        clips.append(pya.DBox(left, bottom, left + width, bottom + height))


def cut(index, clip):
    part = pya.Layout()
    part.dbu = layout.dbu
    cell = part.create_cell(args.top)
    zone = clip.enlarged(args.margin, args.margin).to_itype(layout.dbu)
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        if info.datatype != 0:
            continue
        region = pya.Region(top.begin_shapes_rec_touching(layer, zone))
        cell.shapes(part.layer(info.layer, 0)).insert(region)
    path = out / f"clip{index}.gds"
    part.write(str(path))
    return path


def run(index, clip):
    path = cut(index, clip)
    report = path.with_suffix(".lyrdb")
    log = path.with_suffix(".log")
    argv = ["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={path}", "-rd", f"report_file={report}"]
    with open(log, "w") as stream:
        try:
            subprocess.run(argv, stdout=stream, stderr=subprocess.STDOUT, timeout=args.minutes * 60, check=False)
        except subprocess.TimeoutExpired:
            return index, None, f"timed out after {args.minutes} minutes"
    text = log.read_text()
    if "DECK FINISHED" not in text or "ERROR" in text:
        return index, None, f"stopped early or with an error, see {log}"
    root = ElementTree.parse(report).getroot()
    if root.find("items") is None:
        return index, None, f"no items in {report}"
    markers = []
    for item in root.iterfind("items/item"):
        # The deck leaves the name of M1.S.2 blank and doubles some others.
        rule = item.findtext("category", "").strip("'\"").strip().split(" :")[0] or "M1.S.2"
        half = len(rule) // 2
        if rule == rule[:half] * 2:
            rule = rule[:half]
        shapes = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [tuple(map(float, point)) for point in re.findall(r"(?<=[(;/])(-?\d[\d.e+-]*),(-?\d[\d.e+-]*)", shapes)]
        if not points:
            return index, None, f"a marker of {rule} without a place in {report}"
        xs, ys = zip(*points)
        box = pya.DBox(min(xs), min(ys), max(xs), max(ys))
        # A marker belongs to the clip that holds its lower left corner. One
        # in the margin beyond the area can stem from a shape cut off there.
        corner = box.p1
        east = corner.x < clip.right or (clip.right >= area.right and corner.x <= area.right)
        north = corner.y < clip.top or (clip.top >= area.top and corner.y <= area.top)
        if clip.left <= corner.x and clip.bottom <= corner.y and east and north:
            markers.append((rule, box))
    path.unlink()
    return index, markers, ""


not_judged = set(args.not_judged.split())
found = {}
errors = []
with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
    for index, markers, error in pool.map(lambda pair: run(*pair), enumerate(clips)):
        clip = clips[index]
        if markers is None:
            errors.append(f"clip {index} ({clip.left:.2f}, {clip.bottom:.2f}, {clip.right:.2f}, {clip.top:.2f}): {error}")
            continue
        print(f"clip {index} ({clip.left:.2f}, {clip.bottom:.2f}, {clip.right:.2f}, {clip.top:.2f}): {len(markers)} markers", flush=True)
        for rule, box in markers:
            found.setdefault(rule, []).append(box)

# REPORT
judged = 0
with open(out / "markers.txt", "w") as listing:
    for rule in sorted(found):
        boxes = found[rule]
        for box in boxes:
            listing.write(f"{rule} {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}\n")
        if rule in not_judged:
            print(f"counted  {rule}: {len(boxes)}")
        else:
            judged += len(boxes)
            places = ", ".join(f"({box.left:.3f}, {box.bottom:.3f})" for box in boxes[:4])
            print(f"FAIL  {rule}: {len(boxes)} at {places}{' ...' if len(boxes) > 4 else ''}")
print(f"deck clips: {len(clips) - len(errors)} of {len(clips)} clips of {width:.2f} x {height:.2f} um read over "
      f"({area.left:.2f}, {area.bottom:.2f}, {area.right:.2f}, {area.top:.2f}), {judged} markers of judged rules")
for error in errors:
    print(f"ERROR: {error}")
sys.exit(1 if judged or errors else 0)
