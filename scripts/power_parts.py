#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import unit_picture  # noqa: E402

COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]

# table order, sized parts after their stem
CLOCK_PARTS = ["clock root and spine buffers", "clock taps", "clock feeder buffers", "inner tree buffers",
               "leaf buffers", "balance buffers", "dummy loads", "split and slew buffers", "clock gates",
               "gated subtree buffers", "cfg_clk tree buffers", "other clock"]
REGISTER_PARTS = ["registers, free-running core_clk", "registers, gated core_clk", "registers, cfg_clk"]
MEMORY_PARTS = ["SRAMs", "SRAM input chains from register", "SRAM input chains from logic",
                "SRAM input chains from port", "other hold cells"]
PHYSICAL_PARTS = ["ties", "fill", "decaps", "well taps", "antenna diodes"]
SIZED = re.compile(r"^(.*) \((\S+)\)$")
OPTIONAL = {"SRAM input chains from port"}

# sums agree to float rounding, in watts
ROUNDING = 1e-12


def fail(text):
    print(f"power_parts: FAIL, {text}")
    sys.exit(1)


def read_table(path, width, header=None):
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if number == 1 and header is not None:
                if fields != header:
                    fail(f"{path}: header is not {' '.join(header)}")
                continue
            if len(fields) != width:
                fail(f"{path}:{number}: unparsed line {line.strip()}")
            rows.append((number, fields))
    if not rows:
        fail(f"{path}: no rows")
    return rows


def numbers(path, number, fields):
    try:
        return [float(field) for field in fields]
    except ValueError:
        fail(f"{path}:{number}: unparsed number in {' '.join(fields)}")


def read_power(path):
    power = {}
    for number, fields in read_table(path, 6, ["instance", "cell"] + COLUMNS):
        values = numbers(path, number, fields[2:])
        if fields[0] in power:
            fail(f"{path}:{number}: {fields[0]} listed twice")
        if not math.isclose(values[3], sum(values[:3]), rel_tol=1e-6, abs_tol=ROUNDING):
            fail(f"{path}:{number}: total_w of {fields[0]} is not the sum of its parts")
        power[fields[0]] = values
    return power


def read_groups(path):
    groups = defaultdict(set)
    if not Path(path).is_file():
        fail(f"cannot read {path}")
    for line in open(path):
        fields = line.split()
        if len(fields) == 3 and fields[0] == "GROUP":
            groups[fields[1]].add(fields[2])
    if not groups["clock"] or not groups["sequential"]:
        fail(f"{path}: no GROUP clock or GROUP sequential lines")
    return groups


# Logic takes the unit of the cells that it drives, by the picture's rule,
# seeded here with the top-level instance name (the lane and its unit for
# lanes) in place of the picture's coarser groups.
def units(cells_path, registers):
    def unit_of(name):
        match = re.match(r"^(gen_lane\[\d+\]\.[^.]+)\.", name)
        if match:
            return match.group(1)
        if "." in name:
            return name.split(".")[0]
        return "top level" if name in registers else None

    unit_picture.unit_of = unit_of
    _, cells, _ = unit_picture.read_cells(cells_path)
    return cells, unit_picture.assign(cells, 16)


def order(part):
    match = SIZED.match(part)
    stem, size = (match.group(1), match.group(2)) if match else (part, "")
    for rank, group in enumerate((CLOCK_PARTS, REGISTER_PARTS, MEMORY_PARTS)):
        if stem in group:
            return (rank, group.index(stem), size)
    if stem.startswith("logic, "):
        return (3, 1 if stem == "logic, unit not found" else 0, stem)
    if stem in PHYSICAL_PARTS:
        return (4, PHYSICAL_PARTS.index(stem), "")
    fail(f"unknown part {part}")


def milliwatts(value):
    return f"{round(value * 1e3, 3) + 0.0:.3f}"


