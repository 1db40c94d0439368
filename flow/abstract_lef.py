import argparse
import re
import sys


class AbstractError(Exception):
    pass


# GEOMETRY
# DEF orientations as maps of a point about the placement origin.
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


def place(rect, orient, dx, dy):
    turn = ORIENTS[orient]
    x1, y1 = turn(rect[0], rect[1])
    x2, y2 = turn(rect[2], rect[3])
    return (min(x1, x2) + dx, min(y1, y2) + dy, max(x1, x2) + dx, max(y1, y2) + dy)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def subtract(area, holes):
    """Rectangles covering area less the holes, in horizontal slabs merged upwards."""
    holes = [clip(hole, area) for hole in holes if overlaps(hole, area)]
    cuts = sorted({area[1], area[3]} | {y for hole in holes for y in (hole[1], hole[3])})
    pieces = []
    open_pieces = {}
    for bottom, top in zip(cuts, cuts[1:]):
        spans = sorted((hole[0], hole[2]) for hole in holes if hole[1] < top and bottom < hole[3])
        free = []
        x = area[0]
        for left, right in spans:
            if left > x:
                free.append((x, left))
            x = max(x, right)
        if x < area[2]:
            free.append((x, area[2]))
        next_open = {}
        for span in free:
            if span in open_pieces:
                start = open_pieces.pop(span)
            else:
                start = bottom
            next_open[span] = start
        for span, start in open_pieces.items():
            pieces.append((span[0], start, span[1], bottom))
        open_pieces = next_open
    for span, start in open_pieces.items():
        pieces.append((span[0], start, span[1], area[3]))
    return sorted(pieces, key=lambda r: (r[1], r[0]))


# TECHNOLOGY
def read_tech(path):
    layers = {}
    vias = {}
    block = None
    table = False
    with open(path) as lef:
        for line in lef:
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            if block is None:
                if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and ";" not in words:
                    block = (words[0], words[1])
                    if words[0] == "LAYER":
                        layers[words[1]] = {"type": None, "pitch": None, "width": None, "spacing": []}
                    elif words[0] == "VIA":
                        vias[words[1]] = {}
                        via_layer = None
                continue
            if words == ["END", block[1]]:
                block = None
                table = False
                continue
            kind, name = block
            if kind == "LAYER":
                layer = layers[name]
                if table:
                    if words[0] == "WIDTH":
                        layer["spacing"] += [float(w) for w in words[2:] if w != ";"]
                    table = ";" not in words
                elif words[0] == "SPACINGTABLE":
                    table = True
                elif words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "PITCH":
                    values = [float(w) for w in words[1:] if w != ";"]
                    layer["pitch"] = (values[0], values[-1])
                elif words[0] == "WIDTH":
                    layer["width"] = float(words[1])
                elif words[0] == "SPACING" and len(words) == 3:
                    layer["spacing"].append(float(words[1]))
            elif kind == "VIA":
                if words[0] == "LAYER":
                    via_layer = words[1]
                    vias[name].setdefault(via_layer, [])
                elif words[0] == "RECT" and via_layer is not None:
                    vias[name][via_layer].append(tuple(float(w) for w in words[1:5]))
    routing = {name: layer for name, layer in layers.items() if layer["type"] == "ROUTING"}
    for name, layer in routing.items():
        if layer["pitch"] is None or layer["width"] is None or not layer["spacing"]:
            raise AbstractError(f"{path}: layer {name} lacks a pitch, width or spacing")
    return routing, vias


# CELL VIEWS
def read_masters(paths, routing):
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": None, "layers": set()}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "LAYER" and words[1] in routing:
                    masters[name]["layers"].add(words[1])
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


# DEF
def statements(lines):
    """Token lists of the statements of one section, up to its END line."""
    tokens = []
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            return
        for word in words:
            if word == ";":
                yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise AbstractError("DEF ends inside a section")


