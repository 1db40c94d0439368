#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys

HELD_VIAS = ('L1M1_',)
CHANGEABLE_LAYERS = {'met1', 'met2', 'met3', 'met4'}
CHANGEABLE_VIAS = ('M1M2_', 'M2M3_', 'M3M4_', 'via2_', 'via3_', 'via4_')
VIA_LAYER = {'L1M1_': 'mcon', 'M1M2_': 'via', 'M2M3_': 'via2', 'M3M4_': 'via3', 'M4M5_': 'via4',
             'via2_': 'via', 'via3_': 'via2', 'via4_': 'via3', 'via5_': 'via4'}


def fail(message):
    print(f'ECO-FAIL {message}', file=sys.stderr)
    sys.exit(1)


# DEF READING
class Def:
    def __init__(self, path):
        self.text = open(path).read()
        start = self.text.index('\nNETS ') + 1
        end = self.text.index('\nEND NETS', start) + 1
        self.head = self.text[:start]
        self.tail = self.text[end:]
        nets_block = self.text[start:end]
        self.nets_line, body = nets_block.split('\n', 1)
        self.order = []
        self.nets = {}
        for entry in re.findall(r'^    - .*?;\n', body, re.S | re.M):
            name = entry.split(None, 2)[1]
            self.order.append(name)
            self.nets[name] = entry
        self.components = {}
        components = self.text[self.text.index('\nCOMPONENTS '):self.text.index('\nEND COMPONENTS')]
        for name, master, x, y, orient in re.findall(
                r'^    - (\S+) (\S+) (?:\+ SOURCE \w+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+) ;',
                components, re.M):
            self.components[name] = (master, int(x), int(y), orient)

    def write(self, path, nets, order):
        with open(path, 'w') as out:
            out.write(self.head)
            out.write(f'NETS {len(order)} ;\n')
            for name in order:
                out.write(nets[name])
            out.write(self.tail)


def split_entry(entry):
    """Connections, the other properties and the routing lines of a net."""
    lines = entry.rstrip('\n').rstrip(';').rstrip().split('\n')
    header = []
    routing = []
    in_routing = False
    for line in lines:
        stripped = line.strip()
        if stripped.startswith('+ ROUTED'):
            in_routing = True
            routing.append(stripped[len('+ ROUTED'):].strip())
        elif in_routing and stripped.startswith('NEW '):
            routing.append(stripped[4:].strip())
        else:
            in_routing = False
            header.append(line)
    text = ' '.join(header)
    connections = re.findall(r'\( (\S+) (\S+) \)', text.split(' + ')[0])
    properties = [p.strip() for p in text.split(' + ')[1:]]
    return connections, properties, routing


def join_entry(name, connections, properties, routing):
    text = f'    - {name}' + ''.join(f' ( {i} {p} )' for i, p in connections)
    text += ''.join(f' + {p}' for p in properties)
    for index, element in enumerate(routing):
        text += '\n      ' + ('+ ROUTED ' if index == 0 else 'NEW ') + element
    return text + ' ;\n'


def element_kind(element):
    """Layer of a routing element: a routing layer for wires and patches, the cut layer for vias."""
    tokens = element.split()
    layer = tokens[0]
    if tokens[-1] != ')' and not tokens[-1].startswith('(') and 'RECT' not in tokens:
        for prefix, cut in VIA_LAYER.items():
            if tokens[-1].startswith(prefix):
                if len(re.findall(r'\(', element)) == 1:
                    return cut
                return 'mixed'
    return layer


def is_held_via(element):
    tokens = element.split()
    return len(tokens) == 6 and tokens[0] == 'li1' and tokens[5].startswith(HELD_VIAS)


# LEF READING
def read_lef_macros(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'^MACRO (\S+)\n(.*?)^END \1\s*$', text, re.S | re.M):
            macros[match.group(1)] = match.group(0)
    return macros


def macro_size(macro_text):
    width, height = re.search(r'SIZE ([\d.]+) BY ([\d.]+)', macro_text).groups()
    return round(float(width) * 1000), round(float(height) * 1000)


def pin_rects(macro_text, pin):
    body = re.search(rf'^  PIN {re.escape(pin)}\n(.*?)^  END {re.escape(pin)}\s*$', macro_text, re.S | re.M).group(1)
    rects = []
    layer = None
    for line in body.split('\n'):
        tokens = line.split()
        if tokens[:1] == ['LAYER']:
            layer = tokens[1]
        elif tokens[:1] == ['RECT']:
            rects.append((layer, [round(float(v) * 1000) for v in tokens[1:5]]))
    return rects