def stem(part):
    match = SIZED.match(part)
    return match.group(1) if match else part


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--classes", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--cells", required=True)
    parser.add_argument("--instances", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("--rst", required=True)
    arguments = parser.parse_args()

    power = read_power(arguments.instances)
    groups = read_groups(arguments.clocks)
    classes = {fields[0]: fields[2] for _, fields in read_table(arguments.classes, 3)}

    # one power row for every instance of the database
    missing = sorted(set(classes) - set(power))
    extra = sorted(set(power) - set(classes))
    if missing or extra:
        fail(f"{len(missing)} instances have no power row (first {missing[:3]}), "
             f"{len(extra)} power rows name no instance (first {extra[:3]})")

    # registers measured again with sign-off's set-up, then with only the clock pin toggling
    clock_pin = {}
    for number, fields in read_table(arguments.registers, 9):
        values = numbers(arguments.registers, number, fields[1:])
        name = fields[0]
        if name not in classes or not classes[name].startswith("registers"):
            fail(f"{arguments.registers}:{number}: {name} is not a classified register")
        if not math.isclose(values[3], power[name][3], rel_tol=1e-9, abs_tol=ROUNDING):
            fail(f"{name}: {values[3]:.6e} W measured again against {power[name][3]:.6e} W in sign-off's table, "
                 "so the set-up differs from sign-off's")
        clock_pin[name] = values[4] + values[5]
    registers = {name for name, part in classes.items() if part.startswith("registers")}
    if set(clock_pin) != registers:
        fail(f"{len(registers - set(clock_pin))} registers have no clock-pin power")

    # logic by unit
    cells, assigned = units(arguments.cells, registers)
    for name, part in classes.items():
        if part == "logic":
            if name not in cells:
                fail(f"{name} is missing from {arguments.cells}")
            classes[name] = f"logic, {assigned.get(name, 'unit not found')}"

    # sums by part
    sums = {part: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for part in CLOCK_PARTS + REGISTER_PARTS + MEMORY_PARTS + PHYSICAL_PARTS
            if part not in ("inner tree buffers", "leaf buffers") and part not in OPTIONAL}
    for name, part in classes.items():
        row = sums.setdefault(part, [0, 0.0, 0.0, 0.0, 0.0, 0.0])
        row[0] += 1
        for index, value in enumerate(power[name]):
            row[index + 1] += value
        row[5] += clock_pin.get(name, 0.0)
    parts = sorted(sums, key=order)

    # checks: every instance once, clock network as sign-off counts it
    total = math.fsum(values[3] for values in power.values())
    parts_total = math.fsum(sums[part][4] for part in parts)
    clock_names = {name for name, part in classes.items() if stem(part) in CLOCK_PARTS}
    clock_total = math.fsum(sums[part][4] for part in parts if stem(part) in CLOCK_PARTS)
    signoff_clock = math.fsum(power[name][3] for name in groups["clock"] if name in power)
    print(f"total: parts {parts_total * 1e3:.6f} mW, sign-off's table {total * 1e3:.6f} mW")
    print(f"clock network: parts {clock_total * 1e3:.6f} mW over {len(clock_names)} cells, "
          f"sign-off's clock group {signoff_clock * 1e3:.6f} mW over {len(groups['clock'])} cells")
    if not Path(arguments.report).is_file():
        fail(f"cannot read {arguments.report}")
    reported = json.load(open(arguments.report)).get("figures", {})
    if "power_mw" not in reported or "clock_power_mw" not in reported:
        fail(f"{arguments.report}: no power_mw or clock_power_mw figure")
    print(f"sign-off's report: power {reported['power_mw']:.6f} mW, clock {reported['clock_power_mw']:.6f} mW")
    failures = []
    if abs(parts_total * 1e3 - reported["power_mw"]) > ROUNDING * 1e3 or \
            abs(clock_total * 1e3 - reported["clock_power_mw"]) > ROUNDING * 1e3:
        failures.append("the total or the clock network differs from sign-off's reported figure")
    if abs(parts_total - total) > ROUNDING:
        failures.append("the parts do not add up to the total")
    if clock_names != groups["clock"]:
        only_parts = sorted(clock_names - groups["clock"])
        only_signoff = sorted(groups["clock"] - clock_names)
        failures.append(f"clock parts and sign-off's clock group differ: {len(only_parts)} only in the parts "
                        f"(first {only_parts[:3]}), {len(only_signoff)} only in sign-off's (first {only_signoff[:3]})")
    if abs(clock_total - signoff_clock) > ROUNDING:
        failures.append("the clock parts do not add up to sign-off's clock power")
    srams = {name for name, part in classes.items() if part == "SRAMs"}
    if registers | srams != groups["sequential"]:
        failures.append(f"registers and SRAMs ({len(registers | srams)}) are not sign-off's sequential group "
                        f"({len(groups['sequential'])})")

    # table in mW
    def figures(row, registers_row):
        values = [milliwatts(value) for value in row[1:5]]
        pin = [milliwatts(row[5]), milliwatts(row[4] - row[5])] if registers_row else ["", ""]
        return [str(row[0])] + values + pin

    lines = []
    for part in parts:
        lines.append([part] + figures(sums[part], part in REGISTER_PARTS))
    clock_row = [sum(sums[part][index] for part in parts if stem(part) in CLOCK_PARTS) for index in range(6)]
    total_row = [sum(sums[part][index] for part in parts) for index in range(6)]
    lines.append(["clock network"] + figures(clock_row, False))
    lines.append(["total"] + figures(total_row, False))
    header = ["part", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "clock_pin_mw", "rest_mw"]
    with open(arguments.table, "w") as table:
        for line in [header] + lines:
            table.write("\t".join(line) + "\n")

    titles = ["Part", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Clock pin (mW)",
              "Rest (mW)"]
    widths = [max(len(line[index]) for line in lines + [titles]) for index in range(len(titles))]
    rule = "  ".join("=" * width for width in widths)
    with open(arguments.rst, "w") as rst:
        rst.write(rule + "\n")
        rst.write("  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip() + "\n")
        rst.write(rule + "\n")
        for line in lines:
            cells_text = [line[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(line[1:], widths[1:])]
            rst.write("  ".join(cells_text).rstrip() + "\n")
        rst.write(rule + "\n")
    print(open(arguments.rst).read(), end="")

    for text in failures:
        print(f"power_parts: {text}")
    if failures:
        fail(f"{len(failures)} checks failed")
    print(f"power_parts: PASS, {len(classes)} instances in {len(parts)} parts written to {arguments.table}")


if __name__ == "__main__":
    main()
