#!/usr/bin/env python3
"""Wire resistance and capacitance of the global-route estimate against extraction.

fit      fits each layer's resistance and capacitance per micron to the extracted totals of every
         signal net, or of the nets on the given paths, from its routed length on each layer and its vias
scale    writes the platform's layer table with resistance and capacitance factors
compare  gives the mean, 10% to 90% range and mean size of the estimate's slack error on the worst
         endpoints of extraction and of the estimate, from the endpoint lists of
         scripts/correlate_paths.tcl
nets     compares each net's extracted wire capacitance and resistance with the estimate's, by
         length, by layer and inside named boxes of the layout
stages   splits each endpoint's slack error into clock and data, and the data into stages, from
         the path reports of scripts/correlate_paths.tcl, with each net's extracted and estimated
         wire when the SPEF files are given

usage: correlate_rc.py fit ROUTED.def EXTRACTED.spef [--tcl OUTPUT.tcl] [--paths PATHS.json] [--platform PLATFORM_RC.tcl]
       correlate_rc.py scale PLATFORM_RC.tcl --resistance R --capacitance C [--layer M3=R,C] [--via R]
       correlate_rc.py compare EXTRACTED_all.txt ESTIMATE_all.txt ... [--count COUNT]
       correlate_rc.py nets ROUTED.def EXTRACTED.spef ESTIMATE.spef [--region NAME=LEFT,BOTTOM,RIGHT,TOP]
       correlate_rc.py stages EXTRACTED.json ESTIMATE.json [--def ROUTED.def]
                              [--extracted-spef SPEF] [--estimate-spef SPEF] [--nets COUNT]
"""

import argparse
import json
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def overlap(start, end, low, high):
    return max(0.0, min(max(start, end), high) - max(min(start, end), low))


def read_def(path, wanted=None, regions=()):
    """Wire length per layer (um) and vias per cut layer, for each routed signal net, and the length
    inside each of the named boxes (um, disjoint) on each layer."""
    nets = {}
    units = None
    in_nets = False
    name = None
    layer = None
    last = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(path) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
                continue
            if not in_nets:
                if re.match(r"NETS \d+", line):
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                if wanted is not None and unescape(name) not in wanted:
                    name = None
                    continue
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0), "use": "SIGNAL",
                              "regions": {region[0]: dict.fromkeys(LAYERS, 0.0) for region in regions}}
                continue
            if name is None:
                continue
            if "+ USE" in text:
                nets[name]["use"] = text.split("+ USE")[1].split()[0]
            match = re.match(r"(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)\s+(.*)", text)
            if not match:
                continue
            layer = match.group(1)
            rest = match.group(2)
            if "RECT" in rest or "VIRTUAL" in rest:
                continue
            last = None
            for x, y in point.findall(rest):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                if last is not None and layer in nets[name]["length"]:
                    nets[name]["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                    for region, left, bottom, right, top in regions:
                        if y == last[1] and bottom <= y / units <= top:
                            inside = overlap(last[0] / units, x / units, left, right)
                        elif x == last[0] and left <= x / units <= right:
                            inside = overlap(last[1] / units, y / units, bottom, top)
                        else:
                            inside = 0.0
                        nets[name]["regions"][region][layer] += inside
                last = (x, y)
            via = re.search(r"\)\s+(VIA(\d)(\d)\S*)", rest)
            if via:
                cut = "V" + via.group(2)
                if cut in nets[name]["vias"]:
                    nets[name]["vias"][cut] += 1
    if units is None or not in_nets:
        sys.exit("correlate_rc: %s has no UNITS or NETS section" % path)
    return nets


def read_spef(path, wanted=None):
    """Total capacitance (pF) and summed resistance (ohm) of each net."""
    names = {}
    totals = {}
    cap_scale = None
    res_scale = None
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                cap_scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit]
            elif line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                res_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                net = unescape(names.get(words[1], words[1]))
                if wanted is not None and net not in wanted:
                    net = None
                    continue
                totals[net] = [float(words[2]) * cap_scale, 0.0]
            elif net is None and section not in ("map", None):
                continue
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN"):
                section = "other"
            elif line.startswith("*END"):
                section = None
            elif section == "map":
                words = line.split()
                if len(words) == 2:
                    names[words[0]] = words[1]
            elif section == "res":
                words = line.split()
                if len(words) == 4:
                    totals[net][1] += float(words[3]) * res_scale
    if cap_scale is None or res_scale is None or not totals:
        sys.exit("correlate_rc: %s has no units or nets" % path)
    return totals


