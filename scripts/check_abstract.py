import argparse
import csv
import math
import os
import re
import shlex
import subprocess
import sys
import tempfile

NUMBER = r"-?\d+(?:\.\d+)?"
failures = []
checked = 0


class Unreadable(Exception):
    pass


def report(ok, item, detail):
    global checked
    checked += 1
    print(f"ABSTRACT {'PASS' if ok else 'FAIL'} {item}: {detail}")
    if not ok:
        failures.append(item)


# ABSTRACT
# Only the statements the abstract is made of are accepted, one a line.
LEF_LINES = [
    ("top", "VERSION", rf"VERSION {NUMBER} ;"),
    ("top", "BUSBITCHARS", r'BUSBITCHARS "\[\]" ;'),
    ("top", "DIVIDERCHAR", r'DIVIDERCHAR "/" ;'),
    ("top", "MACRO", r"MACRO (\S+)"),
    ("top", "LIBRARY", r"END LIBRARY"),
    ("macro", "CLASS", r"CLASS (\S+) ;"),
    ("macro", "FOREIGN", rf"FOREIGN (\S+) ({NUMBER}) ({NUMBER}) ;"),
    ("macro", "ORIGIN", rf"ORIGIN ({NUMBER}) ({NUMBER}) ;"),
    ("macro", "SIZE", rf"SIZE ({NUMBER}) BY ({NUMBER}) ;"),
    ("macro", "PIN", r"PIN (\S+)"),
    ("macro", "OBS", r"OBS"),
    ("macro", "END", r"END (\S+)"),
    ("pin", "DIRECTION", r"DIRECTION (INPUT|OUTPUT|INOUT) ;"),
    ("pin", "USE", r"USE (SIGNAL|CLOCK|POWER|GROUND) ;"),
    ("pin", "PORT", r"PORT"),
    ("pin", "END", r"END (\S+)"),
    ("port", "LAYER", r"LAYER (\S+) ;"),
    ("port", "RECT", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"),
    ("port", "END", r"END"),
    ("obs", "LAYER", r"LAYER (\S+) ;"),
    ("obs", "RECT", rf"RECT ({NUMBER}) ({NUMBER}) ({NUMBER}) ({NUMBER}) ;"),
    ("obs", "END", r"END"),
]


def read_abstract(path):
    macro = {"name": None, "pins": {}, "obs": {}, "fields": {}}
    state = "top"
    pin = layer = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.strip()
            if not text:
                continue
            for context, key, pattern in LEF_LINES:
                if context == state:
                    found = re.fullmatch(pattern, text)
                    if found:
                        break
            else:
                raise Unreadable(f"{path}:{number}: unparsed line in {state}: {text}")
            values = found.groups()
            if state == "top":
                if key == "MACRO":
                    if macro["name"] is not None:
                        raise Unreadable(f"{path}:{number}: a second macro")
                    macro["name"] = values[0]
                    state = "macro"
                elif key == "LIBRARY":
                    state = "done"
            elif state == "macro":
                if key == "PIN":
                    if values[0] in macro["pins"]:
                        raise Unreadable(f"{path}:{number}: pin {values[0]} given twice")
                    pin = {"direction": None, "use": None, "shapes": []}
                    macro["pins"][values[0]] = pin
                    pin_name = values[0]
                    state = "pin"
                elif key == "OBS":
                    state = "obs"
                    layer = None
                elif key == "END":
                    if values[0] != macro["name"]:
                        raise Unreadable(f"{path}:{number}: END {values[0]} closes macro {macro['name']}")
                    state = "top"
                else:
                    macro["fields"][key] = values
            elif state == "pin":
                if key == "PORT":
                    state = "port"
                    layer = None
                elif key == "END":
                    if values[0] != pin_name:
                        raise Unreadable(f"{path}:{number}: END {values[0]} closes pin {pin_name}")
                    state = "macro"
                else:
                    pin[key.lower()] = values[0]
            elif state in ("port", "obs"):
                if key == "LAYER":
                    layer = values[0]
                elif key == "RECT":
                    if layer is None:
                        raise Unreadable(f"{path}:{number}: RECT before any LAYER")
                    rect = tuple(float(v) for v in values)
                    if state == "port":
                        pin["shapes"].append((layer, rect))
                    else:
                        macro["obs"].setdefault(layer, []).append(rect)
                else:
                    state = "pin" if state == "port" else "macro"
    if state != "done":
        raise Unreadable(f"{path}: ends before END LIBRARY")
    return macro


# PIN FILE
def read_pin_file(path):
    rows = []
    with open(path, newline="") as handle:
        lines = list(csv.reader(handle))
    if not lines or lines[0] != ["port", "direction", "layer", "edge", "x_um", "y_um"]:
        raise Unreadable(f"{path}:1: unexpected header {lines[0] if lines else 'none'}")
    for number, fields in enumerate(lines[1:], 2):
        if len(fields) != 6 or fields[3] not in ("north", "south", "east", "west") \
                or not all(re.fullmatch(NUMBER, v) for v in fields[4:]):
            raise Unreadable(f"{path}:{number}: unparsed line {','.join(fields)}")
        rows.append({"port": fields[0], "direction": fields[1].upper(), "layer": fields[2], "edge": fields[3],
                     "x": float(fields[4]), "y": float(fields[5])})
    return rows


# ROUTED LAYOUT
def read_def(path, supply_layer):
    units = die = None
    pins = {}
    straps = []
    section = None
    net = None
    stripe = re.compile(rf"(?:\+ ROUTED|NEW) {supply_layer} (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    with open(path) as lines:
        for line in lines:
            if section == "PINS":
                if line.startswith("END PINS"):
                    section = None
                elif line.lstrip().startswith("- "):
                    words = line.split()
                    pin = pins.setdefault(words[1], {"direction": None, "use": None})
                    for key in ("DIRECTION", "USE"):
                        if key in words:
                            pin[key.lower()] = words[words.index(key) + 1]
                continue
            if section == "SPECIALNETS":
                if line.startswith("END SPECIALNETS"):
                    break
                if line.lstrip().startswith("- "):
                    net = line.split()[1]
                elif f" {supply_layer} " in line and "SHAPE STRIPE" in line:
                    found = stripe.search(line)
                    if not found:
                        raise Unreadable(f"{path}: unparsed {supply_layer} line: {line.strip()}")
                    width, x1, y1, x2, y2 = found.groups()
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                    half = int(width) / 2
                    if y1 == y2:
                        rect = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                    elif x1 == x2:
                        rect = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                    else:
                        raise Unreadable(f"{path}: diagonal stripe: {line.strip()}")
                    straps.append((net, rect))
                continue
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(v) for v in re.findall(r"-?\d+", line)]
                if len(values) != 4:
                    raise Unreadable(f"{path}: unparsed die area: {line.strip()}")
                die = tuple(values)
            elif line.startswith("PINS "):
                section = "PINS"
            elif line.startswith("SPECIALNETS "):
                section = "SPECIALNETS"
    if units is None or die is None or not pins or not straps:
        raise Unreadable(f"{path}: no units, die area, pins or {supply_layer} straps found")
    x0, y0 = die[0], die[1]
    straps = [(net, ((r[0] - x0) / units, (r[1] - y0) / units, (r[2] - x0) / units, (r[3] - y0) / units))
              for net, r in straps]
    return (0.0, 0.0, (die[2] - x0) / units, (die[3] - y0) / units), (x0 / units, y0 / units), pins, straps


# OPENROAD READ-BACK
READ_BACK = r"""
read_lef {TECH}
puts "DUMP read-abstract"
read_lef {ABSTRACT}
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster {TOP}]
if {$master eq "NULL"} { puts "DUMP no-master"; exit 1 }
puts "DUMP master [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "DUMP pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] [[$box getTechLayer] getName] [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]"
        }
    }
}
foreach box [$master getObstructions] { puts "DUMP obs [[$box getTechLayer] getName]" }
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set wide [expr {[$layer hasV55SpacingRules] ? [$layer findV55Spacing [expr {100 * [$master getWidth]}] 0] : [$layer getSpacing]}]
    puts "DUMP layer [$layer getName] [expr {[$layer getWidth] / double($dbu)}] [expr {[$layer getSpacing] / double($dbu)}] [expr {$wide / double($dbu)}] [$layer getPitchX] [$layer getPitchY]"
}
puts "DUMP units $dbu"
"""

# The block is placed in a parent with a net on every signal pin, and the router's pin
# access step must find a way onto each one.
PIN_ACCESS = r"""
read_lef {TECH}
read_lef {ABSTRACT}
read_def {PARENT}
make_tracks
set_routing_layers -signal {LAYERS}
pin_access
"""


def read_back(openroad, tech_lef, abstract, top, timeout):
    with tempfile.TemporaryDirectory() as folder:
        script = os.path.join(folder, "read_back.tcl")
        with open(script, "w") as handle:
            handle.write(READ_BACK.replace("{TECH}", "{" + os.path.abspath(tech_lef) + "}")
                         .replace("{ABSTRACT}", "{" + os.path.abspath(abstract) + "}").replace("{TOP}", top))
        run = subprocess.run(shlex.split(openroad) + ["-no_init", "-no_splash", "-exit", script], cwd=folder,
                             capture_output=True, text=True, timeout=timeout)
    output = run.stdout + run.stderr
    after = output.split("DUMP read-abstract", 1)
    complaints = [line for line in after[-1].splitlines() if re.search(r"\[(WARNING|ERROR)|^Error", line)]
    return run.returncode, len(after) == 2, complaints, [line.split()[1:] for line in run.stdout.splitlines() if line.startswith("DUMP ")]


def pin_access(openroad, tech_lef, abstract, top, pitches, routing, units, size, pins, timeout):
    # The margin is a common multiple of every track pitch, so the parent's tracks meet the block's.
    margin = []
    for axis in (0, 1):
        step = 1
        for pitch in pitches.values():
            step = step * pitch[axis] // math.gcd(step, pitch[axis])
        margin.append(step)
    width, height = (round(v * units) for v in size)
    nets = [f"- access_{i} ( block {name} ) + USE SIGNAL ;" for i, name in enumerate(pins)]
    parent = "\n".join([
        "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN access ;", f"UNITS DISTANCE MICRONS {units} ;",
        f"DIEAREA ( 0 0 ) ( {width + 2 * margin[0]} {height + 2 * margin[1]} ) ;",
        "COMPONENTS 1 ;", f"- block {top} + FIXED ( {margin[0]} {margin[1]} ) N ;", "END COMPONENTS",
        f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])
    with tempfile.TemporaryDirectory() as folder:
        with open(os.path.join(folder, "parent.def"), "w") as handle:
            handle.write(parent)
        script = os.path.join(folder, "pin_access.tcl")
        with open(script, "w") as handle:
            handle.write(PIN_ACCESS.replace("{TECH}", "{" + os.path.abspath(tech_lef) + "}")
                         .replace("{ABSTRACT}", "{" + os.path.abspath(abstract) + "}")
                         .replace("{PARENT}", "parent.def").replace("{LAYERS}", routing))
        run = subprocess.run(shlex.split(openroad) + ["-no_init", "-no_splash", "-exit", script], cwd=folder,
                             capture_output=True, text=True, timeout=timeout)
    output = run.stdout + run.stderr
    counts = {key: int(value) for key, value in re.findall(r"#(macro\w+)\s*=\s*(\d+)", output)}
    errors = [line for line in output.splitlines() if re.search(r"\[ERROR|^Error", line)]
    return run.returncode, counts, errors


# GEOMETRY
def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def gap(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def uncovered(area, rects):
    """Cells of a grid over area, cut at every rectangle edge, that no rectangle covers."""
    xs = sorted({area[0], area[2]} | {v for r in rects for v in (r[0], r[2]) if area[0] < v < area[2]})
    ys = sorted({area[1], area[3]} | {v for r in rects for v in (r[1], r[3]) if area[1] < v < area[3]})
    covered = [[False] * (len(ys) - 1) for _ in range(len(xs) - 1)]
    x_index = {x: i for i, x in enumerate(xs)}
    y_index = {y: i for i, y in enumerate(ys)}
    for r in rects:
        if not overlaps(r, area):
            continue
        x1, x2 = x_index[max(r[0], area[0])], x_index[min(r[2], area[2])]
        y1, y2 = y_index[max(r[1], area[1])], y_index[min(r[3], area[3])]
        for i in range(x1, x2):
            column = covered[i]
            for j in range(y1, y2):
                column[j] = True
    return [(xs[i], ys[j], xs[i + 1], ys[j + 1]) for i in range(len(xs) - 1) for j in range(len(ys) - 1)
            if not covered[i][j]]


def touches(rect, die, edge):
    return {"west": rect[0] == die[0], "east": rect[2] == die[2],
            "south": rect[1] == die[1], "north": rect[3] == die[3]}[edge]


# CHECKS
def main():
    parser = argparse.ArgumentParser(description="Check an abstract LEF against the pin file and the routed DEF.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--pins", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--cover", nargs="+", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--openroad", required=True)
    parser.add_argument("--parent-layers", required=True, help="signal routing layers of the parent, as FIRST-LAST")
    parser.add_argument("--tolerance", type=float, default=0.01, help="pin centre tolerance in um")
    parser.add_argument("--timeout", type=float, default=600)
    args = parser.parse_args()

    for path in (args.lef, args.pins, args.def_file, args.tech_lef):
        if not os.path.isfile(path):
            raise Unreadable(f"missing file {path}")
    macro = read_abstract(args.lef)
    rows = read_pin_file(args.pins)
    die, origin, def_pins, straps = read_def(args.def_file, args.supply_layer)
    for row in rows:
        row["x"] -= origin[0]
        row["y"] -= origin[1]
    width, height = die[2] - die[0], die[3] - die[1]
    outline = (0.0, 0.0, width, height)

    # OUTLINE
    fields = macro["fields"]
    report(macro["name"] == args.top, "macro", f"name {macro['name']}, expected {args.top}")
    report(fields.get("CLASS") == ("BLOCK",), "class", f"{fields.get('CLASS')}")
    report(fields.get("ORIGIN") is not None and all(float(v) == 0 for v in fields["ORIGIN"]), "origin",
           f"{fields.get('ORIGIN')}")
    size = tuple(float(v) for v in fields.get("SIZE", ("nan", "nan")))
    report(size == (width, height), "size", f"{size[0]:g} x {size[1]:g} um, die {width:g} x {height:g} um")

    # OPENROAD
    status, marked, complaints, dump = read_back(args.openroad, args.tech_lef, args.lef, args.top, args.timeout)
    masters = [d for d in dump if d[0] == "master"]
    report(status == 0 and marked and not complaints and len(masters) == 1, "openroad read",
           f"exit {status}, {len(complaints)} warnings or errors" + "".join(f"\n    {c}" for c in complaints[:10]))
    layers = {d[1]: {"width": float(d[2]), "spacing": float(d[3]), "wide": float(d[4])} for d in dump if d[0] == "layer"}
    pitches = {d[1]: (int(d[5]), int(d[6])) for d in dump if d[0] == "layer"}
    units = [int(d[1]) for d in dump if d[0] == "units"]
    if masters:
        kind, read_width, read_height = masters[0][1], float(masters[0][2]), float(masters[0][3])
        report(kind == "BLOCK" and (read_width, read_height) == (width, height), "openroad size",
               f"{kind} {read_width:g} x {read_height:g} um")
    read_shapes = sorted((d[1], d[2], d[3], d[4], tuple(round(float(v), 4) for v in d[5:9])) for d in dump if d[0] == "pin")
    parsed_shapes = sorted((name, pin["direction"], pin["use"], layer, tuple(round(v, 4) for v in rect))
                           for name, pin in macro["pins"].items() for layer, rect in pin["shapes"])
    report(read_shapes == parsed_shapes, "openroad pins",
           f"{len(read_shapes)} pin shapes read, {len(parsed_shapes)} parsed")
    read_obs = sum(1 for d in dump if d[0] == "obs")
    parsed_obs = sum(len(r) for r in macro["obs"].values())
    report(read_obs == parsed_obs, "openroad obstructions", f"{read_obs} read, {parsed_obs} parsed")

    # PORTS
    lef_names, file_names, def_names = set(macro["pins"]), {r["port"] for r in rows}, set(def_pins)
    for name in sorted(lef_names | file_names | def_names):
        where = [label for label, names in (("abstract", lef_names), ("pin file", file_names), ("DEF", def_names))
                 if name not in names]
        if where:
            report(False, f"port {name}", f"missing from the {' and the '.join(where)}")
    report(lef_names == file_names == def_names, "port names",
           f"{len(lef_names)} in the abstract, {len(file_names)} in the pin file, {len(def_names)} in the DEF")

    # PINS
    unmatched = {name: list(pin["shapes"]) for name, pin in macro["pins"].items()}
    for row in rows:
        name = row["port"]
        pin = macro["pins"].get(name)
        item = f"pin {name} {row['edge']} ({row['x']:.3f}, {row['y']:.3f})"
        if pin is None:
            report(False, item, "not in the abstract")
            continue
        problems = []
        if pin["direction"] != row["direction"]:
            problems.append(f"direction {pin['direction']}, pin file {row['direction']}")
        if name in def_pins:
            if pin["direction"] != def_pins[name]["direction"]:
                problems.append(f"direction {pin['direction']}, DEF {def_pins[name]['direction']}")
            if pin["use"] != def_pins[name]["use"]:
                problems.append(f"use {pin['use']}, DEF {def_pins[name]['use']}")
        best = None
        for layer, rect in unmatched.get(name, []):
            centre = ((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
            offset = max(abs(centre[0] - row["x"]), abs(centre[1] - row["y"]))
            if layer == row["layer"] and (best is None or offset < best[0]):
                best = (offset, layer, rect)
        if best is None or best[0] > args.tolerance:
            problems.append(f"no {row['layer']} shape centred within {args.tolerance} um"
                            + (f", nearest {best[0]:.3f} um off" if best else ""))
        else:
            unmatched[name].remove((best[1], best[2]))
            if not touches(best[2], outline, row["edge"]):
                problems.append(f"shape does not reach the {row['edge']} die edge")
        report(not problems, item, "; ".join(problems) or
               f"{pin['direction'].lower()} {row['layer']}, centre within {best[0]:.3f} um")
    for name, shapes in sorted(unmatched.items()):
        for layer, rect in shapes:
            report(False, f"pin {name}", f"{layer} shape {rect} has no line in the pin file")

    # SUPPLY
    supply = {name for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    ends = []
    for net, strap in straps:
        for side, x in (("west", strap[0]), ("east", strap[2])):
            ends.append((net, side, strap, x))
    for net, side, strap, x in ends:
        shapes = [rect for layer, rect in macro["pins"].get(net, {"shapes": []})["shapes"]
                  if layer == args.supply_layer and rect[1] == strap[1] and rect[3] == strap[3]
                  and (rect[0] == x if side == "west" else rect[2] == x)]
        at_edge = x == (outline[0] if side == "west" else outline[2])
        report(len(shapes) == 1 and at_edge, f"supply {net} {side} y {(strap[1] + strap[3]) / 2:.3f}",
               f"{len(shapes)} {args.supply_layer} pins at the strap end, strap {'reaches' if at_edge else 'stops short of'} the die edge")
    for name in sorted(supply):
        strays = [rect for layer, rect in macro["pins"][name]["shapes"]
                  if layer != args.supply_layer or not any(n == name and s[1] == rect[1] and s[3] == rect[3]
                                                          and (rect[0] == s[0] or rect[2] == s[2]) for n, s in straps)]
        report(not strays, f"supply {name}", f"{len(strays)} shapes off the {args.supply_layer} strap ends")

    # OBSTRUCTIONS
    for layer in args.cover:
        rects = macro["obs"].get(layer, [])
        outside = [r for r in rects if not (r[0] >= 0 and r[1] >= 0 and r[2] <= width and r[3] <= height)]
        pins_here = [rect for name, pin in macro["pins"].items() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
        reach = 2 * layers[layer]["wide"] if layer in layers else 0.0
        zones = [(r[0] - reach, r[1] - reach, r[2] + reach, r[3] + reach) for r in pins_here]
        open_cells = [cell for cell in uncovered(outline, rects) if not any(overlaps(cell, zone) and
                      cell[0] >= zone[0] and cell[1] >= zone[1] and cell[2] <= zone[2] and cell[3] <= zone[3] for zone in zones)]
        report(bool(rects) and not outside and not open_cells and layer in layers, f"cover {layer}",
               f"{len(rects)} rectangles, {len(outside)} outside the die, {len(open_cells)} open areas away from pins"
               + (f", first at {open_cells[0]}" if open_cells else ""))
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer, rect in pin["shapes"]:
            if layer not in args.cover:
                report(False, f"access {name}", f"pin on {layer}, which is not a covered layer")
                continue
            nearest = min((gap(rect, r) for r in macro["obs"].get(layer, [])), default=float("inf"))
            limit = layers[layer]["spacing"] if layer in layers else float("inf")
            report(nearest >= limit - 1e-9, f"access {name}",
                   f"nearest {layer} obstruction {nearest:.3f} um from the pin, spacing {limit:g} um")

    signal = sorted(name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND"))
    if units and pitches:
        status, counts, errors = pin_access(args.openroad, args.tech_lef, args.lef, args.top, pitches,
                                            args.parent_layers, units[0],
                                            (width, height), signal, args.timeout)
        found = counts.get("macroValidPlanarAp", 0) + counts.get("macroValidViaAp", 0)
        report(status == 0 and not errors and "macroNoAp" in counts and counts["macroNoAp"] == 0 and found >= len(signal),
               "openroad pin access", f"exit {status}, {len(signal)} signal pins, {found} access points, "
               f"{counts.get('macroNoAp', 'no count of')} pins without" + "".join(f"\n    {e}" for e in errors[:10]))
    else:
        report(False, "openroad pin access", "no layers or units read back")

    rects = macro["obs"].get(args.supply_layer, [])
    loose = [r for r in rects if not any(s[0] <= r[0] and s[1] <= r[1] and r[2] <= s[2] and r[3] <= s[3] for _, s in straps)]
    report(bool(rects) and not loose, f"cover {args.supply_layer}",
           f"{len(rects)} rectangles, {len(loose)} off the supply straps")
    pin_rects = [rect for pin in macro["pins"].values() for layer, rect in pin["shapes"] if layer == args.supply_layer]
    bare = []
    for net, strap in straps:
        for cell in uncovered(strap, rects):
            if not any(cell[0] >= p[0] and cell[1] >= p[1] and cell[2] <= p[2] and cell[3] <= p[3] for p in pin_rects):
                bare.append((net, cell))
    report(not bare, f"straps {args.supply_layer}", f"{len(straps)} straps, {len(bare)} parts neither obstructed nor pins"
           + (f", first {bare[0]}" if bare else ""))

    size_bytes = os.path.getsize(args.lef)
    print(f"ABSTRACT {checked} items, {len(failures)} failed, abstract {size_bytes} bytes")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError, ValueError, KeyError, IndexError, subprocess.SubprocessError) as error:
        print(f"ABSTRACT FAIL check: {type(error).__name__}: {error}")
        sys.exit(1)
