#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "views"))
import pin_table  # noqa: E402

DESIGN = "chubut_fhbb"
RTL_TOP = "rtl/chubut_fhbb.v"

# the frozen outline, in um
DIE = (2172.96, 1448.64)

# pin sides and layers of the floorplan
SIDES = [
    (r"core_clk|core_rst_n|adc_.*|hop_.*", "west", "Metal3"),
    (r"m_axis_.*", "east", "Metal3"),
    (r"cfg_clk|cfg_rst_n|reg_.*", "north", "Metal4"),
    (r"scan_.*", "south", "Metal4"),
]
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SUPPLY_LAYER = "TopMetal1"
CHIP_LAYERS = ["TopVia2", "TopMetal2"]

# Every port with a budget is timed through the views and flat. The boundary
# driver sees the model's lumped pin capacitance where flat timing sees the
# routed net, so slack may differ by that much.
UNCHECKED = ["core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n", "scan_en", "scan_mode"]
TOLERANCE_NS = 0.05

# The integration constraints carry the insertion to 0.1 ps.
SDC_TOLERANCE_NS = 0.001

failures = []


def check(condition, text):
    if not condition:
        failures.append(text)
    return condition


# {name: (direction, width)} from {bit: direction}, every bus complete from bit 0
def widths(ports):
    buses = {}
    for bit, direction in ports.items():
        match = re.match(r"(.*)\[(\d+)\]$", bit)
        name, index = (match.group(1), int(match.group(2))) if match else (bit, None)
        buses.setdefault(name, []).append((index, direction))
    found = {}
    for name, bits in buses.items():
        indices = sorted(index for index, _ in bits if index is not None)
        directions = {direction for _, direction in bits}
        check(len(directions) == 1, f"{name} has bits of both directions")
        if indices:
            check(indices == list(range(len(indices))), f"{name} has bits {indices}")
        found[name] = (directions.pop(), len(bits))
    return found


def rtl_ports(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    header = re.search(rf"module\s+{DESIGN}\b.*?\)\s*;", text, flags=re.S)
    if not header:
        raise ValueError(f"no module {DESIGN} in {path}")
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)", header.group(0)):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 1
        ports[name] = (direction, width)
    return ports


def netlist_ports(path):
    ports = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(rf"\s*module\s+{DESIGN}\b", line):
                inside = True
            elif inside and re.match(r"\s*endmodule", line):
                break
            elif inside:
                match = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
                if match:
                    direction, msb, lsb, names = match.groups()
                    width = abs(int(msb) - int(lsb)) + 1 if msb else 1
                    for name in names.split(","):
                        ports[name.strip()] = (direction, width)
    if not inside:
        raise ValueError(f"no module {DESIGN} in {path}")
    return ports


def liberty_view(path):
    view = {"pins": {}, "arcs": {}, "pg": set(), "area": None, "leakage": None, "clocks": set()}
    pin = None
    arc = {}
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'(pin|pg_pin)\("([^"]+)"\)\s*{', text)
            if match:
                if match.group(1) == "pg_pin":
                    view["pg"].add(match.group(2))
                    pin = None
                else:
                    pin = match.group(2)
                continue
            if text.startswith("bus("):
                pin = None
                continue
            match = re.match(r"area\s*:\s*([0-9.eE+-]+)\s*;", text)
            if match:
                view["area"] = float(match.group(1))
            match = re.match(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)\s*;", text)
            if match:
                view["leakage"] = float(match.group(1))
            if pin is None:
                continue
            match = re.match(r"direction\s*:\s*(\w+)\s*;", text)
            if match:
                view["pins"][pin] = match.group(1)
            if re.match(r"clock\s*:\s*true\s*;", text):
                view["clocks"].add(pin)
            match = re.match(r'related_pin\s*:\s*"([^"]+)"\s*;', text)
            if match:
                arc["related"] = match.group(1)
            match = re.match(r"timing_type\s*:\s*(\w+)\s*;", text)
            if match:
                view["arcs"].setdefault(pin, set()).add((match.group(1), arc.pop("related", None)))
    return view


def expected_side(name):
    for pattern, side, layer in SIDES:
        if re.fullmatch(pattern, name):
            return side, layer
    return None, None


