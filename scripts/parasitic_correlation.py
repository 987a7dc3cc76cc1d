#!/usr/bin/env python3
import argparse
import json
import os
import re
import statistics
import sys
from pathlib import Path

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
VIAS = ["Via1", "Via2", "Via3", "Via4"]
CORNER_FACTORS = {"slow": 1.12, "fast": 0.88}
FLOW_FACTORS = {"slow": 1.12, "typ": 1.0, "fast": 0.88}
CLOCK_NET = re.compile(r"^(core_clk|cfg_clk|clock_|clknet_|clkbuf_)")


def fail(text):
    print(f"correlation: FAIL, {text}")
    sys.exit(1)


def readable(path):
    path = Path(path)
    if not path.is_file():
        fail(f"cannot read {path}")
    return path


def plain(name):
    return name.replace("\\", "")


# total capacitance (F) and summed resistance (ohm) of every net
def read_spef(path):
    units = {"PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}
    cap_unit = res_unit = None
    names = {}
    nets = {}
    net = None
    section = None
    with open(readable(path)) as spef:
        for line in spef:
            if section == "map" and line.startswith("*") and line[1:2].isdigit():
                number, name = line.split(maxsplit=1)
                names[number] = name.strip()
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*C_UNIT"):
                _, scale, unit = line.split()
                cap_unit = float(scale) * units[unit.upper()]
            elif line.startswith("*R_UNIT"):
                _, scale, unit = line.split()
                res_unit = float(scale) * units[unit.upper()]
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                net = [float(total) * cap_unit, 0.0]
                nets[plain(names.get(name, name))] = net
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line {line.strip()}")
                net[1] += float(fields[3]) * res_unit
    if cap_unit is None or res_unit is None or not nets:
        fail(f"{path}: no units or no nets")
    return nets


# report_wire_length -verbose table
def read_lengths(path):
    lengths = {}
    with open(readable(path)) as table:
        header = table.readline().split()
        columns = {name: index for index, name in enumerate(header)}
        if "#vias" not in columns:
            fail(f"{path}: no per-layer columns")
        for line in table:
            fields = line.split()
            if len(fields) != len(header):
                fail(f"{path}: unparsed line {line.strip()}")
            row = {"total": float(fields[columns["total_wl"]]), "vias": int(fields[columns["#vias"]])}
            for layer in LAYERS:
                row[layer] = float(fields[columns[f"{layer}_wl"]])
            lengths[plain(fields[1])] = row
    return lengths


def read_paths(path):
    text = readable(path).read_text()
    decoder = json.JSONDecoder()
    checks = []
    for match in re.finditer(r'^\{"checks"', text, re.M):
        document, _ = decoder.raw_decode(text, match.start())
        checks.extend(document["checks"])
    return checks


def read_endpoints(path):
    slacks = {}
    for line in readable(path).read_text().splitlines():
        endpoint, slack = line.split("\t")
        slacks[endpoint] = float(slack)
    return slacks


# wire delay from driver to load and the slew at the driver, in ps
def net_timing(checks, pairs):
    found = {}
    for check in checks:
        points = {plain(point["pin"]): point for point in check["source_path"]}
        for net, (driver, load) in pairs.items():
            if net in found or driver not in points or load not in points:
                continue
            found[net] = {
                "delay": (points[load]["arrival"] - points[driver]["arrival"]) * 1e12,
                "slew": points[driver]["slew"] * 1e12,
            }
    return found


def nnls(matrix, target):
    active = list(range(matrix.shape[1]))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, active], target, rcond=None)
        if (solution > 0).all():
            result = numpy.zeros(matrix.shape[1])
            result[active] = solution
            return result
        active.pop(int(numpy.argmin(solution)))


# per-um C (pF) and R (kohm) of each layer and R of a via cut, fitted to the
# sign-off nets with each net's error taken relative to its own value
def fit(nets, lengths, signoff):
    span = numpy.array([[lengths[net][layer] for layer in LAYERS] for net in nets])
    cuts = numpy.array([lengths[net]["vias"] for net in nets], dtype=float)
    capacitance = numpy.array([signoff[net][0] for net in nets]) / CORNER_FACTORS["slow"] * 1e12
    resistance = numpy.array([signoff[net][1] for net in nets]) / 1e3
    cap = nnls(span / capacitance[:, None], numpy.ones(len(nets)))
    res = nnls(numpy.column_stack([span, cuts]) / resistance[:, None], numpy.ones(len(nets)))
    return {"layers": {layer: (res[index], cap[index]) for index, layer in enumerate(LAYERS)}, "via": res[len(LAYERS)]}