def via_shapes(tokens, units):
    """Metal rectangles of a DEF via, either drawn or given by a via rule."""
    shapes = {}
    rule = {}
    i = 0
    while i < len(tokens):
        if tokens[i] == "+" and tokens[i + 1] == "RECT":
            layer = tokens[i + 2]
            values = [int(t) for t in tokens[i + 3:i + 11] if t not in "()"]
            shapes.setdefault(layer, []).append((min(values[0], values[2]), min(values[1], values[3]),
                                                 max(values[0], values[2]), max(values[1], values[3])))
            i += 11
        elif tokens[i] == "+" and tokens[i + 1] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN",
                                                     "OFFSET", "LAYERS", "VIARULE", "PATTERN"):
            key = tokens[i + 1]
            j = i + 2
            while j < len(tokens) and tokens[j] != "+":
                j += 1
            rule[key] = tokens[i + 2:j]
            i = j
        elif tokens[i] == "+" and tokens[i + 1] == "POLYGON":
            raise AbstractError(f"via {tokens[0]} is drawn with polygons")
        else:
            i += 1
    if "LAYERS" in rule:
        bottom, _, top = rule["LAYERS"]
        cut_x, cut_y = (int(v) for v in rule["CUTSIZE"])
        space_x, space_y = (int(v) for v in rule["CUTSPACING"])
        rows, columns = (int(v) for v in rule.get("ROWCOL", ["1", "1"]))
        enclosure = [int(v) for v in rule["ENCLOSURE"]]
        offset = [int(v) for v in rule.get("OFFSET", ["0", "0", "0", "0"])]
        origin = [int(v) for v in rule.get("ORIGIN", ["0", "0"])]
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        for layer, ex, ey, ox, oy in ((bottom, enclosure[0], enclosure[1], offset[0], offset[1]),
                                      (top, enclosure[2], enclosure[3], offset[2], offset[3])):
            cx, cy = origin[0] + ox, origin[1] + oy
            shapes.setdefault(layer, []).append((cx - half_x - ex, cy - half_y - ey, cx + half_x + ex, cy + half_y + ey))
    return shapes


ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD"}