def check_lef(path):
    macro = pin_table.read_lef(path)
    check(macro.get("name") == DESIGN, f"the LEF's macro is {macro.get('name')}")
    check(macro.get("class") == "BLOCK", f"the LEF's macro is of class {macro.get('class')}")
    width, height = macro["size"]
    check(abs(width - DIE[0]) < 0.001 and abs(height - DIE[1]) < 0.001,
          f"the LEF's SIZE is {width} x {height} um, and the frozen die {DIE[0]} x {DIE[1]} um")

    ports = {}
    for name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            layers = {layer for layer, _ in pin["shapes"]}
            check(layers == {SUPPLY_LAYER}, f"supply pin {name} is on {sorted(layers)}")
            check(len(pin["shapes"]) > 1, f"supply pin {name} has {len(pin['shapes'])} straps")
            continue
        ports[name] = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}.get(pin["direction"], pin["direction"])
        if not check(len(pin["shapes"]) == 1, f"pin {name} has {len(pin['shapes'])} shapes"):
            continue
        layer, box = pin["shapes"][0]
        side, _ = pin_table.side_of(box, macro["size"])
        want_side, want_layer = expected_side(re.sub(r"\[\d+\]$", "", name))
        check(side == want_side, f"pin {name} is on the {side} edge, and the floorplan puts it on the {want_side}")
        check(layer == want_layer, f"pin {name} is on {layer}, and the floorplan puts it on {want_layer}")
    check(macro["pins"].get("VDD", {}).get("use") == "POWER", "the LEF has no VDD power pin")
    check(macro["pins"].get("VSS", {}).get("use") == "GROUND", "the LEF has no VSS ground pin")

    for layer in BLOCK_LAYERS:
        boxes = macro["obstructions"].get(layer, [])
        covered = any(b[0] <= 0.001 and b[1] <= 0.001 and b[2] >= width - 0.001 and b[3] >= height - 0.001
                      for b in boxes)
        check(covered, f"the LEF does not obstruct {layer} over the die")
    for layer in CHIP_LAYERS:
        check(layer not in macro["layers"], f"the LEF draws on {layer}, which belongs to the chip")
    unexpected = macro["layers"] - set(BLOCK_LAYERS)
    check(not unexpected, f"the LEF uses layers {sorted(unexpected)}")
    return widths(ports)