def read_via_pads(tech_lef):
    pads = {}
    text = open(tech_lef).read()
    for name, body in re.findall(r'^VIA (\S+)[^\n]*\n(.*?)^END \1', text, re.S | re.M):
        layer = None
        for line in body.split('\n'):
            tokens = line.split()
            if tokens[:1] == ['LAYER']:
                layer = tokens[1]
            elif tokens[:1] == ['RECT'] and layer == 'met1':
                pads[name] = [round(float(v) * 1000) for v in tokens[1:5]]
    return pads


# PLACEMENT TRANSFORMS
def to_die(point, place, size):
    x, y = point
    _, ox, oy, orient = place
    width, height = size
    table = {'N': (ox + x, oy + y), 'S': (ox + width - x, oy + height - y),
             'FN': (ox + width - x, oy + y), 'FS': (ox + x, oy + height - y)}
    if orient not in table:
        fail(f'orientation {orient} of a touched cell is not handled')
    return table[orient]


def to_master(point, place, size):
    x, y = point
    _, ox, oy, orient = place
    width, height = size
    table = {'N': (x - ox, y - oy), 'S': (ox + width - x, oy + height - y),
             'FN': (ox + width - x, y - oy), 'FS': (x - ox, oy + height - y)}
    return table[orient]


def rect_transform(rect, function, place, size):
    x1, y1 = function((rect[0], rect[1]), place, size)
    x2, y2 = function((rect[2], rect[3]), place, size)
    return [min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)]


def microns(values):
    return ' '.join(f'{v / 1000:.3f}' for v in values)


# PREPARE
def read_edits(path):
    edits = []
    for number, line in enumerate(open(path), 1):
        tokens = line.split('#')[0].split()
        if not tokens:
            continue
        verb = tokens[0]
        if (verb, len(tokens)) not in {('disconnect', 3), ('connect', 4), ('create_net', 2), ('rename_net', 3)}:
            fail(f'{path}:{number}: cannot read "{line.strip()}"')
        edits.append(tokens)
    return edits


