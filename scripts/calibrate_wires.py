#!/usr/bin/env python3
import re
import sys

import numpy

LAYERS = ["met1", "met2", "met3", "met4"]
CUTS = ["mcon", "via", "via2", "via3"]
KINDS = ["signal", "clock_leaf", "clock_trunk"]


def fail(message):
    print(f"CALIBRATE-FAIL {message}", file=sys.stderr)
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


# SPEF
# Each net's total capacitance (ground and coupling, pins excluded) and the sum of its resistors.
# Extraction writes a tree, so that sum is the net's whole wire and via resistance.
def read_spef(path):
    header = re.compile(r"\*(SPEF|DESIGN|DATE|VENDOR|PROGRAM|VERSION|DESIGN_FLOW|DIVIDER|DELIMITER|BUS_DELIMITER|"
                        r"T_UNIT|C_UNIT|R_UNIT|L_UNIT|NAME_MAP|PORTS|POWER_NETS|GROUND_NETS)\b")
    units = {"C_UNIT": {"PF": 1.0, "FF": 1e-3}, "R_UNIT": {"OHM": 1e-3, "KOHM": 1.0}}
    scale = {"C_UNIT": None, "R_UNIT": None}
    names = {}
    nets = {}
    section = "header"
    net = None
    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            fields = line.split()
            if not fields or fields[0].startswith("//"):
                continue
            word = fields[0]
            if section == "header" and word != "*D_NET":
                if word in ("*C_UNIT", "*R_UNIT") and len(fields) == 3:
                    value = units[word[1:]].get(fields[2].upper())
                    if value is None:
                        fail(f"{path}:{number}: unit {fields[2]} not known")
                    scale[word[1:]] = float(fields[1]) * value
                elif header.match(word):
                    pass
                elif re.fullmatch(r"\*\d+", word) and len(fields) == 2:
                    names[word] = fields[1]
                elif not word.startswith("*") and len(fields) == 2 and fields[1] in ("I", "O", "B"):
                    pass
                else:
                    fail(f"{path}:{number}: line not parsed: {line.strip()}")
                continue
            if word == "*D_NET":
                if net is not None:
                    fail(f"{path}:{number}: *D_NET before *END of {net}")
                if len(fields) != 3:
                    fail(f"{path}:{number}: line not parsed: {line.strip()}")
                if None in scale.values():
                    fail(f"{path}:{number}: a net before C_UNIT and R_UNIT")
                net = unescape(names.get(fields[1], fields[1]))
                nets[net] = [float(fields[2]) * scale["C_UNIT"], 0.0]
                section = "net"
            elif word in ("*CONN", "*CAP", "*RES"):
                if net is None:
                    fail(f"{path}:{number}: {word} outside a net")
                section = word
            elif word == "*END":
                net = None
                section = "net"
            elif section == "*CONN" and word in ("*I", "*P") and len(fields) >= 3:
                continue
            elif section == "*CAP" and len(fields) in (3, 4) and word.isdigit():
                continue
            elif section == "*RES" and len(fields) == 4 and word.isdigit():
                nets[net][1] += float(fields[3]) * scale["R_UNIT"]
            else:
                fail(f"{path}:{number}: line not parsed: {line.strip()}")
    if net is not None:
        fail(f"{path}: ends inside net {net}")
    return nets


def read_layers(path):
    rows = {}
    with open(path) as table:
        columns = table.readline().rstrip("\n").split("\t")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(columns):
                fail(f"{path}:{number}: {len(fields)} fields, {len(columns)} expected")
            row = dict(zip(columns, fields))
            rows[unescape(row["net"])] = row
    return rows


# FIT
# Least squares without an intercept. A layer that comes out negative is dropped and the rest
# fitted again, so that a layer with little wire on it cannot take a value of the wrong sign.
def fit(matrix, target, columns):
    keep = list(range(len(columns)))
    while True:
        solution, *_ = numpy.linalg.lstsq(matrix[:, keep], target, rcond=None)
        if (solution >= 0).all():
            break
        keep = [column for column, value in zip(keep, solution) if value >= 0]
    values = dict.fromkeys(columns, 0.0)
    values.update({columns[column]: value for column, value in zip(keep, solution)})
    estimate = matrix @ numpy.array([values[name] for name in columns])
    share = 1 - ((target - estimate) ** 2).sum() / ((target - target.mean()) ** 2).sum()
    return values, share, estimate


