"""Per-layer wire capacitance and resistance of a routed database, fitted to its extraction.

Run inside OpenROAD's Python (openroad -python scripts/wire_rc_fit.py DB SPEF PATTERN). For every
net whose name matches PATTERN, the routed length on each layer comes from the database and the
total capacitance and resistance from the SPEF. A least-squares fit over the nets gives each
layer's capacitance and resistance per micron, printed beside the values that the flow's
estimates use (the platform's setRC.tcl).
"""

import re
import sys

import numpy
import odb
from openroad import Design, Tech

SET_RC = {
    "M2": (4.62311e-02, 1.84542e-01),
    "M3": (3.63251e-02, 1.53955e-01),
    "M4": (2.03083e-02, 1.89434e-01),
    "M5": (1.93005e-02, 1.71593e-01),
    "M6": (1.18619e-02, 1.76146e-01),
    "M7": (1.25311e-02, 1.47030e-01),
}


def routed_lengths(block, pattern):
    lengths = {}
    micron = block.getDbUnitsPerMicron()
    for net in block.getNets():
        name = net.getName()
        if net.isSpecial() or not re.search(pattern, name):
            continue
        wire = net.getWire()
        if wire is None:
            continue
        per_layer = {}
        shapes = odb.dbWireShapeItr()
        shape = odb.dbShape()
        shapes.begin(wire)
        while shapes.next(shape):
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            length = max(shape.getDX(), shape.getDY()) / micron
            per_layer[layer] = per_layer.get(layer, 0.0) + length
        lengths[name] = per_layer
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
                caps[net] = float(cap)
                resistances[net] = 0.0
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    resistances[net] += float(fields[3])
    return caps, resistances


def main():
    db_path, spef_path, pattern = sys.argv[1:4]
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    lengths = routed_lengths(block, pattern)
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
