"""Per-layer wire capacitance and resistance of a routed layout, fitted to its extraction.

python3 scripts/wire_rc_fit.py DEF SPEF PATTERN: for every net whose name matches PATTERN, the
routed length on each layer comes from the DEF and the total capacitance and resistance from the
SPEF. A least-squares fit over the nets gives each layer's capacitance and resistance per micron,
printed beside the values that the flow's estimates use (the platform's setRC.tcl).
"""

import re
import sys

import numpy

SET_RC = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}

SEGMENT = re.compile(r"(?:ROUTED|NEW)\s+(M\d)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)\s+\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def routed_lengths(path, pattern):
    lengths = {}
    micron = 1000.0
    net = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                micron = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            match = re.match(r"^\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                net = name if re.search(pattern, name) else None
                if net:
                    lengths[net] = {}
                continue
            if net is None:
                continue
            match = SEGMENT.search(line)
            if not match:
                continue
            layer, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = (abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))) / micron
            lengths[net][layer] = lengths[net].get(layer, 0.0) + length
    return lengths


def spef_totals(path):
    names = {}
    caps = {}
    resistances = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                match = re.match(r"^(\*\d+)\s+(\S+)", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                net = names.get(key, key).replace("\\", "")
                caps[net] = float(cap) * 1000.0
                resistances[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3]) / 1000.0
    return caps, resistances


def main():
    def_path, spef_path, pattern = sys.argv[1:4]
    lengths = routed_lengths(def_path, pattern)
    caps, resistances = spef_totals(spef_path)
    layers = sorted({layer for per_layer in lengths.values() for layer in per_layer if layer in SET_RC})
    rows = []
    cap_values = []
    res_values = []
    for name, per_layer in lengths.items():
        key = name.replace("\\", "")
        if key not in caps:
            continue
        rows.append([per_layer.get(layer, 0.0) for layer in layers])
        cap_values.append(caps[key])
        res_values.append(resistances[key])
    matrix = numpy.array(rows)
    cap_fit = numpy.linalg.lstsq(matrix, numpy.array(cap_values), rcond=None)[0]
    res_fit = numpy.linalg.lstsq(matrix, numpy.array(res_values), rcond=None)[0]
    estimate_cap = matrix @ numpy.array([SET_RC[layer][1] for layer in layers])
    estimate_res = matrix @ numpy.array([SET_RC[layer][0] for layer in layers])
    print(f"{len(rows)} nets matching {pattern}, {matrix.sum():.0f} um routed")
    print("layer  length um  fitted fF/um  setRC fF/um  fitted kohm/um  setRC kohm/um")
    for index, layer in enumerate(layers):
        print(f"{layer:5s} {matrix[:, index].sum():10.0f} {cap_fit[index]:13.4f} {SET_RC[layer][1]:12.4f}"
              f" {res_fit[index]:15.5f} {SET_RC[layer][0]:14.5f}")
    print(f"total capacitance: extracted {sum(cap_values):.1f} fF, setRC on routed lengths {estimate_cap.sum():.1f} fF")
    print(f"total resistance: extracted {sum(res_values):.1f} kohm, setRC on routed lengths {estimate_res.sum():.1f} kohm")


main()
