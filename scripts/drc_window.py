import argparse
import csv
import html
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as kdb
import klayout.rdb as krdb

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50}
MIN_WIDTH_NM = {"M1": 18, "M2": 18, "M3": 18, "M4": 24, "M5": 24}
SEARCH_NM = 100
NEAR_NM = 100

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--markers", required=True, help="markers.tsv from drc_window.tcl")
parser.add_argument("--window", required=True, nargs=4, type=float, metavar="UM")
parser.add_argument("--deck", required=True, help="the kit's KLayout DRC macro (.lydrc)")
parser.add_argument("--out", required=True)
parser.add_argument("--margin", type=float, default=1.0, help="um of layout kept around the window")
parser.add_argument("--cut", action="store_true", help="remove the metal under the first marker (fault test)")
args = parser.parse_args()
out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)

# LAYOUT AND MARKERS
layout = kdb.Layout()
layout.read(args.gds)
dbu = layout.dbu
top = layout.top_cell()
x1, y1, x2, y2 = args.window
window = kdb.DBox(x1, y1, x2, y2)
clip_box = window.enlarged(args.margin, args.margin)

with open(args.markers) as handle:
    markers = list(csv.DictReader(handle, delimiter="\t"))
for marker in markers:
    marker["box"] = kdb.DBox(*(float(marker[key]) for key in ("x1", "y1", "x2", "y2")))


def nm(value):
    return round(value * dbu * 1000)


def probe_box(box):
    # A marker of zero height or width is widened by 1 nm so that it has an inside.
    widen_x = 0.001 if box.width() == 0 else 0
    widen_y = 0.001 if box.height() == 0 else 0
    return box.enlarged(widen_x, widen_y)


# The clip keeps the hierarchy. Its cell is the only top cell written, so the deck sees a small layout.
clip_index = layout.clip(top.cell_index(), clip_box)
clip = layout.cell(clip_index)
if args.cut:
    first = markers[0]
    layer = layout.layer(LAYERS[first["layer"]], 0)
    merged = kdb.Region(clip.begin_shapes_rec(layer))
    merged.merge()
    hole = kdb.Region(probe_box(first["box"]).to_itype(dbu))
    kept = merged - hole
    layout.clear_layer(layer)
    clip.shapes(layer).insert(kept)
    print(f"CUT {first['layer']} {first['box']} removed from the clip")
clip_gds = out / "clip.gds"
options = kdb.SaveLayoutOptions()
options.select_cell(clip_index)
layout.write(str(clip_gds), options)


# GEOMETRY AT EACH MARKER
def runs_through(region, point):
    """Lengths of the horizontal and vertical metal runs through a point, or None if the point is not in metal."""
    p = point.to_itype(dbu)
    lengths = []
    for line in (kdb.Box(p.x - 100000, p.y, p.x + 100000, p.y + 1), kdb.Box(p.x, p.y - 100000, p.x + 1, p.y + 100000)):
        pieces = region & kdb.Region(line)
        found = None
        for piece in pieces.each():
            box = piece.bbox()
            if box.left <= p.x <= box.right and box.bottom <= p.y <= box.top:
                found = box.width() if line.height() == 1 else box.height()
        lengths.append(found)
    return lengths


def measure(marker):
    layer = layout.layer(LAYERS[marker["layer"]], 0)
    box = marker["box"]
    search = box.enlarged(SEARCH_NM / 1000, SEARCH_NM / 1000)
    region = kdb.Region(clip.begin_shapes_rec_touching(layer, search))
    region.merge()
    region &= kdb.Region(search.to_itype(dbu))
    probe = kdb.Region(probe_box(box).to_itype(dbu))
    area = probe.area()
    fill = (region & probe).area() / area if area else 0.0
    across = runs_through(region, probe_box(box).center())
    touching = [kdb.Region(polygon) for polygon in region.interacting(probe).each()]
    others = region.not_interacting(probe)
    if len(touching) >= 2:
        pairs = [(first, second) for index, first in enumerate(touching) for second in touching[index + 1:]]
    else:
        pairs = [(first, others) for first in touching]
    spacing = None
    for first, second in pairs:
        for pair in first.separation_check(second, int(0.06 / dbu), False, kdb.Metrics.Euclidian).each():
            distance = pair.distance()
            if spacing is None or distance < spacing[0]:
                a, b = pair.first.bbox(), pair.second.bbox()
                overlap_x = min(a.right, b.right) - max(a.left, b.left)
                overlap_y = min(a.top, b.top) - max(a.bottom, b.bottom)
                spacing = (distance, pair.bbox(), overlap_x, overlap_y)
    polygons = [polygon.bbox().to_dtype(dbu) for polygon in region.each()]
    return fill, across, spacing, polygons