def unescape(name):
    return name.replace("\\", "")


def fit(args):
    wanted = None
    if args.paths:
        wanted = {point["net"] for check in read_paths(args.paths).values()
                  for point in check["source_path"] if "net" in point}
    wires = read_def(args.def_file, wanted)
    extracted = read_spef(args.spef_file, wanted)

    rows = []
    caps = []
    resistances = []
    missing = 0
    for name, net in wires.items():
        if net["use"] != "SIGNAL":
            continue
        key = unescape(name)
        if key not in extracted:
            missing += 1
            continue
        lengths = [net["length"][layer] for layer in LAYERS]
        if sum(lengths) < 1.0:
            continue
        rows.append(lengths + [net["vias"][cut] for cut in CUTS])
        caps.append(extracted[key][0])
        resistances.append(extracted[key][1])
    if len(rows) < (100 if wanted else 1000):
        sys.exit("correlate_rc: only %d nets matched between the DEF and the SPEF (%d missing)" % (len(rows), missing))
    matrix = numpy.array(rows)
    caps = numpy.array(caps)
    resistances = numpy.array(resistances)
    layer_count = len(LAYERS)

    # capacitance per micron of each layer, with a constant per via
    cap_fit, _, _, _ = numpy.linalg.lstsq(matrix, caps, rcond=None)
    # resistance per micron of each layer and per cut
    res_fit, _, _, _ = numpy.linalg.lstsq(matrix, resistances, rcond=None)

    def spread(fit, values):
        model = matrix @ fit
        ratio = model / numpy.maximum(values, 1e-18)
        return numpy.median(ratio), numpy.percentile(ratio, 5), numpy.percentile(ratio, 95)

    # the platform's table in kohm and fF per micron, for the factors against it
    platform = {}
    if args.platform:
        with open(args.platform) as handle:
            for line in handle:
                match = re.match(r"set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)", line)
                if match:
                    platform[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)) * 1e-3)

    print("correlate_rc: %d signal nets, %d without extracted parasitics" % (len(rows), missing))
    print("layer  length_um  cap_pF_per_um  res_ohm_per_um" + ("  cap_factor  res_factor" if platform else ""))
    for index, layer in enumerate(LAYERS):
        text = "%-5s  %9.0f  %13.4e  %14.4f" % (layer, matrix[:, index].sum(), cap_fit[index], res_fit[index])
        if layer in platform:
            text += "  %10.2f  %10.2f" % (cap_fit[index] / platform[layer][1], res_fit[index] / platform[layer][0])
        print(text)
    for index, cut in enumerate(CUTS):
        print("%-5s  %9d vias  cap %.3e pF  res %.3f ohm" % (cut, matrix[:, layer_count + index].sum(),
                                                           cap_fit[layer_count + index], res_fit[layer_count + index]))
    print("capacitance fit: median ratio %.3f, 5%% %.3f, 95%% %.3f" % spread(cap_fit, caps))
    print("resistance fit: median ratio %.3f, 5%% %.3f, 95%% %.3f" % spread(res_fit, resistances))

    for index, layer in enumerate(LAYERS):
        if cap_fit[index] <= 0 or res_fit[index] <= 0:
            sys.exit("correlate_rc: %s fitted to a value that is not positive" % layer)

    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write("# generated by scripts/correlate_rc.py from %s and %s\n" % (args.def_file, args.spef_file))
            for index, layer in enumerate(LAYERS):
                # kohm and fF per micron, the Liberty units of the platform's own table
                handle.write("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e\n"
                             % (layer, res_fit[index] / 1e3, cap_fit[index] * 1e3))
            for index, cut in enumerate(CUTS):
                if res_fit[layer_count + index] > 0:
                    handle.write("set_layer_rc -via %s -resistance %.5e\n" % (cut, res_fit[layer_count + index] / 1e3))


