#!/usr/bin/env python3
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter

report_path, gds_path, top_name = sys.argv[1:4]


def fail(text):
    print(f"antenna-gds: FAIL, {text}")
    sys.exit(2)


# categories that the deck always declares
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
EXPECTED = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
EXPECTED |= {f"Ant.{rule}_{metal}" for rule in "be" for metal in METALS}
EXPECTED |= {f"Ant.{rule}_{via}" for rule in "df" for via in VIAS}


# cumulative ratio that the deck compares at a step
def ratio_name(step):
    short = {"Metal": "m", "TopMetal": "tm", "Via": "v", "TopVia": "tv"}
    match = re.fullmatch(r"(TopMetal|Metal|TopVia|Via)(\d)", step)
    if not match:
        return None
    kind, number = match.groups()
    if step == "Metal1":
        return "m1_ratio"
    if step == "Via1":
        return "sum_v1"
    first = "m1" if "Metal" in kind else "v1"
    return f"sum_{first}_{short[kind]}{number}"


try:
    root = ElementTree.parse(report_path).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {report_path}: {error}")
if root.tag != "report-database" or root.find("items") is None or root.find("cells") is None:
    fail(f"{report_path} is not a KLayout report database")
if root.findtext("top-cell") != top_name:
    fail(f"report top cell is {root.findtext('top-cell')}, not {top_name}")

declared = {element.findtext("name") for element in root.iter("category")}
missing = sorted(EXPECTED - declared)
if missing:
    fail(f"report lacks the categories {' '.join(missing)}, so the deck did not run to its end")

# cells of the report, by qualified name
cells = {}
for cell in root.find("cells").findall("cell"):
    name = cell.findtext("name")
    variant = cell.findtext("variant") or ""
    layout_name = cell.findtext("layout-name") or name
    cells[f"{name}:{variant}" if variant else name] = layout_name

# markers
markers = []
for number, item in enumerate(root.find("items").findall("item"), 1):
    category = (item.findtext("category") or "").strip("'")
    cell = cells.get(item.findtext("cell") or "")
    shapes = []
    properties = {}
    unknown = []
    for value in item.iter("value"):
        text = value.text or ""
        shape = re.fullmatch(r"(?:polygon|box): \(([-\d.,;]+)\)", text)
        tagged = re.fullmatch(r"\[#(\w+)\] float: (-?[\d.]+(?:e[-+]?\d+)?)", text)
        if shape:
            shapes.append(shape.group(1))
        elif tagged:
            properties[tagged.group(1)] = float(tagged.group(2))
        else:
            unknown.append(text)
    points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", shapes[0]) if len(shapes) == 1 else []
    if category not in EXPECTED or cell is None or not points or unknown:
        fail(f"item {number} of {report_path} cannot be parsed ({category}, {item.findtext('cell')}, {unknown or shapes})")
    rule, _, step = category.partition("_")
    name = ratio_name(step) if step else None
    if name is not None and name not in properties:
        fail(f"item {number} ({category}) carries no {name}")
    xs = [float(x) for x, _ in points]
    ys = [float(y) for _, y in points]
    markers.append({
        "category": category, "rule": rule, "step": step or "-", "cell": cell,
        "x": (min(xs) + max(xs)) / 2, "y": (min(ys) + max(ys)) / 2,
        "ratio": f"{name} {properties[name]:.1f}" if name else "no ratio in report",
    })

# placements of the cells that hold markers, from the GDS
placements = {}
inner = sorted({marker["cell"] for marker in markers if marker["cell"] != top_name})
if inner:
    import klayout.db as db
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.cell(top_name)
    for name in inner:
        cell = layout.cell(name)
        if top is None or cell is None:
            fail(f"cell {name} of the report is not in {gds_path}")
        iterator = db.RecursiveInstanceIterator(layout, top)
        iterator.targeted_cells = [cell.cell_index()]
        found = []
        while not iterator.at_end():
            if iterator.inst_cell().cell_index() == cell.cell_index():
                found.append(iterator.dtrans() * iterator.inst_dtrans())
            iterator.next()
        if not found:
            fail(f"cell {name} of the report is not placed under {top_name}")
        placements[name] = found

for marker in markers:
    where = f"at ({marker['x']:.3f}, {marker['y']:.3f})"
    if marker["cell"] != top_name:
        found = placements[marker["cell"]]
        first = found[0] * db.DPoint(marker["x"], marker["y"])
        where = (f"at ({first.x:.3f}, {first.y:.3f}) in {marker['cell']} ({marker['x']:.3f}, {marker['y']:.3f})"
                 f", {len(found)} placements")
    print(f"{marker['rule']:6} {marker['step']:9} {marker['ratio']:24} {where}")

for category, count in sorted(Counter(marker["category"] for marker in markers).items()):
    print(f"antenna-gds: {category} {count}")
print(f"antenna-gds: {len(markers)} markers")
sys.exit(1 if markers else 0)