# KIT DECK ON THE CLIP
text = Path(args.deck).read_text()
body = html.unescape(re.search(r"<text>(.*)</text>", text, re.S).group(1))
body = body.replace("threads(8)", "threads(4)")
deck = out / "deck.drc"
deck.write_text(body)
report = out / "deck.lyrdb"
with open(out / "deck.log", "w") as log:
    subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"in_gds={clip_gds}", "-rd", f"report_file={report}"],
                   stdout=log, stderr=subprocess.STDOUT, check=True)

database = krdb.ReportDatabase("deck")
database.load(str(report))
results = []
for item in database.each_item():
    category = database.category_by_id(item.category_id()).name()
    rule = "M1.S.2" if category.strip() == "" else category  # the kit deck writes M1.S.2 under a blank name
    for value in item.each_value():
        shape = value.box() if value.is_box() else value.polygon() if value.is_polygon() else \
            value.edge_pair() if value.is_edge_pair() else value.edge() if value.is_edge() else None
        if shape is not None:
            results.append((rule, shape.bbox()))
inside = [result for result in results if window.contains(result[1].center())]

# REPORT
failed = 0
lines = [f"window {window}, clip {clip_box}, GDS {args.gds}"]
lines.append(f"deck: {len(results)} results on the clip, {len(inside)} inside the window")
counts = {}
for rule, _ in inside:
    counts[rule] = counts.get(rule, 0) + 1
for rule in sorted(counts):
    lines.append(f"  {rule}: {counts[rule]}")

for marker in markers:
    box = marker["box"]
    fill, (run_x, run_y), spacing, polygons = measure(marker)
    near = box.enlarged(NEAR_NM / 1000, NEAR_NM / 1000)
    flagged = sorted({rule for rule, where in results if where.overlaps(near) or near.contains(where.center())
                      if rule.split(".")[0] == marker["layer"]})
    width = min(length for length in (run_x, run_y) if length is not None) if run_x or run_y else None
    single_net = len(marker["sources"].split()) == 1
    real = bool(flagged)
    if marker["rule"] == "Min Width" and (width is None or nm(width) < MIN_WIDTH_NM[marker["layer"]]):
        real = True
    if single_net and marker["rule"] != "Min Width" and box.area() > 0 and fill < 1.0:
        real = True
    failed += real
    lines.append("")
    lines.append(f"{marker['grid']}: {marker['rule']} on {marker['layer']} {box}, {marker['sources']}")
    lines.append(f"  metal fills {fill:.0%} of the marker, run through its centre x {nm(run_x) if run_x else '-'} nm, "
                 f"y {nm(run_y) if run_y else '-'} nm")
    if spacing:
        distance, pair_box, overlap_x, overlap_y = spacing
        along = [f"{axis} {'gap' if overlap < 0 else 'overlap'} {abs(nm(overlap))} nm"
                 for axis, overlap in (("x", overlap_x), ("y", overlap_y))]
        lines.append(f"  nearest {marker['layer']} pair {nm(distance)} nm apart ({', '.join(along)}), "
                     f"pair box {pair_box.to_dtype(dbu)}")
    else:
        lines.append(f"  no other {marker['layer']} polygon within 60 nm")
    lines.append(f"  merged {marker['layer']} polygons within {SEARCH_NM} nm (clipped): " +
                 ", ".join(str(polygon) for polygon in polygons))
    lines.append(f"  deck results within {NEAR_NM} nm: {', '.join(flagged) if flagged else 'none'}")
    lines.append(f"  verdict: {'REAL' if real else 'not in the layout'}")

lines.append("")
lines.append(f"DRC_WINDOW_GDS {len(markers)} markers, {failed} found in the layout")
(out / "gds_markers.rpt").write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
