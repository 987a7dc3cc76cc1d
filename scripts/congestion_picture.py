#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# stage of the flow by database name
STAGES = {"3_3_place_gp": "global placement", "3_5_place_dp": "detailed placement", "4_cts": "clock tree",
          "5_1_grt": "global route", "5_route": "detailed route", "5_3_eco": "routed-database repair",
          "6_final": "final database"}

# upper bound of each band in percent of capacity, and its colour
BANDS = [(20, 0x2B83BA), (40, 0x64B5CD), (60, 0xABDDA4), (70, 0xE6F598), (80, 0xFEE08B),
         (90, 0xFDAE61), (100, 0xF46D43), (float("inf"), 0x9E0142)]


def fail(text):
    print(f"congestion_picture: FAIL, {text}")
    sys.exit(1)


def read_heatmap(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    cells = []
    with open(path) as table:
        rows = csv.reader(table)
        header = [field.strip() for field in next(rows, [])]
        if header[:4] != ["x0", "y0", "x1", "y1"] or len(header) < 5:
            fail(f"{path}: unexpected header {header}")
        for row in rows:
            if len(row) != len(header):
                fail(f"{path}: unparsed line {','.join(row)}")
            cells.append((tuple(float(value) for value in row[:4]), float(row[4])))
    if not cells:
        fail(f"{path}: no gcells")
    return cells


def read_outlines(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    outlines = {}
    for line in open(path):
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: unparsed line {line.strip()}")
        outlines[fields[0].replace("\\", "")] = tuple(float(value) for value in fields[1:])
    if "die" not in outlines:
        fail(f"{path}: no die outline")
    return outlines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("heatmap")
    parser.add_argument("outlines")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    outlines = read_outlines(arguments.outlines)
    die = outlines.pop("die")

    # A gcell over a macro has no Metal1 to Metal4 left and reads full, so
    # it is drawn as blocked and kept out of the figures.
    def covered(box):
        x = (box[0] + box[2]) / 2
        y = (box[1] + box[3]) / 2
        return any(outline[0] <= x <= outline[2] and outline[1] <= y <= outline[3] for outline in outlines.values())

    blocked = []
    cells = []
    for box, value in read_heatmap(arguments.heatmap):
        box = (max(box[0], die[0]), max(box[1], die[1]), min(box[2], die[2]), min(box[3], die[3]))
        (blocked if covered(box) else cells).append((box, value))

    values = sorted(value for _, value in cells)
    print(f"gcells {len(values)} outside the macros ({len(blocked)} over them), usage median {values[len(values) // 2]:.1f}%, "
          f"90th percentile {values[int(0.9 * len(values))]:.1f}%, max {values[-1]:.1f}%")
    for limit in (80, 90, 100):
        print(f"gcells above {limit}%: {sum(1 for value in values if value > limit)}")
    print("hottest gcells (x0 y0 x1 y1 in um, usage %):")
    for box, value in sorted(cells, key=lambda cell: -cell[1])[:8]:
        print(f"  {box[0]:8.1f}{box[1]:8.1f}{box[2]:8.1f}{box[3]:8.1f}{value:8.1f}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("congestion")
    band_layers = [layout.layer(index + 10, 0) for index in range(len(BANDS))]
    for box, value in cells:
        band = next(index for index, (limit, _) in enumerate(BANDS) if value <= limit)
        top.shapes(band_layers[band]).insert(db.DBox(*box))
    macro_layer = layout.layer(3, 0)
    for box, _ in blocked:
        top.shapes(macro_layer).insert(db.DBox(*box))
    frame = layout.layer(1, 0)
    text_layer = layout.layer(2, 0)
    top.shapes(frame).insert(db.DBox(*die))
    for box in outlines.values():
        top.shapes(frame).insert(db.DBox(*box))

    # legend to the right of the die
    generator = db.TextGenerator.default_generator()
    height = (die[3] - die[1]) / 30
    left = die[2] + height
    lower = 0
    for index, (limit, _) in enumerate(BANDS):
        y = die[3] - (index + 1) * 1.6 * height
        top.shapes(band_layers[index]).insert(db.DBox(left, y, left + height, y + height))
        label = f"{lower}-{limit}%" if limit != float("inf") else f"over {lower}%"
        top.shapes(text_layer).insert(generator.text(label, layout.dbu, height * 0.8).moved(
            db.DVector(left + 1.5 * height, y + 0.1 * height).to_itype(layout.dbu)))
        lower = limit
    y = die[3] - (len(BANDS) + 1) * 1.6 * height
    top.shapes(macro_layer).insert(db.DBox(left, y, left + height, y + height))
    top.shapes(text_layer).insert(generator.text("SRAM, Metal1-4 blocked", layout.dbu, height * 0.8).moved(
        db.DVector(left + 1.5 * height, y + 0.1 * height).to_itype(layout.dbu)))
    notes = ["global route usage per gcell", "Metal2 to Metal5, after the flow's", "layer adjustments"]
    notes.insert(0, f"{STAGES.get(arguments.stage, arguments.stage)}, commit {arguments.commit}")
    for row, note in enumerate(notes):
        y = die[3] - (len(BANDS) + 2.5 + row) * 1.6 * height
        top.shapes(text_layer).insert(generator.text(note, layout.dbu, height * 0.6).moved(
            db.DVector(left, y).to_itype(layout.dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    styles = {index + 10: (colour, 0) for index, (_, colour) in enumerate(BANDS)}
    styles[1] = (0x000000, 1)
    styles[2] = (0x000000, 0)
    styles[3] = (0x808080, 5)
    iterator = view.begin_layers()
    while not iterator.at_end():
        properties = iterator.current().dup()
        fill, pattern = styles[properties.source_layer]
        properties.fill_color = fill
        properties.frame_color = fill
        properties.dither_pattern = pattern
        properties.width = 2 if pattern == 1 else 0
        view.set_layer_properties(iterator, properties)
        iterator.next()
    view.zoom_fit()
    span = die[2] - die[0] + 12 * height
    view.save_image(arguments.image, arguments.width, int(arguments.width * (die[3] - die[1]) * 1.04 / span))
    print(f"congestion_picture: {arguments.image}")


if __name__ == "__main__":
    main()