def wiring(tokens, special, tech_width, via_layers, emit):
    """Walk the routing of one net statement and emit (layer, rectangle) for every wire, patch and via."""
    i = 0
    n = len(tokens)
    layer = None
    width = 0
    point = None

    def segment(a, b, extend_a, extend_b):
        half = width / 2
        if a[0] == b[0]:
            low, high = sorted((a, b), key=lambda p: p[1])
            ext_low = extend_a if low is a else extend_b
            ext_high = extend_b if low is a else extend_a
            emit(layer, (a[0] - half, low[1] - ext_low, a[0] + half, high[1] + ext_high))
        elif a[1] == b[1]:
            low, high = sorted((a, b), key=lambda p: p[0])
            ext_low = extend_a if low is a else extend_b
            ext_high = extend_b if low is a else extend_a
            emit(layer, (low[0] - ext_low, a[1] - half, high[0] + ext_high, a[1] + half))
        else:
            raise AbstractError(f"diagonal wire on {layer}")

    while i < n:
        word = tokens[i]
        if word == "NEW" or (word == "+" and i + 1 < n and tokens[i + 1] in ROUTE_KEYS):
            if word == "+":
                i += 1
                if tokens[i] == "SHIELD":
                    i += 1
            layer = tokens[i + 1]
            i += 2
            if special:
                width = int(tokens[i])
                i += 1
            else:
                width = tech_width(layer)
            point = None
            extension = None
            while i < n and tokens[i] != "(":
                if tokens[i] == "+" and tokens[i + 1] in ("SHAPE", "STYLE", "MASK"):
                    i += 3
                elif tokens[i] == "TAPER":
                    i += 1
                elif tokens[i] in ("TAPERRULE", "STYLE"):
                    raise AbstractError(f"wire with {tokens[i]} on {layer}")
                else:
                    raise AbstractError(f"unexpected {tokens[i]} after layer {layer}")
            continue
        if word == "(" and layer is not None:
            j = tokens.index(")", i)
            values = tokens[i + 1:j]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            given = int(values[2]) if len(values) > 2 else None
            ext = given if given is not None else (0 if special else width / 2)
            if point is not None and width:
                segment(point, (x, y), extension, ext)
            point = (x, y)
            extension = ext
            i = j + 1
            continue
        if word == "MASK":
            i += 2
            continue
        if word == "VIRTUAL":
            j = tokens.index(")", i)
            point = (int(tokens[i + 2]), int(tokens[i + 3]))
            i = j + 1
            continue
        if word == "RECT" and layer is not None and tokens[i + 1] == "(":
            dx1, dy1, dx2, dy2 = (int(t) for t in tokens[i + 2:i + 6])
            emit(layer, (point[0] + min(dx1, dx2), point[1] + min(dy1, dy2),
                         point[0] + max(dx1, dx2), point[1] + max(dy1, dy2)))
            i += 7
            continue
        if word == "+" and i + 1 < n and tokens[i + 1] == "RECT":
            values = [int(t) for t in tokens[i + 3:i + 11] if t not in "()"]
            emit(tokens[i + 2], (min(values[0], values[2]), min(values[1], values[3]),
                                 max(values[0], values[2]), max(values[1], values[3])))
            layer = None
            i += 11
            continue
        if word == "+" and i + 1 < n and tokens[i + 1] in ("POLYGON", "VIA"):
            raise AbstractError(f"special wiring with + {tokens[i + 1]} is not read")
        if word == "+":
            layer = None
            i += 2
            continue
        if layer is not None and point is not None:
            if word not in via_layers:
                raise AbstractError(f"unknown via {word}")
            orient = "N"
            i += 1
            if i < n and tokens[i] in ORIENTS:
                orient = tokens[i]
                i += 1
            repeat = [(0, 0)]
            if i < n and tokens[i] == "DO":
                count_x, count_y, step_x, step_y = (int(tokens[i + k]) for k in (1, 3, 5, 6))
                repeat = [(a * step_x, b * step_y) for a in range(count_x) for b in range(count_y)]
                i += 7
            for via_layer, rects in via_layers[word].items():
                for rect in rects:
                    for dx, dy in repeat:
                        emit(via_layer, place(rect, orient, point[0] + dx, point[1] + dy))
            others = [name for name in via_layers[word] if name != layer]
            if layer in via_layers[word] and len(others) == 1:
                layer = others[0]
            continue
        i += 1


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Write the abstract LEF of a routed block from its DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="views of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cover", nargs="+", required=True, help="layers obstructed over the whole die")
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routing, tech_vias = read_tech(args.tech_lef)
    for name in args.cover + [args.supply_layer]:
        if name not in routing:
            raise AbstractError(f"{name} is no routing layer of {args.tech_lef}")
    masters = read_masters(args.lef, routing)
    allowed = set(args.cover)

    units = die = None
    def_vias = {}
    pins = []
    strips = {}
    strip_bounds = {}
    vias = {}
    supply_shapes = []
    foreign = {}
    touched = {}
    used_masters = set()
    placements = []

    def tech_width(layer):
        return round(routing[layer]["width"] * units)

    def via_table():
        table = {name: {layer: [tuple(round(v * units) for v in rect) for rect in rects]
                        for layer, rects in via.items() if layer in routing}
                 for name, via in tech_vias.items()}
        table.update({name: {layer: rects for layer, rects in via.items() if layer in routing}
                      for name, via in def_vias.items()})
        return table

    def record(kind, net):
        def emit(layer, rect):
            touched.setdefault(layer, set()).add(kind)
            if kind == "special" and layer == args.supply_layer:
                supply_shapes.append(rect)
            if layer in strip_bounds and overlaps(rect, strip_bounds[layer]):
                for strip, pin_net in strips[layer]:
                    if pin_net != net and overlaps(rect, strip):
                        foreign.setdefault(layer, []).append(clip(rect, strip))
        return emit

    with open(args.def_file) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "UNITS":
                units = int(words[3])
                vias = via_table()
            elif key == "DIEAREA":
                values = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                xs, ys = values[0::2], values[1::2]
                if len(values) not in (4, 8) or len(set(xs)) != 2 or len(set(ys)) != 2:
                    raise AbstractError("the die is not a rectangle")
                die = (min(xs), min(ys), max(xs), max(ys))
            elif key == "VIAS":
                for tokens in statements(lines):
                    def_vias[tokens[1]] = via_shapes(tokens[1:], units)
                vias = via_table()
            elif key == "COMPONENTS":
                for tokens in statements(lines):
                    master = tokens[2]
                    used_masters.add(master)
                    if "(" in tokens:
                        at = tokens.index("(")
                        placements.append((tokens[1], master, int(tokens[at + 1]), int(tokens[at + 2]), tokens[at + 4]))
            elif key == "PINS":
                for tokens in statements(lines):
                    pin = {"name": tokens[1], "net": tokens[1], "direction": "INOUT", "use": "SIGNAL", "ports": []}
                    shapes = []
                    placed = 0
                    i = 2
                    while i < len(tokens):
                        if tokens[i] != "+":
                            raise AbstractError(f"pin {pin['name']}: unexpected {tokens[i]}")
                        word = tokens[i + 1]
                        if word in ("NET", "DIRECTION", "USE"):
                            pin[word.lower()] = tokens[i + 2]
                            i += 3
                        elif word == "SPECIAL":
                            i += 2
                        elif word == "PORT":
                            shapes = []
                            pin["ports"].append(shapes)
                            i += 2
                        elif word == "LAYER":
                            j = tokens.index(")", tokens.index(")", i) + 1)
                            values = [int(t) for t in tokens[i + 3:j] if re.fullmatch(r"-?\d+", t)]
                            shapes.append([tokens[i + 2], (values[-4], values[-3], values[-2], values[-1])])
                            i = j + 1
                        elif word in ("FIXED", "PLACED", "COVER"):
                            x, y, orient = int(tokens[i + 3]), int(tokens[i + 4]), tokens[i + 6]
                            if not pin["ports"]:
                                pin["ports"].append(shapes)
                            for shape in shapes:
                                shape[1] = place(shape[1], orient, x, y)
                            placed += 1
                            i += 7
                        else:
                            raise AbstractError(f"pin {pin['name']}: + {word} is not read")
                    pin["shapes"] = [tuple(shape) for port in pin["ports"] for shape in port]
                    if not pin["shapes"] or placed != len(pin["ports"]):
                        raise AbstractError(f"pin {pin['name']} has no shape or an unplaced port")
                    pins.append(pin)
                strips = pin_strips(pins, die, routing, units, allowed)
                strip_bounds = {layer: (min(s[0][0] for s in items), min(s[0][1] for s in items),
                                        max(s[0][2] for s in items), max(s[0][3] for s in items))
                                for layer, items in strips.items()}
            elif key == "FILLS" and int(words[1]) > 0:
                raise AbstractError("metal fill in the DEF is not read")
            elif key in ("SPECIALNETS", "NETS") and not pins:
                raise AbstractError(f"{key} come before PINS")
            elif key == "SPECIALNETS":
                for tokens in statements(lines):
                    wiring(tokens, True, tech_width, vias, record("special", tokens[1]))
            elif key == "NETS":
                for tokens in statements(lines):
                    if "NONDEFAULTRULE" in tokens:
                        raise AbstractError(f"net {tokens[1]} has a non-default rule")
                    wiring(tokens, False, tech_width, vias, record("signal", tokens[1]))

    if die is None or units is None or not pins:
        raise AbstractError(f"{args.def_file}: no units, die area or pins")

    # PREMISES
    # Every layer the block uses must be drawn: the covered layers whole, the supply layer
    # as its own shapes. Anything else would be hidden from the parent.
    for layer, kinds in sorted(touched.items()):
        if layer not in allowed and not (layer == args.supply_layer and kinds == {"special"}):
            raise AbstractError(f"{' and '.join(sorted(kinds))} wiring on {layer}, which the abstract does not obstruct")
    for master in sorted(used_masters):
        if master not in masters:
            raise AbstractError(f"no view of master {master}")
        extra = masters[master]["layers"] - allowed
        if extra:
            raise AbstractError(f"master {master} has shapes on {', '.join(sorted(extra))}")
    all_strips = [strip for layer_strips in strips.values() for strip, _ in layer_strips]
    for name, master, x, y, orient in placements:
        width, height = (round(v * units) for v in masters[master]["size"])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        for strip in all_strips:
            if overlaps(box, strip):
                raise AbstractError(f"instance {name} lies in the access strip of a pin")

    # OBSTRUCTIONS
    obstructions = {}
    for layer in args.cover:
        holes = [strip for strip, _ in strips.get(layer, ())]
        obstructions[layer] = subtract(die, holes) + sorted(set(foreign.get(layer, [])))
    supply_layer_pins = [shape for pin in pins for layer, shape in pin["shapes"] if layer == args.supply_layer]
    kept = []
    for shape in sorted(set(supply_shapes), key=lambda r: -(r[2] - r[0]) * (r[3] - r[1])):
        if not any(contains(other, shape) for other in kept):
            kept.append(shape)
    obstructions[args.supply_layer] = sorted(
        (piece for shape in kept for piece in subtract(shape, supply_layer_pins)), key=lambda r: (r[1], r[0]))

    write_lef(args.output, args.top, die, units, pins, obstructions)
    print(f"abstract {args.output}: {len(pins)} pins, die {fmt(die[2] - die[0], units)} x {fmt(die[3] - die[1], units)} um")
    for layer, rects in obstructions.items():
        print(f"abstract {layer}: {len(rects)} obstruction rectangles, {len(foreign.get(layer, []))} from other nets in pin strips")


