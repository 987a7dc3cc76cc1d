#!/usr/bin/env python3
# usage: pin_table.py ABSTRACT.lef DOC.rst [--check]

import re
import sys

BEGIN = ".. pin table, written by scripts/views/pin_table.py from the abstract LEF (make pin-table)"
END = ".. end of the pin table"
SIDES = ("west", "north", "east", "south")


# size, pins and obstructions of the macro, as write_abstract_lef writes them
def read_lef(path):
    macro = {"size": None, "pins": {}, "obstructions": {}, "layers": set()}
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as handle:
        for raw in handle:
            words = raw.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro["name"] = words[1]
            elif words[0] == "CLASS" and pin is None and not in_obstruction:
                macro["class"] = words[1]
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"direction": None, "use": None, "shapes": []}
            elif words[0] == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if in_obstruction:
                    macro["obstructions"].setdefault(layer, []).append(box)
                elif pin:
                    macro["pins"][pin]["shapes"].append((layer, box))
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif words[1] == macro.get("name"):
                    in_obstruction = False
            elif words[0] == "END" and in_obstruction:
                in_obstruction = False
    if macro["size"] is None:
        raise ValueError(f"no SIZE in {path}")
    return macro


# the die edge that a pin touches, and its centre along that edge
def side_of(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    if x0 <= 0.001:
        return "west", (y0 + y1) / 2
    if x1 >= width - 0.001:
        return "east", (y0 + y1) / 2
    if y0 <= 0.001:
        return "south", (x0 + x1) / 2
    if y1 >= height - 0.001:
        return "north", (x0 + x1) / 2
    return None, None


def index_key(name):
    match = re.match(r"(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def render(path):
    macro = read_lef(path)
    rows = []
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        layer, box = pin["shapes"][0]
        side, position = side_of(box, macro["size"])
        rows.append((SIDES.index(side) if side else len(SIDES), position or 0.0, name, pin, layer, side))
    rows.sort()
    lines = [
        BEGIN,
        "",
        ".. csv-table::",
        "   :header: Pin, Direction, Side, Layer, Position (um)",
        "",
    ]
    for _, position, name, pin, layer, side in rows:
        direction = {"INPUT": "in", "OUTPUT": "out"}.get(pin["direction"], pin["direction"].lower())
        axis = "y" if side in ("west", "east") else "x"
        lines.append(f"   ``{name}``, {direction}, {side}, {layer}, {axis} = {position:.2f}")
    lines.append("")
    for name in ("VDD", "VSS"):
        pin = macro["pins"].get(name)
        if not pin:
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]})
        xs = sorted((box[0] + box[2]) / 2 for _, box in pin["shapes"])
        widths = sorted({round(box[2] - box[0], 3) for _, box in pin["shapes"]})
        pitch = (xs[-1] - xs[0]) / (len(xs) - 1) if len(xs) > 1 else 0.0
        lines.append(
            f"``{name}`` is {len(xs)} vertical straps on {', '.join(layers)}, "
            f"{'/'.join(f'{width:g}' for width in widths)} um wide, "
            f"centred from x = {xs[0]:.2f} to {xs[-1]:.2f} um at a pitch of {pitch:.2f} um."
        )
        lines.append("")
    lines.append(END)
    return "\n".join(lines)


def section(text):
    start = text.find(BEGIN)
    end = text.find(END)
    if start < 0 or end < start:
        return None
    return start, end + len(END)


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: pin_table.py ABSTRACT.lef DOC.rst [--check]")
        sys.exit(1)
    lef, doc = sys.argv[1:3]
    table = render(lef)
    text = open(doc).read()
    found = section(text)
    if found is None:
        print(f"pin_table: FAIL, {doc} has no pin table section")
        sys.exit(1)
    start, end = found
    if len(sys.argv) == 4:
        same = text[start:end] == table
        print(f"pin_table: {'PASS' if same else 'FAIL'}, the table in {doc} {'matches' if same else 'differs from'} {lef}")
        sys.exit(0 if same else 1)
    with open(doc, "w") as handle:
        handle.write(text[:start] + table + text[end:])
    print(f"pin_table: {doc} updated from {lef}")


if __name__ == "__main__":
    main()