def prepare(args):
    start = Def(args.start_def)
    macros = read_lef_macros(args.cell_lef)
    pads = read_via_pads(args.tech_lef)
    edits = read_edits(args.edits)
    renames = [edit[1:] for edit in edits if edit[0] == 'rename_net']
    edits = [edit for edit in edits if edit[0] != 'rename_net']

    # CONNECTIONS AFTER THE EDIT
    connections = {name: split_entry(start.nets[name])[0] for name in start.nets}
    pin_net = {}
    for name, pins in connections.items():
        for pin in pins:
            pin_net[pin] = name
    original_net = dict(pin_net)
    changed = []
    created = []
    for edit in edits:
        if edit[0] == 'create_net':
            if edit[1] in connections:
                fail(f'net {edit[1]} exists already')
            connections[edit[1]] = []
            created.append(edit[1])
            changed.append(edit[1])
            continue
        pin = (edit[1], edit[2])
        if edit[1] not in start.components:
            fail(f'no cell {edit[1]}')
        if edit[0] == 'disconnect':
            net = pin_net.pop(pin, None)
            if net is None:
                fail(f'{edit[1]}/{edit[2]} is on no net')
            connections[net].remove(pin)
        else:
            if pin in pin_net:
                fail(f'{edit[1]}/{edit[2]} is still on {pin_net[pin]}: disconnect it first')
            if edit[3] not in connections:
                fail(f'no net {edit[3]}')
            pin_net[pin] = edit[3]
            connections[edit[3]].append(pin)
            net = edit[3]
        if net not in changed:
            changed.append(net)
        if edit[0] == 'disconnect' and pin in original_net and original_net[pin] not in changed:
            changed.append(original_net[pin])

    # VIAS AT THE PINS OF THE CHANGED NETS
    old_vias = {}
    for name in changed:
        if name in start.nets:
            old_vias[name] = [e for e in split_entry(start.nets[name])[2] if is_held_via(e)]
    kept = collections.defaultdict(list)
    pad_pins = collections.defaultdict(dict)
    placed = set()
    for name in changed:
        for pin in connections[name]:
            instance, terminal = pin
            if instance == 'PIN':
                continue
            place = start.components[instance]
            master = macros.get(place[0])
            if master is None:
                fail(f'{instance}/{terminal}: master {place[0]} is not a standard cell of the LEF')
            size = macro_size(master)
            shapes = pin_rects(master, terminal)
            rects = [r for layer, r in shapes if layer == 'li1']
            if not rects and any(layer == 'met1' for layer, _ in shapes):
                continue
            if not rects:
                fail(f'{instance}/{terminal} has no li1 or met1 shape')
            die_rects = [rect_transform(r, to_die, place, size) for r in rects]
            source = original_net.get(pin)
            found = []
            for element in old_vias.get(source, []):
                tokens = element.split()
                x, y = int(tokens[2]), int(tokens[3])
                if any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in die_rects):
                    found.append(element)
            if source is None:
                fail(f'{instance}/{terminal} was on no net, so it has no via and cannot be reached in metal')
            if not found:
                fail(f'{instance}/{terminal} has no via on its net {source}, so it cannot be reached in metal')
            pads_here = []
            for element in found:
                tokens = element.split()
                x, y, via = int(tokens[2]), int(tokens[3]), tokens[5]
                pad = pads[via]
                pads_here.append(rect_transform([x + pad[0], y + pad[1], x + pad[2], y + pad[3]], to_master, place, size))
                kept[name].append(element)
                placed.add((source, element))
            pad_pins[instance][terminal] = (pads_here, rects)

    # A pin that leaves its net must join another: its via stays, and would still tie it to the old net
    for source, elements in old_vias.items():
        for element in elements:
            if (source, element) not in placed:
                fail(f'the via {element} of {source} is at a pin that joins no net')

    # SCRATCH MASTERS
    copies = {}
    lef = ['VERSION 5.8 ;', 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', '']
    for index, (instance, pins) in enumerate(sorted(pad_pins.items())):
        master = start.components[instance][0]
        copy = f'{master}_eco{index}'
        copies[instance] = copy
        text = macros[master]
        text = re.sub(rf'^MACRO {master}$', f'MACRO {copy}', text, flags=re.M)
        text = re.sub(rf'^END {master}\s*$', f'END {copy}', text, flags=re.M)
        obstructions = []
        for terminal, (pad_rects, li1_rects) in pins.items():
            port = '    PORT\n      LAYER met1 ;\n' + ''.join(f'        RECT {microns(r)} ;\n' for r in pad_rects) + '    END\n'
            pattern = rf'(^  PIN {re.escape(terminal)}\n.*?)^    PORT\n.*^    END\n(^  END {re.escape(terminal)}\s*$)'
            text, count = re.subn(pattern, lambda m: m.group(1) + port + m.group(2), text, flags=re.S | re.M)
            if count != 1:
                fail(f'cannot rewrite pin {terminal} of {master}')
            obstructions += [f'        RECT {microns(r)} ;' for r in li1_rects]
        block = '    LAYER li1 ;\n' + '\n'.join(obstructions) + '\n'
        if re.search(r'^  OBS\s*$', text, re.M):
            text = re.sub(r'^  OBS\s*\n', lambda m: m.group(0) + block, text, count=1, flags=re.M)
        else:
            text = re.sub(rf'^END {copy}', f'  OBS\n{block}  END\nEND {copy}', text, flags=re.M)
        lef.append(text.rstrip() + '\n')
    lef.append('END LIBRARY')
    with open(f'{args.out}/scratch.lef', 'w') as out:
        out.write('\n'.join(lef) + '\n')

    plan = {'edits': edits, 'renames': renames, 'changed': changed, 'created': created,
            'connections': {n: connections[n] for n in changed}, 'kept': kept, 'copies': copies}
    json.dump(plan, open(f'{args.out}/plan.json', 'w'), indent=1)
    with open(f'{args.out}/plan.tcl', 'w') as out:
        out.write(f'set eco_edits {{{" ".join("{" + " ".join(e) + "}" for e in edits)}}}\n')
        out.write(f'set eco_nets {{{" ".join("{" + n + "}" for n in changed)}}}\n')
        out.write(f'set eco_copies {{{" ".join("{" + i + "} " + c for i, c in copies.items())}}}\n')
    print(f'ECO-INFO {len(changed)} nets change: {" ".join(changed)}')
    for name in changed:
        print(f'ECO-INFO {name}: {len(connections[name])} pins, {len(kept[name])} vias kept')
    print(f'ECO-INFO {len(copies)} cells take a scratch master')


# SPLICE
def splice(args):
    start = Def(args.start_def)
    routed = Def(args.routed_def)
    plan = json.load(open(args.plan))
    pads = read_via_pads(args.tech_lef)
    nets = dict(start.nets)
    order = list(start.order)
    for name in plan['changed']:
        connections, properties, routing = split_entry(routed.nets[name])
        expected = sorted(tuple(p) for p in plan['connections'][name])
        if sorted(connections) != expected:
            fail(f'{name}: the routed connections differ from the edit')
        for element in routing:
            kind = element_kind(element)
            if kind not in CHANGEABLE_LAYERS | {'via', 'via2', 'via3'}:
                fail(f'{name}: new wiring on {kind}: {element}')
        if name in start.nets:
            _, properties, _ = split_entry(start.nets[name])
        elif not properties:
            properties = ['USE SIGNAL']
        kept = plan['kept'].get(name, [])
        stubs = via_stubs(routing, kept, pads)
        for stub in stubs:
            print(f'ECO-INFO {name}: met1 stub {stub}')
        nets[name] = join_entry(name, connections, properties, routing + stubs + kept)
        if name not in order:
            order.append(name)
    for name, elements in plan['kept'].items():
        if name not in plan['changed']:
            fail(f'{name}: vias kept on a net that is not changed')

    # A net takes the name that the reference netlist gives it, so that registers pair by name.
    for old, new in plan.get('renames', []):
        if old not in nets or new in nets:
            fail(f'cannot rename net {old} to {new}')
        nets[new] = nets.pop(old).replace(f'    - {old} ', f'    - {new} ', 1)
        order[order.index(old)] = new
        print(f'ECO-INFO net {old} renamed {new}')
    start.write(args.out, nets, order)
    print(f'ECO-INFO wrote {args.out} with {len(plan["changed"])} nets spliced')


# STUBS AT THE KEPT VIAS
VIA_LAYERS = {'L1M1_': ('li1', 'met1'), 'M1M2_': ('met1', 'met2'), 'M2M3_': ('met2', 'met3'), 'M3M4_': ('met3', 'met4')}


def element_nodes(element):
    """Layer-point nodes of a routing element and the segments that join them."""
    tokens = element.replace('(', ' ( ').replace(')', ' ) ').split()
    layer = tokens[0]
    points = []
    index = 1
    while index < len(tokens) and tokens[index] == '(':
        if 'RECT' in tokens[:index]:
            break
        values = tokens[index + 1:tokens.index(')', index)]
        x = points[-1][0] if values[0] == '*' else int(values[0])
        y = points[-1][1] if values[1] == '*' else int(values[1])
        points.append((x, y))
        index = tokens.index(')', index) + 1
    nodes = [(layer, p) for p in points]
    rest = tokens[index:]
    if rest and rest[0] != 'RECT':
        for prefix, (bottom, top) in VIA_LAYERS.items():
            if rest[0].startswith(prefix):
                nodes.append((top if layer == bottom else bottom, points[-1]))
    return nodes


def via_stubs(routing, kept, pads):
    """A met1 segment from each kept via to every piece of new wiring that only overlaps its pad.

    Wiring that meets a pin's pad away from the via centre is joined by metal alone, which the
    wiring check reports as a tie and the rest of the net as dead ends. The stub has no
    extension and stays inside the pad.
    """
    parent = {}

    def find(node):
        while parent.setdefault(node, node) != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    segments = collections.defaultdict(list)
    for element in routing:
        nodes = element_nodes(element)
        for node in nodes:
            find(node)
        for one, two in zip(nodes, nodes[1:]):
            parent[find(one)] = find(two)
            if one[0] == two[0]:
                segments[one[0]].append((one[1], two[1]))
    # T-joints: a point on the inside of a segment of its own layer
    for node in list(parent):
        layer, (x, y) = node
        for (x1, y1), (x2, y2) in segments[layer]:
            if min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and (x1 == x2 or y1 == y2):
                parent[find(node)] = find((layer, (x1, y1)))
    stubs = []
    for element in kept:
        tokens = element.split()
        vx, vy, via = int(tokens[2]), int(tokens[3]), tokens[5]
        pad = pads[via]
        centre = ('met1', (vx, vy))
        joined = find(centre)
        reached = {}
        for node in list(parent):
            layer, (x, y) = node
            if layer != 'met1' or not (vx + pad[0] <= x <= vx + pad[2] and vy + pad[1] <= y <= vy + pad[3]):
                continue
            root = find(node)
            if root == joined:
                continue
            distance = abs(x - vx) + abs(y - vy)
            if root not in reached or distance < reached[root][0]:
                reached[root] = (distance, x, y)
        for root, (distance, x, y) in reached.items():
            if y == vy:
                stubs.append(f'met1 ( {vx} {vy} 0 ) ( {x} * 0 )')
            elif x == vx:
                stubs.append(f'met1 ( {vx} {vy} 0 ) ( * {y} 0 )')
            else:
                stubs.append(f'met1 ( {vx} {vy} 0 ) ( {x} * 0 )')
                stubs.append(f'met1 ( {x} {vy} 0 ) ( * {y} 0 )')
                print(f'ECO-WARN bent stub at via {element}', file=sys.stderr)
            parent[root] = joined
    return stubs


# COMPARE
def compare(args):
    before = Def(args.start_def)
    after = Def(args.patched_def)
    for section in ('COMPONENTS', 'PINS', 'SPECIALNETS', 'BLOCKAGES', 'VIAS'):
        pattern = rf'\n{section} .*?\nEND {section}\n'
        same = re.search(pattern, before.text, re.S).group(0) == re.search(pattern, after.text, re.S).group(0)
        print(f'section {section:12s} {"identical" if same else "DIFFERS"}')
    totals = {'before': collections.Counter(), 'after': collections.Counter()}
    held_before = collections.Counter()
    held_after = collections.Counter()
    differing = []
    for name in sorted(set(before.nets) | set(after.nets)):
        one = before.nets.get(name, '')
        two = after.nets.get(name, '')
        if one == two:
            for element in split_entry(one)[2]:
                totals['before'][element_kind(element)] += 1
                totals['after'][element_kind(element)] += 1
            continue
        c1, _, r1 = split_entry(one) if one else ([], [], [])
        c2, _, r2 = split_entry(two) if two else ([], [], [])
        layers = collections.defaultdict(lambda: [collections.Counter(), collections.Counter()])
        for element in r1:
            layers[element_kind(element)][0][element] += 1
            totals['before'][element_kind(element)] += 1
            if element_kind(element) in ('li1', 'mcon', 'via4', 'met5'):
                held_before[element] += 1
        for element in r2:
            layers[element_kind(element)][1][element] += 1
            totals['after'][element_kind(element)] += 1
            if element_kind(element) in ('li1', 'mcon', 'via4', 'met5'):
                held_after[element] += 1
        changed_layers = [layer for layer, (a, b) in sorted(layers.items()) if a != b]
        pins_moved = sorted(set(c1) ^ set(c2))
        differing.append(name)
        print(f'net {name}: pins {len(c1)} -> {len(c2)}, changed layers {" ".join(changed_layers) or "none"}')
        for instance, pin in pins_moved:
            print(f'    pin {instance}/{pin} {"joined" if (instance, pin) in c2 else "left"}')
        for layer, (a, b) in sorted(layers.items()):
            print(f'    {layer:6s} {sum(a.values()):4d} -> {sum(b.values()):4d} elements, {sum((a & b).values())} shared')
    print(f'nets differing: {len(differing)}')
    print('elements by layer (all nets)       before      after')
    for layer in sorted(set(totals['before']) | set(totals['after'])):
        print(f'    {layer:28s} {totals["before"][layer]:10d} {totals["after"][layer]:10d}')
    print(f'held layers (li1, mcon, via4, met5) of the differing nets: {"identical as a set of shapes" if held_before == held_after else "DIFFER"}')
    if held_before != held_after:
        print(f'    only before: {list((held_before - held_after).elements())}')
        print(f'    only after: {list((held_after - held_before).elements())}')
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    one = commands.add_parser('prepare')
    one.add_argument('start_def')
    one.add_argument('edits')
    one.add_argument('--tech-lef', required=True)
    one.add_argument('--cell-lef', action='append', required=True)
    one.add_argument('--out', required=True)
    two = commands.add_parser('splice')
    two.add_argument('start_def')
    two.add_argument('routed_def')
    two.add_argument('plan')
    two.add_argument('--tech-lef', required=True)
    two.add_argument('--out', required=True)
    three = commands.add_parser('compare')
    three.add_argument('start_def')
    three.add_argument('patched_def')
    args = parser.parse_args()
    {'prepare': prepare, 'splice': splice, 'compare': compare}[args.command](args)


if __name__ == '__main__':
    main()
