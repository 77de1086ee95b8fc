"""Fits the resistance and capacitance per um of each routing layer, and per via, to an extraction.

    correlate_rc.py DEF SPEF [TCL [DETOUR]]
    correlate_rc.py --detour ESTIMATE_SPEF SPEF

Each routed net of the DEF gives its wire length on each layer and its vias on each cut layer, and the SPEF
the net's total capacitance (ground and coupling) and the sum of its resistors. A least-squares fit over all
nets, apart for clock and signal nets, gives what the extraction counts per um and per via. Given TCL, the
fit is written there as set_layer_rc and set_wire_rc lines: a layer with under 1% of the wire keeps the kit's
capacitance, and the wire estimate of each direction weights its layers by their share of the wire. DETOUR
scales the signal layers and the signal wire estimate, for the wire that detailed routing adds to a global
route. With --detour, the median of extracted over estimated capacitance on nets of over 20 fF is printed.
"""
import os
import re
import sys

import numpy

LAYERS = [f"M{index}" for index in range(1, 8)]
CUTS = [f"V{index}" for index in range(1, 8)]
VIA = re.compile(r"VIA(\d)(\d)")


def read_def(path):
    nets = {}
    units = None
    in_nets = False
    name = None
    use = "SIGNAL"
    statement = []
    with open(path) as handle:
        for line in handle:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            statement.extend(line.split())
            if not statement or statement[-1] != ";":
                continue
            if statement[0] == "-":
                name = statement[1].replace("\\", "")
                use = statement[statement.index("USE") + 1] if "USE" in statement else "SIGNAL"
                if use in ("SIGNAL", "CLOCK"):
                    nets[name] = (use, measure(statement, units))
            statement = []
    if units is None or not nets:
        raise SystemExit(f"{path}: no routed nets read")
    return nets


def measure(tokens, units):
    lengths = dict.fromkeys(LAYERS, 0.0)
    vias = dict.fromkeys(CUTS, 0)
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tokens[index + 1]
            last = None
            index += 2
            continue
        if token == "(" and layer is not None:
            x, y = tokens[index + 1], tokens[index + 2]
            end = tokens.index(")", index)
            x = last[0] if x == "*" else float(x)
            y = last[1] if y == "*" else float(y)
            if last is not None and layer in lengths:
                lengths[layer] += (abs(x - last[0]) + abs(y - last[1])) / units
            last = (x, y)
            index = end + 1
            continue
        if token in ("RECT", "VIRTUAL"):
            index = tokens.index(")", index) + 1
            continue
        match = VIA.match(token)
        if match and layer is not None:
            cut = f"V{min(int(match.group(1)), int(match.group(2)))}"
            if cut in vias:
                vias[cut] += 1
        index += 1
    return lengths, vias


def read_spef(path, unit=1000.0):
    names = {}
    nets = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip():
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                current = [names.get(key, key), float(cap) * unit, 0.0]
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                if current is not None:
                    nets[current[0]] = (current[1], current[2])
                current = None
                section = None
                continue
            if section == "res" and current is not None:
                fields = line.split()
                if len(fields) == 4:
                    current[2] += float(fields[3])
    if not nets:
        raise SystemExit(f"{path}: no nets read")
    return nets


def fit(rows, column):
    matrix = numpy.array([row[0] for row in rows])
    target = numpy.array([row[1][column] for row in rows])
    used = matrix.sum(axis=0) > 0
    solution = numpy.zeros(matrix.shape[1])
    solution[used], *_ = numpy.linalg.lstsq(matrix[:, used], target, rcond=None)
    predicted = matrix @ solution
    error = numpy.abs(predicted - target) / numpy.maximum(target, 1e-9)
    return solution, matrix.sum(axis=0), float(numpy.median(error))


HORIZONTAL = ("M2", "M4", "M6")
KIT_CAPACITANCE = {"M2": 0.184542, "M3": 0.153955, "M4": 0.189434, "M5": 0.171593, "M6": 0.176146, "M7": 0.147030}


def wire_rc(totals, capacitance, resistance, horizontal):
    layers = [index for index, layer in enumerate(LAYERS) if (layer in HORIZONTAL) == horizontal and totals[index] > 0]
    wire = sum(totals[index] for index in layers)
    return (sum(totals[index] * resistance[index] for index in layers) / wire,
            sum(totals[index] * capacitance[index] for index in layers) / wire)


