#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

# stage of the flow by database name
STAGES = {"3_3_place_gp": "global placement", "3_5_place_dp": "detailed placement", "4_cts": "clock tree",
          "5_1_grt": "global route", "5_route": "detailed route", "5_3_eco": "routed-database repair",
          "6_final": "final database"}

FRONT_END = ("u_adc_capture", "u_hop_sequencer", "u_dehop_nco", "u_dehop_mixer")
BACK_END = ("u_slicer_framer", "u_axis_out")
REGISTER_PORT = ("u_reg_port", "u_reg_file", "u_cfg_rst_sync")
CLOCK_CELL = re.compile(r"^(clkbuf_|clkload|clock_|cts_)")
REPAIR_CELL = re.compile(r"^(place|fanout|hold|rebuffer|input|output|wire|load_slew|split|max_length|clone)\d")
UNNAMED = re.compile(r"^_\d+_$")

# lanes take their colour from this list in order
LANE_COLOURS = [0x1F77B4, 0xD62728, 0x2CA02C, 0x9467BD, 0xFF7F0E, 0x17BECF, 0x8C564B, 0xE377C2]
COLOURS = {"front end": 0xBCBD22, "spine": 0x000080, "back end": 0x7F3F00, "register port": 0xFF1493,
           "clock and repair buffers": 0xB0B0B0, "not assigned": 0xE0E0E0}


def fail(text):
    print(f"unit_picture: FAIL, {text}")
    sys.exit(1)


def unit_of(name):
    match = re.match(r"^gen_lane\[(\d+)\]\.", name)
    if match:
        return f"lane {match.group(1)}"
    top = name.split(".")[0]
    if top in FRONT_END:
        return "front end"
    if top in BACK_END:
        return "back end"
    if top in REGISTER_PORT:
        return "register port"
    if CLOCK_CELL.match(name) or REPAIR_CELL.match(name) or UNNAMED.match(name):
        return None
    return "spine"


def read_cells(path):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    die = None
    cells = {}
    regions = defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 7:
            fail(f"{path}: unparsed line {line.strip()}")
        name, kind, master = fields[:3]
        name = name.replace("\\", "")
        box = tuple(float(value) for value in fields[3:7])
        if name == "die":
            die = box
            continue
        if kind == "region":
            regions[name.replace("_", " ")].append(box)
            continue
        nets = [net.replace("\\", "") for net in fields[7:]]
        cells[name] = {"kind": kind, "master": master, "box": box, "nets": [net.removeprefix("out:") for net in nets],
                       "drives": {net[4:] for net in nets if net.startswith("out:")}}
    if die is None or not cells:
        fail(f"{path}: no die outline or no cells")
    return die, cells, regions


# An unnamed gate takes the unit of the named cells nearest to it that it
# drives, as the RTL writes the logic ahead of a register in the register's
# module, and a gate that drives none the unit of its nearest neighbours.
# Only nets of up to fanout_limit pins count, and at equal distance the unit
# with the most nets to the gate wins.
def assign(cells, fanout_limit):
    members = defaultdict(list)
    drivers = defaultdict(list)
    for name, cell in cells.items():
        if cell["kind"] == "physical" or CLOCK_CELL.match(name):
            continue
        for net in cell["nets"]:
            if not net.startswith("clock:"):
                members[net].append(name)
        for net in cell["drives"]:
            drivers[net].append(name)
    units = {}
    for name, cell in cells.items():
        if cell["kind"] != "physical" and not CLOCK_CELL.match(name):
            unit = unit_of(name)
            if unit:
                units[name] = unit
    for neighbours in (lambda name, net: drivers[net] if net not in cells[name]["drives"] else [],
                       lambda name, net: members[net]):
        frontier = set(units)
        while frontier:
            votes = defaultdict(Counter)
            for name in frontier:
                for net in cells[name]["nets"]:
                    if net.startswith("clock:") or len(members[net]) > fanout_limit:
                        continue
                    for neighbour in neighbours(name, net):
                        if neighbour not in units:
                            votes[neighbour][units[name]] += 1
            for name, counter in votes.items():
                units[name] = max(sorted(counter.items()), key=lambda item: item[1])[0]
            frontier = set(votes)
    return units


