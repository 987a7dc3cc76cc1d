#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# TopMetal2 in the kit's layer map, every datatype
TOPMETAL2 = 134
DRAWING = 0
INDUCTOR = (27, 0)

# TM2.bR in the kit's rule deck
MIN_SPACE_UM = 5.0
WIDE_UM = 5.0
PARALLEL_RUN_UM = 50.0

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--top", help="top cell, by default the only one")
parser.add_argument("--spacing-only", action="store_true",
                    help="judge TM2.bR alone, for a GDS that may use TopMetal2")
args = parser.parse_args()


def finish(passed, text):
    print(f"topmetal2: {'PASS' if passed else 'FAIL'}, {text}")
    sys.exit(0 if passed else 1)


layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    finish(False, f"cannot read {args.gds}: {error}")

tops = [cell for cell in layout.top_cells() if args.top in (None, cell.name)]
if len(tops) != 1:
    names = " ".join(cell.name for cell in layout.top_cells()[:8])
    finish(False, f"{len(tops)} top cells match in {args.gds} ({names})")
top = tops[0]
dbu = layout.dbu

# shapes and labels on TopMetal2
shapes = 0
examples = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer != TOPMETAL2:
        continue
    iterator = top.begin_shapes_rec(index)
    while not iterator.at_end():
        shapes += 1
        if len(examples) < 5:
            box = iterator.shape().bbox().transformed(iterator.trans())
            examples.append(f"{info.layer}/{info.datatype} at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")
        iterator.next()
for example in examples:
    print(f"shape on TopMetal2: {example}")

# TM2.bR. Gaps under 5 um with over 50 um of parallel run are found first
# and kept where one side is over 5 um wide. The kit's deck measures against
# the wide part itself, whose coincident edges shield the gap between two wide
# lines, so it passes them.
def region(layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


def projection(part, other):
    direction = other.d()
    length = direction.length()
    if length == 0:
        return 0.0
    ux = direction.x / length
    uy = direction.y / length
    start = (part.p1.x - other.p1.x) * ux + (part.p1.y - other.p1.y) * uy
    stop = (part.p2.x - other.p1.x) * ux + (part.p2.y - other.p1.y) * uy
    return max(0.0, min(max(start, stop), length) - max(min(start, stop), 0.0))


def wide_run(edge, other):
    parts = db.Edges([edge]) & wide_edges
    return max([projection(part, other) for part in parts.each()] or [0.0])


metal = region(TOPMETAL2, DRAWING)
half_wide = int(round(WIDE_UM / 2 / dbu))
wide_edges = (metal - region(*INDUCTOR)).sized(-half_wide).sized(half_wide).edges()
run = int(round(PARALLEL_RUN_UM / dbu))
close = metal.space_check(int(round(MIN_SPACE_UM / dbu)), False, db.Region.Euclidian, None, run + 1, None)
errors = [pair for pair in close.each()
          if max(wide_run(pair.first, pair.second), wide_run(pair.second, pair.first)) > run]
for pair in errors[:5]:
    box = pair.bbox()
    print(f"TM2.bR: {pair.distance() * dbu:.2f} um at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f})")

figures = f"{shapes} shapes on TopMetal2 (layer {TOPMETAL2}, any datatype), {len(errors)} TM2.bR errors, in {top.name}"
finish(not errors and (shapes == 0 or args.spacing_only), figures)