def summary(values):
    values = [value for value in values if value is not None]
    if not values:
        return f"{'-':>7s}{'-':>7s}{0:4d}"
    return f"{statistics.median(values):7.3f}{statistics.fmean(values):7.3f}{len(values):4d}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--directory", required=True)
    parser.add_argument("--signoff-spef", nargs=2, required=True, metavar=("SLOW", "FAST"))
    parser.add_argument("--setrc", required=True, help="the platform's layer RC rules")
    parser.add_argument("--tags", nargs="+", default=["flow"], help="estimates to compare, the flow's first")
    parser.add_argument("--fit", choices=["route", "global"], default="route",
                        help="fit the proposal to detailed-route or global-route lengths")
    parser.add_argument("--propose", metavar="LAYER_RC")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    directory = Path(arguments.directory)
    corners = os.environ.get("CORNERS", "slow fast").split()
    if any(corner not in FLOW_FACTORS for corner in corners):
        fail(f"no wire capacitance factor for a corner of {corners}")

    pairs = {}
    slacks = {}
    for line in readable(directory / "nets.tsv").read_text().splitlines():
        net, driver, load, slack = line.split("\t")
        pairs[plain(net)] = (plain(driver), plain(load))
        slacks[plain(net)] = float(slack)

    signoff = dict(zip(CORNER_FACTORS, (read_spef(path) for path in arguments.signoff_spef)))
    global_lengths = read_lengths(directory / "flow_lengths.csv")
    route_lengths = read_lengths(directory / "signoff_lengths.csv")
    tags = arguments.tags
    estimates = {tag: {corner: read_spef(directory / f"{tag}_{corner}.spef") for corner in CORNER_FACTORS} for tag in tags}
    timing = {}
    endpoints = {}
    for tag in ["signoff"] + tags:
        timing[tag] = {corner: net_timing(read_paths(directory / f"{tag}.{corner}.json"), pairs) for corner in CORNER_FACTORS}
        endpoints[tag] = {corner: read_endpoints(directory / f"{tag}.{corner}.endpoints") for corner in CORNER_FACTORS}

    setrc = {}
    for line in readable(arguments.setrc).read_text().splitlines():
        match = re.match(r"set_layer_rc -(?:layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", line)
        if match:
            setrc[match.group(1)] = (float(match.group(2)), float(match.group(3) or 0))

    # signal nets routed in both databases
    fit_nets = [
        net for net in global_lengths
        if not CLOCK_NET.match(net) and net in signoff["slow"] and net in route_lengths
        and global_lengths[net]["total"] > 0 and route_lengths[net]["total"] > 0
        and signoff["slow"][net][0] > 0 and signoff["slow"][net][1] > 0
    ]
    extracted = fit(fit_nets, route_lengths, signoff["slow"])
    proposal = fit(fit_nets, global_lengths if arguments.fit == "global" else route_lengths, signoff["slow"])

    if arguments.propose:
        with open(arguments.propose, "w") as rules:
            rules.write("# generated by scripts/parasitic_correlation.py --propose from a fit of sign-off's\n"
                        f"# extraction {arguments.signoff_spef[0]}; wire capacitance times "
                        f"{', '.join(f'{FLOW_FACTORS[corner]} {corner}' for corner in corners)}\n")
            for corner in corners:
                factor = FLOW_FACTORS[corner]
                for layer, (res, cap) in proposal["layers"].items():
                    rules.write(f"set_layer_rc -layer {layer} -resistance {res:.5e} -capacitance {cap * factor:.5e} -corner {corner}\n")
                for via in VIAS:
                    rules.write(f"set_layer_rc -via {via} -resistance {proposal['via']:.5e} -corner {corner}\n")

    # per net ratios, sign-off over estimate
    rows = []
    for net in pairs:
        row = {"net": net, "slack": slacks[net],
               "layer": max(LAYERS, key=lambda layer: route_lengths.get(net, {}).get(layer, 0)),
               "route_um": route_lengths.get(net, {}).get("total"),
               "global_um": global_lengths.get(net, {}).get("total")}
        for tag in tags:
            for corner in CORNER_FACTORS:
                reference = signoff[corner].get(net)
                estimate = estimates[tag][corner].get(net)
                ours = timing["signoff"][corner].get(net)
                theirs = timing[tag][corner].get(net)
                valid = reference and estimate
                row[f"cap_{tag}_{corner}"] = reference[0] / estimate[0] if valid and estimate[0] > 0 else None
                row[f"res_{tag}_{corner}"] = reference[1] / estimate[1] if valid and estimate[1] > 0 else None
                # a wire delay under 0.5 ps gives no useful ratio
                valid = ours and theirs and theirs["delay"] > 0.5
                row[f"delay_{tag}_{corner}"] = ours["delay"] / theirs["delay"] if valid else None
                row[f"slew_{tag}_{corner}"] = ours["slew"] / theirs["slew"] if ours and theirs else None
        rows.append(row)

    with open(directory / "correlation_nets.tsv", "w") as table:
        table.write("\t".join(rows[0]) + "\n")
        for row in rows:
            cells = ["-" if value is None else f"{value:.4g}" if isinstance(value, float) else str(value) for value in row.values()]
            table.write("\t".join(cells) + "\n")

    if not arguments.report:
        return
    lines = []
    global_names = set(global_lengths)
    route_names = set(route_lengths)
    lines.append(f"nets in the global-route database {len(global_names)}, in the final one {len(route_names)}, "
                 f"in both {len(global_names & route_names)}")
    missing = [net for net in pairs if any(net not in estimates[tag]["slow"] or net not in timing[tag]["slow"] for tag in tags)]
    lines.append(f"selected nets {len(pairs)}, missing from an estimate or its timing {len(missing)} {' '.join(missing[:5])}")
    lines.append(f"fit over {len(fit_nets)} signal nets, proposal fitted to {'detailed' if arguments.fit == 'route' else 'global'}-route lengths")
    lines.append("")
    lines.append("per um and per cut, nominal (the flow multiplies C by 1.12 slow, 0.88 fast)")
    lines.append(f"{'layer':8s}{'R flow':>12s}{'R sign-off':>12s}{'R proposed':>12s}{'C flow':>12s}{'C sign-off':>12s}{'C proposed':>12s}")
    for layer in LAYERS:
        flow_res, flow_cap = setrc.get(layer, (float("nan"), float("nan")))
        route_res, route_cap = extracted["layers"][layer]
        res, cap = proposal["layers"][layer]
        lines.append(f"{layer:8s}{flow_res:12.3e}{route_res:12.3e}{res:12.3e}{flow_cap:12.3e}{route_cap:12.3e}{cap:12.3e}")
    lines.append(f"{'Via1-4':8s}{setrc.get('Via1', (float('nan'), 0))[0]:12.3e}{extracted['via']:12.3e}{proposal['via']:12.3e}")
    lines.append("(R in kohm, C in pF; sign-off fitted to the detailed route's lengths)")
    lines.append("")
    header = f"{'':12s}{'':7s}" + "".join(f"{tag:>9s} median  mean   n" for tag in tags)
    groups = [("all", rows)] + [(layer, [row for row in rows if row["layer"] == layer]) for layer in LAYERS]
    for title, subset in groups:
        lines.append(f"ratio sign-off / estimate, {'all selected nets' if title == 'all' else 'dominant ' + title} ({len(subset)} nets)")
        lines.append(header)
        for quantity in ["cap", "res", "delay", "slew"]:
            for corner in CORNER_FACTORS:
                cells = "".join(f"{'':9s}{summary([row[f'{quantity}_{tag}_{corner}'] for row in subset])}" for tag in tags)
                lines.append(f"{quantity:12s}{corner:7s}{cells}")
        lines.append("")
    lines.append("setup slack per endpoint, estimate against sign-off (ns)")
    lines.append(f"{'':12s}{'corner':7s}{'wns':>8s}{'tns':>9s}{'fails':>6s}{'diff median':>12s}{'mean':>8s}{'abs p90':>8s}{'r':>7s}{'n':>7s}")
    for corner in CORNER_FACTORS:
        reference = endpoints["signoff"][corner]
        for tag in ["signoff"] + tags:
            ours = endpoints[tag][corner]
            common = sorted(set(ours) & set(reference))
            difference = numpy.array([ours[name] - reference[name] for name in common])
            values = numpy.array(list(ours.values()))
            coefficient = numpy.corrcoef([ours[name] for name in common], [reference[name] for name in common])[0, 1]
            lines.append(f"{tag:12s}{corner:7s}{values.min():8.3f}{values[values < 0].sum():9.2f}{(values < 0).sum():6d}"
                         f"{numpy.median(difference):12.3f}{difference.mean():8.3f}{numpy.percentile(abs(difference), 90):8.3f}"
                         f"{coefficient:7.3f}{len(common):7d}")
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
