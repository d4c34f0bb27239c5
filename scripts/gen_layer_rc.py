#!/usr/bin/env python3
"""Per-layer RC from extracted parasitics"""

import argparse
import os
import re
import statistics
import sys

import numpy

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
CUTS = ["mcon", "via", "via2", "via3", "via4"]
WRITTEN_LAYERS = ["met1", "met2", "met3", "met4", "met5"]
SHORTEST_NET_UM = 5.0


def fail(message):
    print(f"gen_layer_rc: FAIL {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    with open(path) as source:
        return source.read()


def normal_name(name):
    return name.replace("\\", "")


def read_lef_vias(path):
    """Cut layer of each fixed via, and each cut's resistance in ohms"""
    via_cuts, cut_ohms = {}, {}
    via = layer = None
    for line in read_text(path).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "VIA" and len(words) > 1:
            via = words[1]
        elif words[0] == "LAYER" and len(words) > 1:
            if via and words[1] in CUTS:
                via_cuts[via] = words[1]
            elif not via:
                layer = words[1]
        elif words[0] == "END" and len(words) > 1:
            if via and words[1] == via:
                via = None
            elif layer and words[1] == layer:
                layer = None
        elif words[0] == "RESISTANCE" and layer in CUTS and len(words) > 1:
            cut_ohms[layer] = float(words[1])
    missing = [cut for cut in CUTS if cut not in cut_ohms]
    if missing:
        fail(f"{path}: no resistance for {', '.join(missing)}")
    return via_cuts, cut_ohms


def read_def(path, via_cuts):
    """Wire length per layer (um) and cut count per net, and the clock nets"""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))

    # Vias the router generated
    vias = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if vias:
        for entry in vias.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            cut = next((word for word in re.findall(r"\b(\w+)\b", entry) if word in CUTS), None)
            if name and cut:
                via_cuts[name.group(1)] = cut

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not section:
        fail(f"{path}: no NETS section")
    nets, clocks = {}, set()
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-":
            fail(f"{path}: unparsed net statement: {statement.strip()[:80]}")
        name = normal_name(tokens[1])
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUTS, 0)
        layer = None
        previous = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "+" and index + 1 < len(tokens):
                keyword = tokens[index + 1]
                if keyword == "USE" and index + 2 < len(tokens) and tokens[index + 2] == "CLOCK":
                    clocks.add(name)
                if keyword not in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    # Another net attribute ends the wiring
                    layer = None
                    index += 2
                    continue
                index += 1
                continue
            if token in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer = tokens[index + 1]
                if layer not in LAYERS:
                    fail(f"{path}: net {name}: unknown layer {layer}")
                previous = None
                index += 2
                continue
            if token == "RECT":
                # Skip the patch rectangle
                index = tokens.index(")", index) + 1
                continue
            if token == "(" and layer:
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if len(values) < 2:
                    fail(f"{path}: net {name}: unparsed point {' '.join(values)}")
                if previous is None:
                    point = (float(values[0]), float(values[1]))
                else:
                    point = (previous[0] if values[0] == "*" else float(values[0]),
                             previous[1] if values[1] == "*" else float(values[1]))
                    lengths[layer] += (abs(point[0] - previous[0]) + abs(point[1] - previous[1])) / scale
                previous = point
                index = close + 1
                continue
            if layer and token in via_cuts:
                cuts[via_cuts[token]] += 1
            elif layer and previous is not None and re.match(r"^[A-Za-z]", token) and \
                    token not in ("MASK", "VIRTUAL", "SHAPE", "STYLE", "TAPER", "TAPERRULE"):
                fail(f"{path}: net {name}: unknown via {token}")
            index += 1
        nets[name] = (lengths, cuts)
    return nets, clocks


