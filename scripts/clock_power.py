#!/usr/bin/env python3
"""Clock network share of the power that sign-off reports per instance."""
import csv
import re
import sys

# tree buffers and dummy loads by their builders' names, and the clock gates
TREE = re.compile(r"^(clock_|clkbuf_|clkload)")
GATE_CELLS = {"sg13g2_slgcp_1", "sg13g2_lgcp_1"}


def main(path):
    groups = {"tree buffers": [0, 0.0], "clock gates": [0, 0.0]}
    total = 0.0
    with open(path, newline="") as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "cell", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"{path}: no instance, cell and total_w columns")
        count = 0
        for row in rows:
            try:
                power = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{path}: unparsed line {count + 2}")
            count += 1
            total += power
            if row["cell"] in GATE_CELLS:
                group = "clock gates"
            elif TREE.match(row["instance"]):
                group = "tree buffers"
            else:
                continue
            groups[group][0] += 1
            groups[group][1] += power
    if count == 0 or total <= 0.0:
        sys.exit(f"{path}: no instance power")
    clock = sum(power for _, power in groups.values())
    print(f"instances {count}, total {total * 1e3:.2f} mW")
    for name, (cells, power) in groups.items():
        print(f"{name}: {cells} cells, {power * 1e3:.2f} mW ({100 * power / total:.1f}%)")
    print(f"clock network: {clock * 1e3:.2f} mW ({100 * clock / total:.1f}%), registers' clock pins not included")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: clock_power.py INSTANCES_TSV")
    main(sys.argv[1])
