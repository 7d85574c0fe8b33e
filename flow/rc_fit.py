#!/usr/bin/env python3
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(path):
    nets = {}
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    section = text[text.index("\nNETS "):text.index("END NETS")]
    for record in re.split(r"\n\s*- ", section)[1:]:
        name = record.split(None, 1)[0]
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            words = segment.split()
            if not words or words[0] not in lengths:
                continue
            points = []
            last = None
            for x, y in POINT.findall(segment):
                x = last[0] if x == "*" else float(x)
                y = last[1] if y == "*" else float(y)
                last = (x, y)
                points.append(last)
            for first, second in zip(points, points[1:]):
                lengths[words[0]] += (abs(second[0] - first[0]) + abs(second[1] - first[1])) / units
            tail = segment.rsplit(")", 1)[-1].split()
            if tail and not tail[0].startswith("RECT"):
                vias += 1
        nets[name.replace("\\", "")] = (lengths, vias)
    return nets


def extracted(path):
    nets = {}
    names = {}
    unit = 1.0
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                unit = float(line.split()[1])
            elif line.startswith("*") and line[1:2].isdigit() and current is None and not nets:
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "").replace("|", "/")
            elif line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = names.get(key, key)
                nets[current] = [float(cap) * unit, 0.0]
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif current and line.startswith("*"):
                section = None
            elif current and section == "res" and line.strip():
                nets[current][1] += float(line.split()[-1])
    return nets


# The SPEF's capacitance unit carries the corner's scaling into the fit, and vias share one
# resistance a cut because every via layer has the same figure in the technology LEF.
def main():
    if len(sys.argv) != 3:
        sys.exit("usage: rc_fit.py ROUTED.def EXTRACTED.spef")
    routes = routed_lengths(sys.argv[1])
    parasitics = extracted(sys.argv[2])
    rows, caps, resistances = [], [], []
    for name, (lengths, vias) in routes.items():
        if name not in parasitics or sum(lengths.values()) < 5.0:
            continue
        rows.append([lengths[layer] for layer in LAYERS] + [vias])
        caps.append(parasitics[name][0])
        resistances.append(parasitics[name][1])
    if len(rows) < 1000:
        sys.exit(f"only {len(rows)} nets matched between the DEF and the SPEF")
    matrix = numpy.array(rows)
    used = [index for index in range(len(LAYERS)) if matrix[:, index].sum() > 1000.0]
    lengths_only = matrix[:, used]
    cap_fit = numpy.linalg.lstsq(lengths_only, numpy.array(caps), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix[:, used + [len(LAYERS)]], numpy.array(resistances), rcond=None)[0]
    predicted = lengths_only @ cap_fit
    error = numpy.abs(predicted - caps).sum() / numpy.sum(caps)
    print(f"# {len(rows)} nets, capacitance fit off by {100 * error:.1f}% of the total")
    for position, index in enumerate(used):
        layer = LAYERS[index]
        share = matrix[:, index].sum() / matrix[:, :len(LAYERS)].sum()
        print(f"set_layer_rc -layer {layer} -resistance {res_fit[position] / 1e3:.5E} "
              f"-capacitance {cap_fit[position]:.5E}   ;# {100 * share:.1f}% of the wire")
    for layer, cut in zip(("Via1", "Via2", "Via3", "Via4", "TopVia1"), LAYERS[1:]):
        if LAYERS.index(cut) in used:
            print(f"set_layer_rc -via {layer} -resistance {res_fit[-1] / 1e3:.5E}")
    total = matrix[:, :len(LAYERS)].sum(axis=1)
    wire_cap = numpy.dot(total, caps) / numpy.dot(total, total)
    wire_res = numpy.dot(total, resistances) / numpy.dot(total, total)
    print(f"set_wire_rc -signal -resistance {wire_res / 1e3:.5E} -capacitance {wire_cap:.5E}")


if __name__ == "__main__":
    main()