def scale(args):
    factors = {layer: (args.resistance, args.capacitance) for layer in LAYERS}
    for item in args.layer:
        match = re.fullmatch(r"(M[2-7])=([0-9.]+),([0-9.]+)", item)
        if not match:
            sys.exit("correlate_rc: --layer takes LAYER=R,C, not %s" % item)
        factors[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    lines = []
    with open(args.platform) as handle:
        for line in handle:
            layer = re.match(r"set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)", line)
            via = re.match(r"set_layer_rc -via (V[1-6]) -resistance (\S+)", line)
            if layer:
                name = layer.group(1)
                lines.append("set_layer_rc -layer %s -resistance %.5e -capacitance %.5e"
                             % (name, float(layer.group(2)) * factors[name][0], float(layer.group(3)) * factors[name][1]))
            elif via and args.via != 1.0:
                lines.append("set_layer_rc -via %s -resistance %.5e" % (via.group(1), float(via.group(2)) * args.via))
    if len([line for line in lines if "-layer" in line]) != len(LAYERS):
        sys.exit("correlate_rc: %s does not give every layer from M2 to M7" % args.platform)
    print("# generated by scripts/correlate_rc.py scale from %s" % args.platform)
    print("\n".join(lines))


def nets(args):
    regions = []
    for item in args.region:
        match = re.fullmatch(r"(\w+)=([0-9.]+),([0-9.]+),([0-9.]+),([0-9.]+)", item)
        if not match:
            sys.exit("correlate_rc: --region takes NAME=LEFT,BOTTOM,RIGHT,TOP in um, not %s" % item)
        regions.append((match.group(1),) + tuple(float(match.group(index)) for index in range(2, 6)))
    wires = {unescape(name): net for name, net in read_def(args.routed_def, regions=regions).items()
             if net["use"] in ("SIGNAL", "CLOCK")}
    extracted = read_spef(args.extracted_spef)
    estimate = read_spef(args.estimate_spef)
    names = [name for name in wires if name in extracted and name in estimate and estimate[name][0] > 0]
    if len(names) < 1000:
        sys.exit("correlate_rc: only %d nets are in the DEF and both SPEF files" % len(names))

    lengths = numpy.array([[wires[name]["length"][layer] for layer in LAYERS] for name in names])
    total = lengths.sum(axis=1)
    cap = numpy.array([[extracted[name][0], estimate[name][0]] for name in names]) * 1e3
    res = numpy.array([[extracted[name][1], estimate[name][1]] for name in names])
    cap_ratio = cap[:, 0] / cap[:, 1]
    res_ratio = res[:, 0] / numpy.maximum(res[:, 1], 1e-9)
    clock = numpy.array([wires[name]["use"] == "CLOCK" for name in names])

    def line(label, chosen):
        if chosen.sum() < args.least:
            return
        ratio = cap_ratio[chosen]
        print("%-28s %6d %7.3f %7.3f %7.3f %8.3f %8.3f %8.3f" % (
            label, chosen.sum(), numpy.median(ratio), numpy.percentile(ratio, 10), numpy.percentile(ratio, 90),
            cap[chosen, 0].sum() / total[chosen].sum(), cap[chosen, 1].sum() / total[chosen].sum(),
            numpy.median(res_ratio[chosen])))

    print("correlate_rc: %d signal and %d clock nets in the DEF and both SPEF files" % ((~clock).sum(), clock.sum()))
    print("%-28s %6s %7s %7s %7s %8s %8s %8s" % ("nets", "count", "C x/e", "10%", "90%", "x fF/um", "e fF/um", "R x/e"))
    print("(C x/e: extracted over estimated wire capacitance of each net, median; R x/e likewise)")
    line("clock nets", clock)
    print("clock nets: %.0f fF extracted, %.0f fF estimated" % (cap[clock, 0].sum(), cap[clock, 1].sum()))
    bounds = [0, 5, 10, 20, 40, 80, 1e9]
    for low, high in zip(bounds, bounds[1:]):
        line("%g to %g um" % (low, high) if high < 1e9 else "over %g um" % low, ~clock & (total >= low) & (total < high))
    long_nets = ~clock & (total >= args.long)
    for index, layer in enumerate(LAYERS):
        line("over %g um, %.0f%% on %s" % (args.long, 100 * args.share, layer), long_nets & (lengths[:, index] >= args.share * total))
    inside_any = numpy.zeros(len(names))
    for region, _, _, _, _ in regions:
        inside = numpy.array([[wires[name]["regions"][region][layer] for layer in LAYERS] for name in names])
        inside_any += inside.sum(axis=1)
        within = long_nets & (inside.sum(axis=1) >= args.share * total)
        line("over %g um, %.0f%% in %s" % (args.long, 100 * args.share, region), within)
        for index, layer in enumerate(LAYERS):
            line("  %s, %.0f%% on %s" % (region, 100 * args.share, layer), within & (lengths[:, index] >= args.share * total))
    if regions:
        line("over %g um, %.0f%% elsewhere" % (args.long, 100 * args.share), long_nets & (total - inside_any >= args.share * total))


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 2:
                sys.exit("correlate_rc: %s has a line that is not PIN SLACK" % path)
            slacks[words[0]] = float(words[1])
    if not slacks:
        sys.exit("correlate_rc: %s lists no endpoint" % path)
    return slacks


def compare(args):
    extracted = read_slacks(args.extracted)
    print("estimate - extracted slack (ps) on the %d worst endpoints of each" % args.count)
    print("%-32s %-9s %8s %8s %8s %8s   %s" % ("estimate", "worst of", "mean", "10%", "90%", "mean|d|",
                                               "worst estimate (extracted there)"))
    for path in args.estimates:
        estimate = read_slacks(path)
        missing = [pin for pin in extracted if pin not in estimate]
        if missing:
            sys.exit("correlate_rc: %d endpoints of %s are not in %s, %s first" % (len(missing), args.extracted, path, missing[0]))
        label = re.sub(r"_all\.txt$", "", path.split("/")[-1])
        worst = min(estimate, key=estimate.get)
        for basis, slacks in (("extracted", extracted), ("estimate", estimate)):
            pins = sorted(slacks, key=slacks.get)[:args.count]
            difference = numpy.array([estimate[pin] - extracted[pin] for pin in pins])
            print("%-32s %-9s %+8.1f %+8.1f %+8.1f %8.1f   %+.1f (%+.1f)" % (
                label, basis, difference.mean(), numpy.percentile(difference, 10), numpy.percentile(difference, 90),
                numpy.abs(difference).mean(), estimate[worst], extracted[worst]))


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    # the timer's warnings can come ahead of the report
    start = text.find("{")
    if start < 0:
        sys.exit("correlate_rc: %s holds no path report" % path)
    paths = {}
    for check in json.loads(text[start:])["checks"]:
        paths[check["endpoint"]] = check
    return paths


def stages(args):
    extracted = read_paths(args.extracted)
    estimate = read_paths(args.estimate)
    common = [name for name in extracted if name in estimate]
    if len(common) < len(extracted):
        sys.exit("correlate_rc: %d endpoints of %s are not in %s" % (len(extracted) - len(common), args.extracted, args.estimate))
    picosecond = 1e12

    # a path from a port is launched at the port's arrival, which follows the clock of the
    # register that its input delay refers to
    def parts(check):
        if check.get("source_clock_path"):
            launch = check["source_clock_path"][-1]["arrival"]
        else:
            launch = check["source_path"][0]["arrival"]
        capture = check["target_clock_path"][-1]["arrival"] if check.get("target_clock_path") else 0.0
        return {"launch": launch, "data": check["data_arrival_time"] - launch, "capture": capture,
                "crpr": check.get("crpr", 0.0), "margin": check.get("margin", 0.0), "slack": check["slack"]}

    # slack error = capture + crpr - margin - launch - data, each as estimate - extracted; for hold
    # the signs of the clock and data terms turn over
    sign = 1.0 if extracted[common[0]]["path_type"] == "max" else -1.0
    keys = ("slack", "launch", "data", "capture", "crpr", "margin")
    totals = {start: {key: [] for key in keys} for start in ("all", "registers", "ports")}
    nets = {}
    same = 0
    for name in common:
        before = parts(extracted[name])
        after = parts(estimate[name])
        start = "registers" if extracted[name].get("source_clock_path") else "ports"
        for key in keys:
            for group in ("all", start):
                totals[group][key].append((after[key] - before[key]) * picosecond)

        # the data path stage by stage, where both sessions took the same pins
        pins_before = [point["pin"] for point in extracted[name]["source_path"]]
        pins_after = [point["pin"] for point in estimate[name]["source_path"]]
        if pins_before != pins_after:
            continue
        same += 1
        points_before = extracted[name]["source_path"]
        points_after = estimate[name]["source_path"]
        for index in range(1, len(points_before)):
            point = points_before[index]
            if "net" not in point or point.get("capacitance") is not None:
                continue
            # a load pin: its stage is the driver's cell delay and the wire up to it
            driver = index - 1
            while driver > 0 and points_before[driver].get("net") != point["net"]:
                driver -= 1
            # the first stage starts at the launch register's clock pin
            if driver > 0:
                stage_before = point["arrival"] - points_before[driver - 1]["arrival"]
                stage_after = points_after[index]["arrival"] - points_after[driver - 1]["arrival"]
            else:
                stage_before = point["arrival"] - parts(extracted[name])["launch"]
                stage_after = points_after[index]["arrival"] - parts(estimate[name])["launch"]
            wire_before = point["arrival"] - points_before[driver]["arrival"]
            wire_after = points_after[index]["arrival"] - points_after[driver]["arrival"]
            entry = nets.setdefault(point["net"], {"paths": 0, "stage": [], "wire": [], "extracted": [],
                                                   "driver": points_before[driver]["cell"],
                                                   "fanout": points_before[driver].get("fanout", 0),
                                                   "span": abs(point["x"] - points_before[driver]["x"])
                                                   + abs(point["y"] - points_before[driver]["y"])})
            entry["paths"] += 1
            entry["stage"].append((stage_after - stage_before) * picosecond)
            entry["wire"].append((wire_after - wire_before) * picosecond)
            entry["extracted"].append(stage_before * picosecond)

    print("correlate_rc: %d endpoints, %d with the same data pins in both" % (len(common), same))
    print("part      mean     10%%     90%%   (estimate - extracted, ps; slack = %s)" %
          ("capture + crpr - margin - launch - data" if sign > 0 else "launch + data - capture - crpr - margin"))
    for group, parts_of_group in totals.items():
        if not parts_of_group["slack"]:
            continue
        print("paths from %s: %d" % (group, len(parts_of_group["slack"])) if group != "all" else "all paths: %d" % len(common))
        for key, values in parts_of_group.items():
            values = numpy.array(values)
            print("%-7s %+7.1f %+7.1f %+7.1f" % (key, values.mean(), numpy.percentile(values, 10), numpy.percentile(values, 90)))

    wanted = set(nets)
    lengths = {unescape(name): net for name, net in read_def(args.routed_def, wanted).items()} if args.routed_def else {}
    parasitics = {}
    for label, path in (("extracted", args.extracted_spef), ("estimate", args.estimate_spef)):
        if path:
            parasitics[label] = read_spef(path, wanted)

    ordered = sorted(nets.items(), key=lambda item: -abs(numpy.mean(item[1]["stage"])))
    print("%-44s %5s %7s %7s %7s %6s %-22s %s" % ("net", "paths", "stage", "d_stage", "d_wire", "span", "driver",
                                               "C ext/est fF, R ext/est ohm, routed um M2..M7, vias"))
    for name, entry in ordered[:args.nets]:
        text = ""
        if "extracted" in parasitics and name in parasitics["extracted"]:
            text += "C %.1f" % (parasitics["extracted"][name][0] * 1e3)
            if "estimate" in parasitics and name in parasitics["estimate"]:
                text += "/%.1f" % (parasitics["estimate"][name][0] * 1e3)
            text += " R %.0f" % parasitics["extracted"][name][1]
            if "estimate" in parasitics and name in parasitics["estimate"]:
                text += "/%.0f" % parasitics["estimate"][name][1]
        if name in lengths:
            text += " L " + " ".join("%.0f" % lengths[name]["length"][layer] for layer in LAYERS)
            text += " v %d" % sum(lengths[name]["vias"].values())
        print("%-44s %5d %7.1f %+7.1f %+7.1f %6.1f %-22s %s" % (
            name[:44], entry["paths"], numpy.mean(entry["extracted"]), numpy.mean(entry["stage"]),
            numpy.mean(entry["wire"]), entry["span"] * 1e6, entry["driver"][:22], text))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("fit")
    command.add_argument("def_file")
    command.add_argument("spef_file")
    command.add_argument("--tcl")
    command.add_argument("--paths")
    command.add_argument("--platform")
    command.set_defaults(run=fit)

    command = commands.add_parser("scale")
    command.add_argument("platform")
    command.add_argument("--resistance", type=float, required=True)
    command.add_argument("--capacitance", type=float, required=True)
    command.add_argument("--layer", action="append", default=[])
    command.add_argument("--via", type=float, default=1.0)
    command.set_defaults(run=scale)

    command = commands.add_parser("compare")
    command.add_argument("extracted")
    command.add_argument("estimates", nargs="+")
    command.add_argument("--count", type=int, default=100)
    command.set_defaults(run=compare)

    command = commands.add_parser("nets")
    command.add_argument("routed_def")
    command.add_argument("extracted_spef")
    command.add_argument("estimate_spef")
    command.add_argument("--region", action="append", default=[])
    command.add_argument("--long", type=float, default=20.0)
    command.add_argument("--share", type=float, default=0.7)
    command.add_argument("--least", type=int, default=20)
    command.set_defaults(run=nets)

    command = commands.add_parser("stages")
    command.add_argument("extracted")
    command.add_argument("estimate")
    command.add_argument("--def", dest="routed_def")
    command.add_argument("--extracted-spef")
    command.add_argument("--estimate-spef")
    command.add_argument("--nets", type=int, default=30)
    command.set_defaults(run=stages)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
