#!/usr/bin/env python3
import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("out", help="folder for the case layouts")
args = parser.parse_args()

pdk = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2"
cell_gds = pdk + "/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
layer_deck = pdk + "/libs.tech/klayout/tech/drc/rule_decks/layers_def.drc"

# layer numbers from the kit's DRC layer definitions
numbers = {}
with open(layer_deck) as deck:
    for line in deck:
        match = re.match(r"\s*(\w+)\s*=\s*get_polygons\((\d+),\s*(\d+)\)", line)
        if match:
            numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
names = ["metal1_drw", "via1_drw", "metal2_drw", "via2_drw", "metal3_drw"]
missing = [name for name in names if name not in numbers]
if missing:
    sys.exit(f"gen_cases: {' '.join(missing)} not found in {layer_deck}")

# Via1 and Via2 are 0.19 um squares (V1.a, Vn.a). The wire is 0.5 um wide and
# 200 um long, about 100 um2 of Metal2 on the 0.24 um2 gate of sg13g2_inv_1,
# so its ratio is near twice the kit's limit of 200.
VIA = 0.19
WIRE_WIDTH = 0.5
WIRE_LENGTH = 200.0
ROW = 3.78


def build(name, diode, placements=None):
    layout = db.Layout()
    layout.read(cell_gds)
    layer = {key: layout.layer(*numbers[key]) for key in names}
    top = layout.create_cell(name if placements is None else "block")

    def place(cell_name, x, y):
        cell = layout.cell(cell_name)
        if cell is None:
            sys.exit(f"gen_cases: no cell {cell_name} in {cell_gds}")
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(x, y))))

    def square(key, x, y, size):
        top.shapes(layer[key]).insert(db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2))

    # gate input A of sg13g2_inv_1 at the origin, pin centre (0.4675, 1.685)
    place("sg13g2_inv_1", 0, 0)
    wire_y = 1.685
    square("via1_drw", 0.4675, wire_y, VIA)
    top.shapes(layer["metal2_drw"]).insert(
        db.DBox(0.2, wire_y - WIRE_WIDTH / 2, 0.2 + WIRE_LENGTH, wire_y + WIRE_WIDTH / 2))

    # sg13g2_antennanp, pin A centre at (0.505, 1.77) in the cell
    diode_x = 20.0
    if diode == "metal2":
        place("sg13g2_antennanp", diode_x, wire_y - 1.77)
        square("via1_drw", diode_x + 0.505, wire_y, VIA)
    elif diode == "metal3":
        # diode two rows below, reached by a Metal3 jog only
        diode_y = -2 * ROW
        pin_y = diode_y + 1.77
        place("sg13g2_antennanp", diode_x, diode_y)
        square("via1_drw", diode_x + 0.505, pin_y, VIA)
        square("metal2_drw", diode_x + 0.505, pin_y, WIRE_WIDTH)
        square("via2_drw", diode_x + 0.505, pin_y, VIA)
        top.shapes(layer["metal3_drw"]).insert(
            db.DBox(diode_x + 0.505 - WIRE_WIDTH / 2, pin_y - WIRE_WIDTH / 2,
                    diode_x + 0.505 + WIRE_WIDTH / 2, wire_y + WIRE_WIDTH / 2))
        square("via2_drw", diode_x + 0.505, wire_y, VIA)

    # the same wiring inside a block placed like a macro
    if placements is not None:
        block = top
        top = layout.create_cell(name)
        for trans in placements:
            top.insert(db.DCellInstArray(block.cell_index(), trans))

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(top.cell_index())
    path = os.path.join(args.out, name + ".gds")
    layout.write(path, options)
    print(f"gen_cases: {path}")


os.makedirs(args.out, exist_ok=True)
build("open_gate", None)
build("diode_metal2", "metal2")
build("diode_metal3_jog", "metal3")
build("block_open_gate", None, [db.DTrans(db.DVector(50, 40)), db.DTrans(db.DTrans.M90, db.DVector(500, 40))])