def read_spef(path):
    """Total capacitance (pF) and summed resistance (ohm) of each net"""
    text = read_text(path)
    c_unit = re.search(r"^\*C_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    r_unit = re.search(r"^\*R_UNIT\s+([\d.eE+-]+)\s+(\w+)", text, re.M)
    if not c_unit or not r_unit:
        fail(f"{path}: no *C_UNIT or *R_UNIT")
    c_scale = float(c_unit.group(1)) * {"PF": 1.0, "FF": 1e-3}[c_unit.group(2).upper()]
    r_scale = float(r_unit.group(1)) * {"OHM": 1.0, "KOHM": 1e3}[r_unit.group(2).upper()]
    names = {}
    name_map = re.search(r"^\*NAME_MAP(.*?)^\*(?:PORTS|D_NET)", text, re.M | re.S)
    if name_map:
        for line in name_map.group(1).splitlines():
            words = line.split(None, 1)
            if len(words) == 2:
                names[words[0]] = normal_name(words[1].strip())
    nets = {}
    for block in re.split(r"^\*D_NET\s+", text, flags=re.M)[1:]:
        head = block.split("\n", 1)[0].split()
        if len(head) < 2:
            fail(f"{path}: unparsed *D_NET line {' '.join(head)}")
        name = names.get(head[0], normal_name(head[0]))
        capacitance = float(head[1]) * c_scale
        resistance = 0.0
        section = re.search(r"^\*RES(.*?)^\*END", block, re.M | re.S)
        if section:
            for line in section.group(1).strip().splitlines():
                words = line.split()
                if len(words) != 4:
                    fail(f"{path}: net {name}: unparsed resistor {line.strip()}")
                resistance += float(words[3]) * r_scale
        nets[name] = (capacitance, resistance)
    if not nets:
        fail(f"{path}: no *D_NET entries")
    return nets


def read_rc_file(path):
    """Layer R (kohm/um) and C (pF/um) of an existing RC file"""
    layers = {}
    for line in read_text(path).splitlines():
        found = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if found:
            layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    if not layers:
        fail(f"{path}: no set_layer_rc -layer lines")
    return layers


def fit(rows, targets, layers):
    matrix = numpy.array(rows)
    used = [index for index, layer in enumerate(layers) if matrix[:, index].sum() > 0]
    solution, *_ = numpy.linalg.lstsq(matrix[:, used], numpy.array(targets), rcond=None)
    values = dict.fromkeys(layers)
    for index, value in zip(used, solution):
        values[layers[index]] = float(value)
    return values


def median_error(rows, targets, values, layers):
    errors = []
    for row, target in zip(rows, targets):
        predicted = sum(length * (values[layer] or 0.0) for layer, length in zip(layers, row))
        errors.append(abs(predicted - target) / target)
    return statistics.median(errors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF, for the vias")
    parser.add_argument("--current", required=True, help="the flow's current RC file, for comparison")
    parser.add_argument("--source", required=True, help="database named in the generated file's title")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    via_cuts, cut_ohms = read_lef_vias(arguments.lef)
    wires, clocks = read_def(arguments.def_file, via_cuts)
    parasitics = read_spef(arguments.spef)
    print(f"gen_layer_rc: {len(wires)} nets in the DEF, {len(clocks)} of them clock nets, "
          f"{len(parasitics)} in the SPEF")
    if not clocks:
        fail("no clock nets (USE CLOCK) in the DEF")

    # Pair routed nets of some length with their parasitics
    rows, capacitances, resistances, kinds = [], [], [], []
    for name, (lengths, cuts) in wires.items():
        total = sum(lengths.values())
        if total < SHORTEST_NET_UM or name not in parasitics:
            continue
        capacitance, resistance = parasitics[name]
        if capacitance <= 0 or resistance <= 0:
            continue
        via_ohms = sum(cut_ohms[cut] * count for cut, count in cuts.items())
        rows.append([lengths[layer] for layer in LAYERS])
        capacitances.append(capacitance)
        resistances.append(max(resistance - via_ohms, 0.0) * 1e-3)
        kinds.append("clock" if name in clocks else "signal")
    matched = sum(1 for name in wires if name in parasitics)
    print(f"gen_layer_rc: {matched} nets matched by name, {len(rows)} fitted (at least {SHORTEST_NET_UM:g} um routed)")
    if len(rows) < 1000:
        fail(f"only {len(rows)} nets to fit")

    # Fit each layer's capacitance and resistance per micron
    capacitance = fit(rows, capacitances, LAYERS)
    resistance = fit(rows, resistances, LAYERS)
    for layer in WRITTEN_LAYERS:
        if capacitance[layer] is None:
            continue
        if capacitance[layer] <= 0 or resistance[layer] <= 0:
            fail(f"{layer}: fitted R {resistance[layer]} or C {capacitance[layer]} is not positive")

    # Weight the layers by routed length for the placement estimates
    current = read_rc_file(arguments.current)
    lengths = {kind: dict.fromkeys(LAYERS, 0.0) for kind in ("signal", "clock")}
    for row, kind in zip(rows, kinds):
        for layer, length in zip(LAYERS, row):
            lengths[kind][layer] += length
    wire_rc = {}
    for kind in ("signal", "clock"):
        used = {layer: length for layer, length in lengths[kind].items()
                if layer in WRITTEN_LAYERS and capacitance[layer] is not None}
        total = sum(used.values())
        if total <= 0:
            fail(f"no routed {kind} wire on a fitted layer")
        wire_rc[kind] = (sum(resistance[layer] * length for layer, length in used.items()) / total,
                         sum(capacitance[layer] * length for layer, length in used.items()) / total)

    # Fill layers with no routing from the current file
    for layer in WRITTEN_LAYERS:
        if capacitance[layer] is None:
            if layer not in current:
                fail(f"{layer}: not routed and not in {arguments.current}")
            resistance[layer], capacitance[layer] = current[layer]
            print(f"gen_layer_rc: {layer} carries no signal wire, kept from {arguments.current}")

    # Write the RC file
    title = (f"# Generated by scripts/gen_layer_rc.py from the extracted parasitics of "
             f"{os.path.basename(arguments.source)}. Do not edit.")
    lines = [title,
             f"# Least-squares fit over {len(rows)} routed nets of total C and of wire R (vias taken out at the LEF's values).",
             "# Units: kohm/um and pF/um; vias in kohm per cut.", ""]
    for layer in WRITTEN_LAYERS:
        lines.append(f"set_layer_rc -layer {layer} -resistance {resistance[layer]:.4e} -capacitance {capacitance[layer]:.4e}")
    for cut in CUTS:
        lines.append(f"set_layer_rc -via {cut} -resistance {cut_ohms[cut] * 1e-3:.4e}")
    for kind in ("signal", "clock"):
        lines.append(f"set_wire_rc -{kind} -resistance {wire_rc[kind][0]:.4e} -capacitance {wire_rc[kind][1]:.4e}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as output:
        output.write("\n".join(lines) + "\n")
    print(f"gen_layer_rc: wrote {arguments.out}")

    # Compare with the current file
    fitted_error_c = median_error(rows, capacitances, capacitance, LAYERS)
    fitted_error_r = median_error(rows, resistances, resistance, LAYERS)
    current_c = {layer: current.get(layer, (0.0, 0.0))[1] for layer in LAYERS}
    current_r = {layer: current.get(layer, (0.0, 0.0))[0] for layer in LAYERS}
    current_error_c = median_error(rows, capacitances, current_c, LAYERS)
    current_error_r = median_error(rows, resistances, current_r, LAYERS)
    total_c = sum(capacitances)
    report = ["Per-layer RC against extraction", "===============================", "",
              f"Source: {arguments.source}, {len(rows)} nets, {total_c:.1f} pF of wire capacitance.", "",
              "======  ==========  ==========  ==========  ==========  ===========",
              "Layer   R current   R fitted    C current   C fitted    Routed",
              "        (ohm/um)    (ohm/um)    (fF/um)     (fF/um)     length (mm)",
              "======  ==========  ==========  ==========  ==========  ==========="]
    for layer in LAYERS:
        routed = sum(row[LAYERS.index(layer)] for row in rows) / 1000
        fitted_r = resistance.get(layer)
        fitted_c = capacitance.get(layer)
        report.append(f"{layer:6s}  {1e3 * current_r[layer]:10.3f}  "
                      f"{1e3 * fitted_r if fitted_r is not None else float('nan'):10.3f}  "
                      f"{1e3 * current_c[layer]:10.4f}  "
                      f"{1e3 * fitted_c if fitted_c is not None else float('nan'):10.4f}  {routed:11.1f}")
    report += ["======  ==========  ==========  ==========  ==========  ===========", "",
               "Median relative error of each net's total C and wire R, predicted from its routed",
               "lengths per layer:", "",
               "=======  =======  =======",
               "Set      C        R",
               "=======  =======  =======",
               f"current  {100 * current_error_c:6.1f}%  {100 * current_error_r:6.1f}%",
               f"fitted   {100 * fitted_error_c:6.1f}%  {100 * fitted_error_r:6.1f}%",
               "=======  =======  =======", "",
               f"Signal wires: {1e3 * wire_rc['signal'][0]:.3f} ohm/um, {1e3 * wire_rc['signal'][1]:.4f} fF/um; "
               f"clock wires: {1e3 * wire_rc['clock'][0]:.3f} ohm/um, {1e3 * wire_rc['clock'][1]:.4f} fF/um.", ""]
    os.makedirs(arguments.report, exist_ok=True)
    with open(os.path.join(arguments.report, "layer_rc.rst"), "w") as output:
        output.write("\n".join(report) + "\n")
    print("\n".join(report[5:]))
    print(f"gen_layer_rc: report in {arguments.report}/layer_rc.rst")


if __name__ == "__main__":
    main()