def pin_strips(pins, die, routing, units, allowed):
    """Access strip of every pin on a covered layer, as (strip, net) by layer.

    The strip runs from the nearest die edge to the pin's far side, widened on both sides and
    at the far end by the largest spacing of the layer. The parent's router holds a wire on the
    pin to that spacing from the die-wide obstruction, and finds no access at the minimum spacing."""
    strips = {}
    for pin in pins:
        for layer, shape in pin["shapes"]:
            if layer not in allowed:
                continue
            space = round(max(routing[layer]["spacing"]) * units)
            gaps = {"west": shape[0] - die[0], "east": die[2] - shape[2],
                    "south": shape[1] - die[1], "north": die[3] - shape[3]}
            edge = min(gaps, key=gaps.get)
            x1, y1, x2, y2 = shape
            if edge == "west":
                strip = (die[0], y1 - space, x2 + space, y2 + space)
            elif edge == "east":
                strip = (x1 - space, y1 - space, die[2], y2 + space)
            elif edge == "south":
                strip = (x1 - space, die[1], x2 + space, y2 + space)
            else:
                strip = (x1 - space, y1 - space, x2 + space, die[3])
            strips.setdefault(layer, []).append((clip(strip, die), pin["net"]))
    return strips


def fmt(value, units):
    digits = len(str(units)) - 1
    text = f"{value / units:.{digits}f}"
    return text.rstrip("0").rstrip(".") if "." in text else text


