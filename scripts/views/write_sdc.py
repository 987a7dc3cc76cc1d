#!/usr/bin/env python3
# usage: write_sdc.py MODE.sdc SOURCE OUT.sdc CORNER=BOUNDARY.tsv ...

import re
import sys


def fail(text):
    print(f"write_sdc: FAIL, {text}")
    sys.exit(1)


def read_insertion(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "insertion":
                clock, _, early, late, mean = fields[1:6]
                found[clock] = (float(early), float(late), float(mean))
    if not found:
        fail(f"no clock insertion in {path}")
    return found


# An input budget counts from the registers' clock, so from the port's clock
# edge it grows by the insertion, late in setup and early in hold. An output
# budget shrinks by the same.
def budget(direction, side, value, clock):
    if value.startswith("[expr {") and value.endswith("}]"):
        value = value[len("[expr {") : -len("}]")]
    sign = "+" if direction == "input" else "-"
    latency = f"${clock}_{'late' if side == 'max' else 'early'}"
    return f"[expr {{{value} {sign} {latency}}}]"


def main():
    if len(sys.argv) < 5:
        fail("usage: write_sdc.py MODE.sdc SOURCE OUT.sdc CORNER=BOUNDARY.tsv ...")
    sdc, source, out = sys.argv[1:4]
    corners = {}
    for item in sys.argv[4:]:
        corner, path = item.split("=", 1)
        corners[corner] = read_insertion(path)
    clocks = sorted(next(iter(corners.values())))
    for corner, found in corners.items():
        if sorted(found) != clocks:
            fail(f"corner {corner} measured clocks {sorted(found)}, not {clocks}")

    lines = open(sdc).read().rstrip("\n").split("\n")
    edges = {}
    result = [
        f"# Written by scripts/views/write_sdc.py from {sdc} and the flat timing of",
        f"# {source}. The budgets count from the clock edge at the port.",
        "",
    ]

    # the internal crossings need the block's netlist
    inside = None
    for index, line in enumerate(lines):
        if re.search(r"get_(pins|cells|fanin)\b", line) and not line.startswith(" "):
            inside = index
            break
    if inside is not None:
        while inside > 0 and lines[inside - 1].startswith("#"):
            inside -= 1
        for line in lines[inside:]:
            if re.match(r"\s*(create_clock|set_input_delay|set_output_delay)\b", line):
                fail(f"a port constraint follows the internal constraints: {line}")

    index = 0
    while index < len(lines):
        line = lines[index]

        if index == inside:
            result.append("# Inside the block. These need its netlist, and are left out where the")
            result.append("# block is read through its Liberty view.")
            result.append("if {[llength [get_cells -quiet u_reg_port.*]]} {")
            for entry in lines[index:]:
                result.append(f"  {entry}" if entry else "")
            result.append("}")
            break

        if line.strip() == "source /opt/signoff/sdc.tcl":
            result.append("# Insertion delay of each clock from its port to the register that the")
            result.append("# budgets count from (early, late and mean in ns), by corner. The chip")
            result.append("# balances its clock against the mean. Read with one corner loaded, after")
            result.append("# 'set corner slow', 'typ' or 'fast', or at the slow corner when none is set.")
            result.append("set insertion {")
            for corner, found in corners.items():
                figures = " ".join(
                    f"{clock} {{{early:.4f} {late:.4f} {mean:.4f}}}"
                    for clock, (early, late, mean) in sorted(found.items())
                )
                result.append(f"  {corner} {{{figures}}}")
            result.append("}")
            result.append("if {![info exists corner]} {")
            result.append("  set corner slow")
            result.append("}")
            for clock in clocks:
                result.append(
                    f"lassign [dict get $insertion $corner {clock}] {clock}_early {clock}_late {clock}_insertion"
                )
            result.append("set_propagated_clock [all_clocks]")
            index += 1
            continue

        match = re.match(r"set (\w+) \[at_mean_arrival (\w+)\]$", line.strip())
        if match:
            edges[match.group(1)] = match.group(2)
            index += 1
            continue

        match = re.match(r"(\s*)set_(input|output)_delay \{\*\}\$(\w+) -(max|min) (\[expr \{[^}]*\}\]|\S+) (.+)$", line)
        if match:
            indent, direction, variable, side, value, target = match.groups()
            if variable not in edges:
                fail(f"{variable} is no clock edge: {line}")
            clock = edges[variable]
            delay = budget(direction, side, value, clock)
            result.append(f"{indent}set_{direction}_delay -clock {clock} -{side} {delay} {target}")
            index += 1
            continue

        # keep the sign-off branch, in which the test inputs are held
        if line.startswith("if {[info exists ::env(SIGNOFF_MODE)]} {"):
            while result and result[-1].startswith("#"):
                result.pop()
            result.append("# functional mode holds the test inputs low")
            index += 1
            while not lines[index].startswith("} else {"):
                result.append(lines[index].strip())
                index += 1
            while lines[index] != "}":
                index += 1
            index += 1
            continue

        result.append(line)
        index += 1

    text = "\n".join(result) + "\n"
    for word in ("at_mean_arrival", "{*}$", "::env", "/opt/"):
        if word in text:
            fail(f"'{word}' is left in the written constraints")
    with open(out, "w") as handle:
        handle.write(text)
    print(f"write_sdc: {out} from {sdc}, corners {' '.join(corners)}")


if __name__ == "__main__":
    main()