def distance(point, box):
    x, y = point
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cells")
    parser.add_argument("image")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--fanout-limit", type=int, default=16)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--commit", required=True)
    arguments = parser.parse_args()

    die, cells, regions = read_cells(arguments.cells)
    units = assign(cells, arguments.fanout_limit)
    srams = {unit_of(name): cell["box"] for name, cell in cells.items() if cell["kind"] == "macro"}
    lanes = sorted({unit for unit in units.values() if unit.startswith("lane ")}, key=lambda unit: int(unit.split()[1]))
    if not lanes:
        fail("no lane cells found")

    # class of every drawn cell
    groups = defaultdict(list)
    named = defaultdict(list)
    loops = defaultdict(list)
    for name, cell in cells.items():
        if cell["kind"] in ("physical", "macro"):
            continue
        if CLOCK_CELL.match(name) or REPAIR_CELL.match(name):
            group = "clock and repair buffers"
        else:
            group = units.get(name, "not assigned")
            if unit_of(name) is not None:
                named[group].append(cell["box"])
            if ".u_accum." in name:
                loops[group].append(cell["box"])
        groups[group].append(cell["box"])
    drawn = sum(len(boxes) for group, boxes in groups.items() if group != "clock and repair buffers")

    # spread of each lane about its own SRAM, over all its cells, its named
    # cells only and the named cells of its accumulate unit
    def centres(boxes):
        return [((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for box in boxes]

    def mean_distance(boxes, lane):
        return statistics.fmean(distance(centre, srams[lane]) for centre in centres(boxes)) if boxes else float("nan")

    print(f"{'lane':8s}{'cells':>7s}{'x 5%':>7s}{'x 95%':>7s}{'y 5%':>7s}{'y 95%':>7s}{'mean':>7s}{'90%':>7s}"
          f"{'nearer other':>13s}{'named':>7s}{'accum':>7s}")
    for lane in lanes:
        points = centres(groups[lane])
        own = [distance(centre, srams[lane]) for centre in points]
        nearer = sum(1 for centre, gap in zip(points, own)
                     if any(distance(centre, box) < gap for other, box in srams.items() if other != lane))
        xs = [centre[0] for centre in points]
        ys = [centre[1] for centre in points]
        print(f"{lane:8s}{len(points):7d}{percentile(xs, 0.05):7.0f}{percentile(xs, 0.95):7.0f}"
              f"{percentile(ys, 0.05):7.0f}{percentile(ys, 0.95):7.0f}{statistics.fmean(own):7.0f}"
              f"{percentile(own, 0.9):7.0f}{100.0 * nearer / len(points):12.0f}%"
              f"{mean_distance(named[lane], lane):7.0f}{mean_distance(loops[lane], lane):7.0f}")
    print("(x and y of cell centres in um; mean and 90% distance to the lane's own SRAM outline in um; named and accum:"
          " mean distance of the lane's named cells and of its accumulate unit's named cells)")
    total_named = sum(len(boxes) for boxes in named.values())
    print(f"cells drawn in a unit colour {drawn}, named {total_named}, placed by connectivity "
          f"{drawn - total_named - len(groups['not assigned'])}, not reached {len(groups['not assigned'])}, "
          f"clock and repair buffers {len(groups['clock and repair buffers'])}")

    # layout: die, cells by unit, SRAMs, legend to the right
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    order = lanes + ["front end", "spine", "back end", "register port", "clock and repair buffers", "not assigned"]
    colour = {lane: LANE_COLOURS[index % len(LANE_COLOURS)] for index, lane in enumerate(lanes)}
    colour.update(COLOURS)
    layers = {}
    for index, group in enumerate(order):
        layers[group] = layout.layer(index + 10, 0)
        for box in groups[group]:
            top.shapes(layers[group]).insert(db.DBox(*box))
    outline = layout.layer(1, 0)
    frame = layout.layer(2, 0)
    text_layer = layout.layer(3, 0)
    top.shapes(outline).insert(db.DBox(*die))
    # region outlines in the unit's colour
    outlines = {}
    for group, boxes in regions.items():
        outlines[group] = layout.layer(200 + len(outlines), 0)
        for box in boxes:
            top.shapes(outlines[group]).insert(db.DBox(*box))
    hatches = {}
    for lane, box in srams.items():
        hatches[lane] = layout.layer(100 + len(hatches), 0)
        top.shapes(hatches[lane]).insert(db.DBox(*box))
        top.shapes(frame).insert(db.DBox(*box))

    generator = db.TextGenerator.default_generator()
    height = (die[3] - die[1]) / 30
    left = die[2] + height
    for row, group in enumerate(order):
        y = die[3] - (row + 1) * 1.6 * height
        top.shapes(layers[group]).insert(db.DBox(left, y, left + height, y + height))
        label = f"{group} ({len(groups[group])} cells)" + (" and SRAM" if group in srams else "")
        top.shapes(text_layer).insert(generator.text(label, layout.dbu, height * 0.8).moved(
            db.DVector(left + 1.5 * height, y + 0.1 * height).to_itype(layout.dbu)))
    notes = ["unnamed gates take the unit of the nearest", "named cells that they drive, over nets",
             f"of up to {arguments.fanout_limit} pins",
             "SRAMs hatched in their lane colour"]
    if regions:
        notes.append("placement regions outlined in their unit colour")
    notes.insert(0, f"{STAGES.get(arguments.stage, arguments.stage)}, commit {arguments.commit}")
    for row, note in enumerate(notes):
        y = die[3] - (len(order) + 1.5 + row) * 1.6 * height
        top.shapes(text_layer).insert(generator.text(note, layout.dbu, height * 0.6).moved(
            db.DVector(left, y).to_itype(layout.dbu)))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()

    # styles by layer number
    number = {index: layout.get_info(index).layer for index in layout.layer_indexes()}
    styles = {number[layers[group]]: (colour[group], 0) for group in order}
    styles.update({number[layer]: (colour.get(lane, 0x808080), 5) for lane, layer in hatches.items()})
    styles.update({number[layer]: (colour.get(group, 0x808080), 1) for group, layer in outlines.items()})
    styles[number[outline]] = (0x000000, 1)
    styles[number[frame]] = (0x000000, 1)
    styles[number[text_layer]] = (0x000000, 0)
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
    legend_width = 14 * height
    span = die[2] - die[0] + legend_width
    view.save_image(arguments.image, arguments.width, int(arguments.width * (die[3] - die[1]) * 1.04 / span))
    print(f"unit_picture: {arguments.image}")


if __name__ == "__main__":
    main()