def check_gds(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if not check(DESIGN in tops, f"the GDS has no top cell {DESIGN} ({' '.join(tops[:5])})"):
        return
    box = layout.cell(DESIGN).dbbox()
    check(box.left >= -0.001 and box.bottom >= -0.001 and box.right <= DIE[0] + 0.001 and box.top <= DIE[1] + 0.001,
          f"the GDS spans {box}, outside the die")
    # TopMetal2 is GDS layer 134 in the kit's map
    shapes = sum(1 for index in layout.layer_indexes()
                 if layout.get_info(index).layer == 134
                 for _ in layout.cell(DESIGN).begin_shapes_rec(index).each())
    check(shapes == 0, f"the GDS has {shapes} shapes on TopMetal2")


def check_liberty(path, rtl):
    view = liberty_view(path)
    ports = {}
    for name, direction in view["pins"].items():
        ports[name] = direction
    compare(f"the Liberty view {os.path.basename(path)}", widths(ports), rtl)
    check(view["pg"] == {"VDD", "VSS"}, f"{path} has supply pins {sorted(view['pg'])}")
    check(view["area"] and abs(view["area"] - DIE[0] * DIE[1]) < 1.0,
          f"{path} gives an area of {view['area']} um2, not the die's")
    check(view["leakage"] and view["leakage"] > 0, f"{path} gives no leakage")
    check(view["clocks"] == {"core_clk", "cfg_clk"}, f"{path} has clock pins {sorted(view['clocks'])}")
    for clock in ("core_clk", "cfg_clk"):
        arcs = {kind for kind, _ in view["arcs"].get(clock, set())}
        check(arcs == {"min_clock_tree_path", "max_clock_tree_path"}, f"{path} has no insertion arcs on {clock}")

    # every budget port is timed against its own clock
    for name, direction in ports.items():
        base = re.sub(r"\[\d+\]$", "", name)
        clock = "cfg_clk" if base.startswith("reg_") else "core_clk"
        if not re.match(r"adc_|hop_|m_axis_|reg_", base):
            continue
        arcs = view["arcs"].get(name, set())
        if direction == "input":
            want = {("setup_rising", clock), ("hold_rising", clock)}
        else:
            want = {("rising_edge", clock)}
        check(arcs == want, f"{path}: {name} has arcs {sorted(arcs)}, not {sorted(want)}")


def compare(label, ports, rtl):
    for name in sorted(set(rtl) | set(ports)):
        if name not in ports:
            check(False, f"{label} has no port {name}")
        elif name not in rtl:
            check(False, f"{label} has a port {name} that the RTL top has not")
        else:
            check(ports[name] == rtl[name], f"{label}: {name} is {ports[name]}, and in the RTL top {rtl[name]}")


def write_wrapper(path, rtl):
    names = sorted(rtl)
    lines = [f"module {DESIGN}_wrapper ({', '.join(names)});"]
    for name in names:
        direction, width = rtl[name]
        bits = f" [{width - 1}:0]" if width > 1 else ""
        lines.append(f"  {direction}{bits} {name};")
    connections = ", ".join(f".{name}({name})" for name in names)
    lines.append(f"  {DESIGN} u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def session(environment, log):
    command = ["openroad", "-exit", "-no_init", "-threads", "1", "scripts/check_views.tcl"]
    with open(log, "w") as handle:
        result = subprocess.run(command, env={**os.environ, **environment}, stdout=handle,
                                stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def read_slacks(path):
    slacks = {}
    if not os.path.exists(path):
        return slacks
    with open(path) as handle:
        for line in handle:
            name, side, value = line.rstrip("\n").split("\t")
            slacks[(name, side)] = None if value == "none" else float(value)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--doc", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=\"LIBERTY ...\"")
    args = parser.parse_args()

    views = args.views
    work = os.path.join(views, "work", "check")
    os.makedirs(work, exist_ok=True)
    corners = dict(item.split("=", 1) for item in args.corner)
    files = {
        "gds": f"{views}/{DESIGN}.gds",
        "lef": f"{views}/{DESIGN}.lef",
        "netlist": f"{views}/{DESIGN}.v",
        "supplied": f"{views}/{DESIGN}.pg.v",
    }
    for corner in corners:
        files[f"lib {corner}"] = f"{views}/{DESIGN}_{corner}.lib"
        files[f"spef {corner}"] = f"{views}/{DESIGN}_{corner}.spef"
    for mode in ("func", "scan_shift"):
        files[f"sdc {mode}"] = f"{views}/{DESIGN}.{mode}.sdc"
    missing = [path for path in list(files.values()) + [args.odb, args.tech_lef] if not os.path.exists(path)]
    if missing:
        print(f"check_views: FAIL, missing {' '.join(missing)}")
        sys.exit(1)

    # ports against the RTL top
    rtl = rtl_ports(RTL_TOP)
    compare("the netlist", netlist_ports(files["netlist"]), rtl)
    supplied = netlist_ports(files["supplied"])
    for supply in ("VDD", "VSS"):
        check(supplied.pop(supply, None) == ("inout", 1), f"the netlist with supplies has no inout {supply}")
    compare("the netlist with supplies", supplied, rtl)
    compare("the LEF", check_lef(files["lef"]), rtl)
    for corner in corners:
        check_liberty(files[f"lib {corner}"], rtl)
    check_gds(files["gds"])

    # parasitics and constraints
    for corner in corners:
        with open(files[f"spef {corner}"]) as handle:
            head = handle.read(4096)
        check(f'*DESIGN "{DESIGN}"' in head, f"the {corner} SPEF is not of {DESIGN}")
    short = [corner.split("_")[0] for corner in corners]
    for mode in ("func", "scan_shift"):
        text = open(files[f"sdc {mode}"]).read()
        check(not re.search(r"^\s*source\b", text, flags=re.M), f"the {mode} SDC sources another file")
        check("/opt/" not in text, f"the {mode} SDC names an installed file")
        insertion = re.search(r"set insertion \{(.*?)\n\}", text, flags=re.S)
        if check(insertion, f"the {mode} SDC gives no insertion delay"):
            for corner in short:
                check(re.search(rf"^\s*{corner} \{{.*core_clk \{{[0-9. ]+\}}", insertion.group(1), flags=re.M),
                      f"the {mode} SDC gives no core_clk insertion at the {corner} corner")

    # the pin table in the integration notes
    table = pin_table.render(files["lef"])
    found = pin_table.section(open(args.doc).read())
    check(found and open(args.doc).read()[found[0]:found[1]] == table,
          f"the pin table in {args.doc} is not the LEF's (make pin-table)")

    # budget slack through the views against flat timing
    write_wrapper(f"{work}/wrapper.v", rtl)
    ports = []
    for name in sorted(set(rtl) - set(UNCHECKED)):
        direction, width = rtl[name]
        ports += [f"{name}[{bit}]" for bit in range(width)] if width > 1 else [name]
    jobs = []
    for corner, libs in corners.items():
        stdcell = libs.split()[0]
        common = {"ODB": args.odb, "SPEF": files[f"spef {corner}"], "LIBS": libs, "PORTS": " ".join(ports),
                  "CORNER": corner.split("_")[0]}
        for mode in ("func", "scan_shift"):
            jobs.append((f"flat_{mode}_{corner}", {**common, "ROLE": "flat", "MODE": mode}))
            jobs.append((f"standalone_{mode}_{corner}", {**common, "ROLE": "standalone", "SDC": files[f"sdc {mode}"]}))
        jobs.append((f"wrapper_{corner}", {
            "ROLE": "wrapper", "TECH_LEF": args.tech_lef, "LEF": files["lef"], "LIBS": stdcell,
            "MODEL": files[f"lib {corner}"], "WRAPPER": f"{work}/wrapper.v", "CORNER": corner.split("_")[0],
            "SDC": files["sdc func"], "PORTS": " ".join(ports)}))
    for name, environment in jobs:
        environment["OUT"] = f"{work}/{name}.tsv"
        if os.path.exists(environment["OUT"]):
            os.remove(environment["OUT"])
    with ThreadPoolExecutor(max_workers=4) as pool:
        codes = list(pool.map(lambda job: session(job[1], f"{work}/{job[0]}.log"), jobs))
    for (name, _), code in zip(jobs, codes):
        check(code == 0, f"the session {name} ended with status {code} ({work}/{name}.log)")

    for corner in corners:
        flat = read_slacks(f"{work}/flat_func_{corner}.tsv")

        # the Liberty view in a wrapper, against flat timing
        wrapped = read_slacks(f"{work}/wrapper_{corner}.tsv")
        worst = (0.0, None)
        for name in ports:
            for side in ("max", "min"):
                key = (name, side)
                check_name = f"{name} {'setup' if side == 'max' else 'hold'}"
                if not check(flat.get(key) is not None and wrapped.get(key) is not None,
                             f"{corner}: no {side} path through {name} in "
                             f"{'flat timing' if flat.get(key) is None else 'the views'}"):
                    continue
                difference = wrapped[key] - flat[key]
                check(abs(difference) <= TOLERANCE_NS,
                      f"{corner}: {check_name} slack {wrapped[key]:.4f} ns through the views, {flat[key]:.4f} ns flat")
                if abs(difference) > abs(worst[0]):
                    worst = (difference, check_name)
        print(f"check_views: {corner}, {len(ports)} ports through the views, largest difference "
              f"{worst[0]:+.4f} ns{f' at {worst[1]}' if worst[1] else ''}")

        # the integration constraints on the block's netlist, against its own
        for mode in ("func", "scan_shift"):
            reference = read_slacks(f"{work}/flat_{mode}_{corner}.tsv")
            standalone = read_slacks(f"{work}/standalone_{mode}_{corner}.tsv")
            compared = 0
            largest = 0.0
            for key in sorted(reference):
                if reference[key] is None or standalone.get(key) is None:
                    check(reference[key] is None and key in standalone and standalone[key] is None,
                          f"{corner}: {key[0]} {key[1]} is timed in only one of the {mode} constraints")
                    continue
                compared += 1
                largest = max(largest, abs(standalone[key] - reference[key]))
                check(abs(standalone[key] - reference[key]) <= SDC_TOLERANCE_NS,
                      f"{corner}: {key[0]} {key[1]} slack {standalone[key]:.4f} ns with the {mode} integration "
                      f"constraints, {reference[key]:.4f} ns with the block's")
            check(compared > 0, f"{corner}: no path compared in the {mode} mode")
            print(f"check_views: {corner}, {compared} slacks with the {mode} integration constraints, "
                  f"largest difference {largest:.4f} ns")

    if failures:
        for text in failures[:40]:
            print(f"  {text}")
        print(f"check_views: FAIL, {len(failures)} problems")
        sys.exit(1)
    print(f"check_views: PASS, ports, outline, pins and layers agree, {len(ports)} ports at "
          f"{len(corners)} corners are within {TOLERANCE_NS} ns of flat timing through the views, and the "
          f"integration constraints give the block's slack within {SDC_TOLERANCE_NS} ns")


if __name__ == "__main__":
    main()
