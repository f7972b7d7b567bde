#!/usr/bin/env python3
import argparse
import collections
import re

import numpy

LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def routed_lengths(def_path):
    lengths = {}
    in_nets = False
    name = None
    lines = []
    for line in open(def_path):
        if line.startswith("NETS"):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        stripped = line.lstrip()
        if stripped.startswith("- "):
            name = stripped.split()[1]
            lines = []
        if name is None:
            continue
        lines.append(line)
        if not line.rstrip().endswith(";"):
            continue
        text = " ".join(lines)
        layer_length = collections.Counter()
        vias = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
            layer = segment.split()[0]
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                if previous:
                    layer_length[layer] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            words = re.sub(r"\([^)]*\)", " ", segment).split()[1:]
            vias += sum(1 for word in words if "via" in word.lower())
        if layer_length:
            lengths[name.replace("\\", "")] = (layer_length, vias)
        name = None
    return lengths


def spef_totals(spef_path):
    scale = 1.0
    names = {}
    capacitance = {}
    resistance = collections.Counter()
    section = None
    net = None
    for line in open(spef_path):
        if line.startswith("*C_UNIT"):
            value, unit = line.split()[1:3]
            scale = float(value) * {"PF": 1.0, "FF": 1e-3}[unit.upper()]
        elif line.startswith("*NAME_MAP"):
            section = "map"
        elif line.startswith("*D_NET"):
            fields = line.split()
            net = names.get(fields[1], fields[1]).replace("\\", "")
            capacitance[net] = float(fields[2]) * scale
            section = "net"
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
            section = None if line.startswith("*END") else "other"
        elif section == "map" and line.startswith("*"):
            fields = line.split()
            if len(fields) == 2:
                names[fields[0]] = fields[1]
        elif section == "res":
            fields = line.split()
            if len(fields) == 4:
                resistance[net] += float(fields[3])
    return capacitance, resistance


def main():
    parser = argparse.ArgumentParser(
        description="Least-squares wire capacitance and resistance per um of each routing layer, and the "
                    "resistance of a via, from a routed DEF and its typical-corner SPEF, in the units of "
                    "flow/layer_rc.tcl")
    parser.add_argument("def_path")
    parser.add_argument("spef_path", help="typical-corner SPEF")
    parser.add_argument("--min-length", type=float, default=20.0, help="shortest net used, um")
    args = parser.parse_args()

    lengths = routed_lengths(args.def_path)
    capacitance, resistance = spef_totals(args.spef_path)
    rows, caps, ohms = [], [], []
    for net, (layer_length, vias) in lengths.items():
        if net not in capacitance:
            continue
        row = [layer_length.get(layer, 0) / 1000.0 for layer in LAYERS]
        if sum(row) < args.min_length:
            continue
        rows.append(row + [vias])
        caps.append(capacitance[net])
        ohms.append(resistance[net])
    matrix = numpy.array(rows)
    caps = numpy.array(caps)
    ohms = numpy.array(ohms)

    cap_fit = numpy.linalg.lstsq(matrix[:, :len(LAYERS)], caps, rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, ohms, rcond=None)[0]
    error = numpy.abs(matrix[:, :len(LAYERS)] @ cap_fit - caps) / caps
    print(f"{len(caps)} nets, median capacitance error {100 * numpy.median(error):.1f}%")
    for layer, cap, res in zip(LAYERS, cap_fit, res_fit):
        print(f"{layer} capacitance {cap:.3e} pF/um resistance {res / 1000:.3e} kohm/um")
    print(f"via resistance {res_fit[-1] / 1000:.3e} kohm")


if __name__ == "__main__":
    main()