def detour(estimate_path, extracted_path):
    estimate = read_spef(estimate_path, unit=1.0)
    extracted = read_spef(extracted_path)
    ratios = sorted(cap / estimate[name][0] for name, (cap, _) in extracted.items()
                    if cap > 20.0 and name in estimate and estimate[name][0] > 0)
    if not ratios:
        raise SystemExit("no net of over 20 fF in both files")
    print(f"nets over 20 fF: {len(ratios)}, extracted over estimated capacitance: median {ratios[len(ratios) // 2]:.3f}")


def main():
    if sys.argv[1] == "--detour":
        detour(sys.argv[2], sys.argv[3])
        return
    scale = float(sys.argv[4]) if len(sys.argv) > 4 else 1.0
    routed = read_def(sys.argv[1])
    extracted = read_spef(sys.argv[2])
    lines = []
    for use in ("SIGNAL", "CLOCK"):
        rows = []
        for name, (kind, (lengths, vias)) in routed.items():
            if kind != use or name not in extracted or sum(lengths.values()) < 1.0:
                continue
            features = [lengths[layer] for layer in LAYERS] + [vias[cut] for cut in CUTS]
            rows.append((features, extracted[name]))
        capacitance, totals, cap_error = fit(rows, 0)
        resistance, _, res_error = fit(rows, 1)
        print(f"{use.lower()} nets: {len(rows)}, median error of the fit: capacitance {100 * cap_error:.1f}%, "
              f"resistance {100 * res_error:.1f}%")
        print(f"  {'layer':<6} {'wire um':>11} {'share':>6} {'fF/um':>8} {'ohm/um':>8}")
        wire = sum(totals[:len(LAYERS)])
        for index, layer in enumerate(LAYERS):
            print(f"  {layer:<6} {totals[index]:11.0f} {100 * totals[index] / wire:5.1f}% "
                  f"{capacitance[index]:8.4f} {resistance[index]:8.2f}")
        print(f"  {'cut':<6} {'vias':>11} {'':>6} {'fF':>8} {'ohm':>8}")
        for offset, cut in enumerate(CUTS):
            index = len(LAYERS) + offset
            print(f"  {cut:<6} {totals[index]:11.0f} {'':>6} {capacitance[index]:8.4f} {resistance[index]:8.2f}")

        # TCL
        wire_total = sum(totals[:len(LAYERS)])
        if use == "SIGNAL":
            for index, layer in enumerate(LAYERS):
                if totals[index] == 0:
                    continue
                fitted = totals[index] >= 0.01 * wire_total
                value = capacitance[index] if fitted else KIT_CAPACITANCE[layer]
                lines.append(f"set_layer_rc -layer {layer} -resistance {scale * resistance[index] / 1000:.5f} "
                             f"-capacitance {scale * value:.4f}")
            for offset, cut in enumerate(CUTS):
                index = len(LAYERS) + offset
                if totals[index]:
                    lines.append(f"set_layer_rc -via {cut} -resistance {resistance[index] / 1000:.5f}")
        factor = scale if use == "SIGNAL" else 1.0
        h_res, h_cap = (factor * value for value in wire_rc(totals, capacitance, resistance, True))
        v_res, v_cap = (factor * value for value in wire_rc(totals, capacitance, resistance, False))
        lines.append(f"set_wire_rc -{'signal' if use == 'SIGNAL' else 'clock'} "
                     f"-h_resistance {h_res / 1000:.5f} -h_capacitance {h_cap:.4f} "
                     f"-v_resistance {v_res / 1000:.5f} -v_capacitance {v_cap:.4f}")
    if len(sys.argv) > 3:
        run = os.environ.get("CORR_RUN")
        if not run:
            raise SystemExit("CORR_RUN must name the run that the fit comes from")
        with open(sys.argv[3], "w") as handle:
            handle.write(f"# Written by scripts/correlate_rc.py from {os.path.basename(sys.argv[1])} and "
                         f"{os.path.basename(sys.argv[2])} of run {run}, detour {scale:.3f}\n")
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
