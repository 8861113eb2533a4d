#!/usr/bin/env python3
"""Per-layer wire resistance and capacitance fitted from a routed design.

Reads the routed DEF and the SPEF that extraction wrote for it, measures every signal net's wire
length on each layer and its via count on each cut layer, and fits the per-micron values that
reproduce the extracted totals by least squares. The result is printed as set_layer_rc commands
for the parasitics estimate of the placement and global-route stages.

usage: correlate_rc.py ROUTED.def EXTRACTED.spef [--tcl OUTPUT.tcl]
"""

import argparse
import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUTS = ["V1", "V2", "V3", "V4", "V5", "V6"]


def read_def(path):
    """Wire length per layer (um) and vias per cut layer, for each routed signal net."""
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
                nets[name] = {"length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(CUTS, 0), "use": "SIGNAL"}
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
                last = (x, y)
            via = re.search(r"\)\s+(VIA(\d)(\d)\S*)", rest)
            if via:
                cut = "V" + via.group(2)
                if cut in nets[name]["vias"]:
                    nets[name]["vias"][cut] += 1
    if units is None or not in_nets:
        sys.exit("correlate_rc: %s has no UNITS or NETS section" % path)
    return nets


def read_spef(path):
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
            elif line.startswith("*D_NET"):
                section = None
                words = line.split()
                net = names.get(words[1], words[1])
                totals[net] = [float(words[2]) * cap_scale, 0.0]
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("spef_file")
    parser.add_argument("--tcl")
    args = parser.parse_args()

    wires = read_def(args.def_file)
    extracted = {unescape(name): value for name, value in read_spef(args.spef_file).items()}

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
    if len(rows) < 1000:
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

    print("correlate_rc: %d signal nets, %d without extracted parasitics" % (len(rows), missing))
    print("layer  length_um  cap_pF_per_um  res_ohm_per_um")
    for index, layer in enumerate(LAYERS):
        print("%-5s  %9.0f  %13.4e  %14.4f" % (layer, matrix[:, index].sum(), cap_fit[index], res_fit[index]))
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


if __name__ == "__main__":
    main()
