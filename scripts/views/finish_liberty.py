#!/usr/bin/env python3
# usage: finish_liberty.py RAW.lib BOUNDARY.tsv SIDE.tsv SOURCE OUT.lib

import re
import sys


def fail(text):
    print(f"finish_liberty: FAIL, {text}")
    sys.exit(1)


def read_boundary(path):
    margins = {}
    exceptions = set()
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "margin":
                port, clock, check, edge, value = fields[1:6]
                margins[(port, clock, check, edge)] = float(value)
            elif fields[0] == "exception":
                exceptions.add(fields[1])
    if not margins:
        fail(f"no margins in {path}")
    return margins, exceptions


def read_side(path):
    side = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            side[fields[0]] = [float(value) for value in fields[1:]]
    if "leakage_w" not in side or "die_um" not in side:
        fail(f"no leakage or die size in {path}")
    return side


def group_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    fail(f"group at line {start + 1} is not closed")


def main():
    if len(sys.argv) != 6:
        fail("usage: finish_liberty.py RAW.lib BOUNDARY.tsv SIDE.tsv SOURCE OUT.lib")
    raw, boundary, side_path, source, out = sys.argv[1:]
    margins, exceptions = read_boundary(boundary)
    side = read_side(side_path)
    lines = open(raw).read().split("\n")

    voltage = None
    result = []
    used = set()
    pin = None
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()

        match = re.match(r'nom_voltage\s*:\s*([0-9.]+)\s*;', stripped)
        if match:
            voltage = float(match.group(1))
            result.append(line)
            result.append(f"  voltage_map (VDD, {voltage});")
            result.append("  voltage_map (VSS, 0.0);")
            index += 1
            continue

        # area is written without its semicolon and is not the outline
        if stripped.startswith("area :"):
            width, height = side["die_um"]
            indent = line[: len(line) - len(line.lstrip())]
            result.append(f"{indent}area : {width * height:.4f};")
            result.append(f"{indent}cell_leakage_power : {side['leakage_w'][0] * 1e12:.1f};")
            index += 1
            continue

        match = re.match(r'pin\("([^"]+)"\)\s*{', stripped)
        if match:
            pin = match.group(1)
            if pin in ("VDD", "VSS"):
                end = group_end(lines, index)
                indent = line[: len(line) - len(line.lstrip())]
                kind = "primary_power" if pin == "VDD" else "primary_ground"
                result.append(f'{indent}pg_pin("{pin}") {{')
                result.append(f"{indent}  voltage_name : {pin};")
                result.append(f"{indent}  pg_type : {kind};")
                result.append(f"{indent}}}")
                index = end + 1
                continue

        # write_timing_model leaves out the timing derates, so each setup and
        # hold value is replaced by the margin of the same check measured with
        # them. The clock-to-output tables stay nominal and take the chip's
        # own derate.
        if stripped == "timing() {":
            end = group_end(lines, index)
            group = lines[index : end + 1]
            text = "\n".join(group)
            kind = re.search(r"timing_type\s*:\s*(\w+)\s*;", text)
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', text)
            if kind is None:
                fail(f"timing group of {pin} without a type")
            check = {"setup_rising": "setup", "hold_rising": "hold"}.get(kind.group(1))
            if check and related is None:
                fail(f"{check} arc of {pin} without a related pin")
            if kind.group(1) in ("setup_falling", "hold_falling"):
                fail(f"{pin} has a check on the falling edge, which the margins do not cover")
            if check and pin in exceptions:
                # asynchronous reset: bounded by the constraints, not a check
                index = end + 1
                continue
            if check:
                clock = related.group(1)
                edited = []
                edge = None
                for entry in group:
                    constraint = re.match(r"\s*(rise|fall)_constraint", entry)
                    if constraint:
                        edge = constraint.group(1)
                    values = re.match(r'(\s*)values\("[^"]*"\);', entry)
                    if values and edge:
                        key = (pin, clock, check, edge)
                        if key not in margins:
                            fail(f"no measured {check} margin for {pin} {edge} against {clock}")
                        used.add(key)
                        entry = f'{values.group(1)}values("{margins[key]:.5f}");'
                    edited.append(entry)
                result.extend(edited)
            else:
                result.extend(group)
            index = end + 1
            continue

        result.append(line)
        index += 1

    if voltage is None:
        fail("no nom_voltage in the raw view")
    unused = sorted(set(margins) - used)
    if unused:
        fail(f"{len(unused)} measured margins have no arc in the raw view, for example {unused[0]}")

    header = [
        f"/* {out.split('/')[-1]}: timing model of chubut_fhbb in the func mode, from {source}.",
        "   Written by write_timing_model and scripts/views/finish_liberty.py. Setup and hold",
        "   carry the block's 5% on-chip variation, clock-to-output tables are nominal. */",
    ]
    with open(out, "w") as handle:
        handle.write("\n".join(header + result))
    print(f"finish_liberty: {out} with {len(used)} margins, area {side['die_um'][0]} x {side['die_um'][1]} um")


if __name__ == "__main__":
    main()