def write_lef(path, top, die, units, pins, obstructions):
    def rect(r):
        return " ".join(fmt(v, units) for v in (r[0] - die[0], r[1] - die[1], r[2] - die[0], r[3] - die[1]))

    out = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
           f"MACRO {top}", "  CLASS BLOCK ;", f"  FOREIGN {top} 0 0 ;", "  ORIGIN 0 0 ;",
           f"  SIZE {fmt(die[2] - die[0], units)} BY {fmt(die[3] - die[1], units)} ;"]
    for pin in pins:
        out += [f"  PIN {pin['name']}", f"    DIRECTION {pin['direction']} ;", f"    USE {pin['use']} ;"]
        for port in pin["ports"]:
            out.append("    PORT")
            for layer, shape in port:
                out += [f"      LAYER {layer} ;", f"        RECT {rect(shape)} ;"]
            out.append("    END")
        out.append(f"  END {pin['name']}")
    out.append("  OBS")
    for layer, rects in obstructions.items():
        out.append(f"    LAYER {layer} ;")
        out += [f"      RECT {rect(r)} ;" for r in rects]
    out += ["  END", f"END {top}", "", "END LIBRARY"]
    with open(path, "w") as lef:
        lef.write("\n".join(out) + "\n")


if __name__ == "__main__":
    try:
        main()
    except (AbstractError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"abstract: {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