def fit_layers(layer_path, spef_path, output_path, note, signal_layers, clock_layers):
    rows = read_layers(layer_path)
    spef = read_spef(spef_path)
    if not spef:
        fail(f"{spef_path} has no nets")
    print(f"CALIBRATE spef nets {len(spef)} routed nets {len(rows)}")

    results = {}
    for kind in KINDS:
        names = [name for name, row in rows.items() if row["kind"] == kind and name in spef
                 and sum(float(row[layer]) for layer in LAYERS) > 0]
        missing = sum(1 for name, row in rows.items() if row["kind"] == kind and name not in spef)
        if len(names) < 20:
            fail(f"{len(names)} {kind} nets with wire in both inputs, too few to fit")
        length = numpy.array([[float(rows[name][layer]) for layer in LAYERS] for name in names])
        cuts = numpy.array([[float(rows[name][cut]) for cut in CUTS] for name in names])
        capacitance = numpy.array([spef[name][0] for name in names])
        resistance = numpy.array([spef[name][1] for name in names])
        cap_values, cap_share, cap_estimate = fit(length, capacitance, LAYERS)
        res_values, res_share, _ = fit(numpy.hstack([length, cuts]), resistance, LAYERS + CUTS)
        total = length.sum(axis=0)
        cap_error = numpy.abs(cap_estimate - capacitance) / capacitance.clip(1e-6)
        # One value a kind for estimates that price no layer: totals over routed length, vias included.
        wire = length.sum()
        results[kind] = {
            "nets": len(names), "capacitance": cap_values, "resistance": res_values,
            "mean_capacitance": capacitance.sum() / wire, "mean_resistance": resistance.sum() / wire,
        }
        print(f"CALIBRATE {kind} nets {len(names)} missing_in_spef {missing} wire_um {wire:.0f} "
              + " ".join(f"{layer}_share {total[i] / wire:.3f}" for i, layer in enumerate(LAYERS)))
        print(f"CALIBRATE {kind} capacitance_pf_per_um "
              + " ".join(f"{layer} {cap_values[layer]:.4e}" for layer in LAYERS)
              + f" r2 {cap_share:.3f} median_error {numpy.median(cap_error):.3f} mean {capacitance.sum() / wire:.4e}")
        print(f"CALIBRATE {kind} resistance_kohm_per_um "
              + " ".join(f"{layer} {res_values[layer]:.4e}" for layer in LAYERS)
              + " vias_kohm " + " ".join(f"{cut} {res_values[cut]:.4e}" for cut in CUTS)
              + f" r2 {res_share:.3f} mean {resistance.sum() / wire:.4e}")

    signal = results["signal"]
    leaf = results["clock_leaf"]
    trunk = results["clock_trunk"]
    with open(output_path, "w") as out:
        out.write(f"# Written by {note}.\n")
        out.write(f"# {signal['nets']} signal, {leaf['nets']} clock leaf and {trunk['nets']} clock trunk nets.\n\n")
        out.write("# SIGNAL LAYERS\n")
        out.write("# Per micron of routed wire on each layer (kohm, pF), fitted over the signal nets.\n")
        out.write("set wire_layer_rc {\n")
        for layer in LAYERS:
            out.write(f"    {layer} {{{signal['resistance'][layer]:.4e} {signal['capacitance'][layer]:.4e}}}\n")
        out.write("}\n\n")
        out.write("# VIAS\n")
        out.write("set wire_via_resistance {\n")
        for cut in CUTS:
            out.write(f"    {cut} {signal['resistance'][cut]:.4e}\n")
        out.write("}\n\n")
        out.write("# SIGNAL WIRES\n")
        out.write("# Placement estimates price no layer: the signal nets' totals over their routed length.\n")
        out.write(f"set wire_signal_rc {{{signal['mean_resistance']:.4e} {signal['mean_capacitance']:.4e}}}\n")
        out.write(f"set wire_signal_layers {signal_layers}\n\n")
        out.write("# CLOCK WIRES\n")
        out.write("# The leaves' totals over their routed length. Trunks are priced by the layer values of\n")
        out.write("# the clock layers, on which they are routed.\n")
        out.write(f"set wire_clock_rc {{{leaf['mean_resistance']:.4e} {leaf['mean_capacitance']:.4e}}}\n")
        out.write(f"set wire_clock_layers {clock_layers}\n")
    print(f"CALIBRATE wrote {output_path}")


def fit_crowding(layer_path, spef_path, lone_path, crowded_path, output_path):
    rows = read_layers(layer_path)
    spef = read_spef(spef_path)
    lone = read_spef(lone_path)
    crowded = read_spef(crowded_path)
    for path, nets in ((spef_path, spef), (lone_path, lone), (crowded_path, crowded)):
        if not nets:
            fail(f"{path} has no nets")
    # Extracted capacitance against the two parts of the global-route estimate, over all nets.
    names = [name for name in rows if name in spef and name in lone and name in crowded]
    if len(names) < 20:
        fail(f"{len(names)} nets in all of the estimates and the extraction, too few to fit")
    parts = numpy.array([[lone[name][0], crowded[name][0]] for name in names])
    extracted = numpy.array([spef[name][0] for name in names])
    crowding, *_ = numpy.linalg.lstsq(parts, extracted, rcond=None)
    if (crowding <= 0).any():
        fail(f"crowding factors {crowding[0]:.3f} and {crowding[1]:.3f} are not both positive")
    fitted = parts @ crowding
    print(f"CALIBRATE crowding nets {len(names)} lone {crowding[0]:.3f} crowded {crowding[1]:.3f} "
          f"estimate_over_extraction {fitted.sum() / extracted.sum():.3f} at_1_1 {parts.sum() / extracted.sum():.3f} "
          f"corr {numpy.corrcoef(fitted, extracted)[0, 1]:.3f}")

    with open(output_path, "a") as out:
        out.write("\n# CROWDING\n")
        out.write("# Factors on the layer capacitance of a lone and of a crowded wire in global-route\n")
        out.write(f"# estimates, fitted over {len(names)} nets against extraction.\n")
        out.write(f"set wire_crowding {{{crowding[0]:.3f} {crowding[1]:.3f}}}\n")
    print(f"CALIBRATE wrote {output_path}")


def main():
    steps = {"layers": (fit_layers, 6), "crowding": (fit_crowding, 5)}
    if len(sys.argv) < 2 or sys.argv[1] not in steps or len(sys.argv) != steps[sys.argv[1]][1] + 2:
        fail("usage: calibrate_wires.py layers LAYERS.tsv ROUTED.spef WIRE_RC.tcl NOTE SIGNAL_LAYERS CLOCK_LAYERS, "
             "or crowding LAYERS.tsv ROUTED.spef LONE.spef CROWDED.spef WIRE_RC.tcl")
    steps[sys.argv[1]][0](*sys.argv[2:])


if __name__ == "__main__":
    main()
