#!/usr/bin/env python3
import argparse
import re
import sys

from metal_edit import Def, fail, split_entry

HOP_UM = 320.0


class Design:
    def __init__(self, path):
        self.layout = Def(path)
        self.pin_net = {}
        for name, entry in self.layout.nets.items():
            for pin in split_entry(entry)[0]:
                self.pin_net[pin] = name
        self.clusters = {}
        for name, (master, x, y, _) in self.layout.components.items():
            match = re.match(r'^(spare_.+?)_(tie|flop_\d|[a-z0-9]+_\d+)$', name)
            if match:
                self.clusters.setdefault(match.group(1), []).append((name, master, x, y))
        self.used = {}
        self.edits = []
        self.avoid = set()

    def find(self, pattern):
        names = [name for name in self.layout.components if re.fullmatch(pattern, name)]
        if len(names) != 1:
            fail(f'{len(names)} cells match {pattern}')
        return names[0]

    def net(self, instance, pin):
        if (instance, pin) not in self.pin_net:
            fail(f'{instance}/{pin} is on no net')
        return self.pin_net[(instance, pin)]

    def place(self, instance):
        _, x, y, _ = self.layout.components[instance]
        return x / 1000.0, y / 1000.0

    def centre(self, cluster):
        cells = self.clusters[cluster]
        return (sum(c[2] for c in cells) / len(cells) / 1000.0, sum(c[3] for c in cells) / len(cells) / 1000.0)

    def spare(self, cluster, kind, function):
        for name, master, _, _ in sorted(self.clusters[cluster]):
            if re.match(rf'^{re.escape(cluster)}_{kind}_\d+$', name) and name not in self.used:
                self.used[name] = (master, function)
                return name
        fail(f'no free {kind} left in {cluster}')

    def connect(self, instance, pin, net):
        if (instance, pin) in self.pin_net:
            self.edits.append(f'disconnect {instance} {pin}')
        self.edits.append(f'connect {instance} {pin} {net}')
        self.pin_net[(instance, pin)] = net

    def gate(self, cluster, kind, function, inputs, output='Y'):
        name = self.spare(cluster, kind, function)
        for pin, net in inputs.items():
            self.connect(name, pin, net)
        return self.net(name, output)

    def nearest(self, point, kinds=('buf',), exclude=()):
        best = None
        for cluster in self.clusters:
            if cluster in exclude:
                continue
            if not all(any(re.match(rf'^{re.escape(cluster)}_{kind}_\d+$', c[0]) and c[0] not in self.used
                           for c in self.clusters[cluster]) for kind in kinds):
                continue
            x, y = self.centre(cluster)
            distance = abs(x - point[0]) + abs(y - point[1])
            if best is None or distance < best[0]:
                best = (distance, cluster)
        return best[1]

    def repeat(self, net, source, target, function, last_hop=HOP_UM):
        """Buffers of clusters from one point to another, no hop longer than HOP_UM.

        The shortest chain of hops is searched over the clusters that still have a buffer, so the
        net goes round the macro columns through the band, the street or the channels.
        """
        import heapq
        nodes = {'source': source}
        for cluster in self.clusters:
            if cluster in self.avoid:
                continue
            if any(re.match(rf'^{re.escape(cluster)}_buf_\d+$', c[0]) and c[0] not in self.used
                   for c in self.clusters[cluster]):
                nodes[cluster] = self.centre(cluster)

        def span(one, two):
            return abs(one[0] - two[0]) + abs(one[1] - two[1])

        best = {'source': (0, 0.0)}
        previous = {}
        queue = [(0, 0.0, 'source')]
        finish = None
        while queue:
            hops, length, name = heapq.heappop(queue)
            if (hops, length) != best[name]:
                continue
            if span(nodes[name], target) <= (last_hop if name != 'source' else min(last_hop, HOP_UM)):
                finish = name
                break
            for other, point in nodes.items():
                if other == 'source' or other == name:
                    continue
                step = span(nodes[name], point)
                if step > HOP_UM:
                    continue
                cost = (hops + 1, length + step)
                if other not in best or cost < best[other]:
                    best[other] = cost
                    previous[other] = name
                    heapq.heappush(queue, (*cost, other))
        if finish is None:
            fail(f'no chain of spare buffers {HOP_UM} um apart from {source} to {target}')
        chain = []
        while finish != 'source':
            chain.append(finish)
            finish = previous[finish]
        for index, cluster in enumerate(reversed(chain)):
            net = self.gate(cluster, 'buf', f'{function}, repeater {index + 1}', {'A': net}, output='X')
        return net, len(chain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('start_def')
    parser.add_argument('--edits', required=True)
    parser.add_argument('--table', required=True)
    parser.add_argument('--avoid', help='clusters whose buffers the route could not reach, one a line')
    args = parser.parse_args()
    design = Design(args.start_def)
    if args.avoid:
        design.avoid = set(open(args.avoid).read().split())

    # TERMS OF CORE IDLE
    state = [design.find(rf'u_sequencer\.state_q\\\[{bit}\\\]\S*') for bit in range(3)]
    state_nets = [design.net(flop, 'Q') for flop in state]
    held_word = design.net(design.find(r'u_detection_buffer\.valid_o\S*'), 'Q')
    track_flop = design.find(r'u_track_buffer\.track_valid_o\S*')
    track_beat = design.net(track_flop, 'Q')
    core_reset = design.net(state[0], 'RESET_B')

    # The idle level is formed and registered in the clk cluster nearest the registers of its
    # terms, so that their nets, driven by small flops, gain short taps (from the unit cluster
    # at the sequencer's centre, 160 um from its state register, the taps put 15 pins of two
    # such nets over the slew limit at the slow corner). The track buffer's term comes from its
    # output register at the track ports, through repeaters along the band.
    term_points = [design.place(flop) for flop in state] + [design.place(design.find(r'u_detection_buffer\.valid_o\S*'))]
    term_point = (sum(p[0] for p in term_points) / len(term_points), sum(p[1] for p in term_points) / len(term_points))
    pairs = [c for c in design.clusters if f'{c}_flop_1' in design.layout.components]
    core = design.nearest(term_point, kinds=('nor2', 'nand2', 'o21ai', 'flop', 'buf'), exclude=set(pairs) | design.avoid)
    core_point = design.centre(core)
    track_west, track_hops = design.repeat(track_beat, design.place(track_flop), core_point, 'track beat held')
    idle_pair = design.gate(core, 'nor2', 'state bits 0 and 1 low', {'A': state_nets[0], 'B': state_nets[1]})
    # The detection buffer's valid register, also a small flop, lies 190 um from the state
    # register: a buffer of the cluster nearest it takes the term (a direct tap from the idle
    # cluster rerouted its net from 77 to 287 um, 6 pins over the slew limit at the slow corner).
    held_flop = design.find(r'u_detection_buffer\.valid_o\S*')
    held_cluster = design.nearest(design.place(held_flop), exclude={core} | design.avoid)
    held_driven = design.gate(held_cluster, 'buf', 'word held, driver near its register', {'A': held_word}, output='X')
    idle_rest = design.gate(core, 'nor2', 'state bit 2 low and no word held', {'A': state_nets[2], 'B': held_driven})
    busy = design.gate(core, 'nand2', 'sequencer busy or word held', {'A': idle_pair, 'B': idle_rest})
    high = design.net(f'{core}_tie', 'HI')
    idle_next = design.gate(core, 'o21ai', 'core idle, next state', {'A1': busy, 'A2': track_west, 'B1': high})
    idle_flop = f'{core}_flop_0'
    design.used[idle_flop] = (design.layout.components[idle_flop][0], 'core_idle_q')
    design.connect(idle_flop, 'D', idle_next)
    design.connect(idle_flop, 'RESET_B', core_reset)
    core_idle = design.net(idle_flop, 'Q')

    # STATUS[3]
    # The pclk pair nearest the read data register takes the synchronizer. A flop's D is fed
    # from a gate of its own cluster, because a long piece of wire into it breaks the antenna rule.
    read_flop = design.find(r'u_apb_registers\.prdata\\\[3\\\]\S*')
    read_point = design.place(read_flop)
    apb = min(pairs, key=lambda c: abs(design.centre(c)[0] - read_point[0]) + abs(design.centre(c)[1] - read_point[1]))
    apb_point = design.centre(apb)
    # The spare flop's own output is weak, so a buffer of its cluster drives the way south.
    idle_driven = design.gate(core, 'buf', 'core idle, driver beside its flop', {'A': core_idle}, output='X')
    idle_south, idle_hops = design.repeat(idle_driven, core_point, apb_point, 'core idle to pclk', last_hop=0.0)
    first, second = f'{apb}_flop_0', f'{apb}_flop_1'
    design.used[first] = (design.layout.components[first][0], 'u_idle_sync.stage1_q')
    design.used[second] = (design.layout.components[second][0], 'u_idle_sync.q')
    design.connect(first, 'D', idle_south)
    design.connect(second, 'D', design.net(first, 'Q'))
    idle_seen = design.net(second, 'Q')

    # The out-of-reset level comes from the core-state synchronizer's last flop, a small flop
    # with many loads. A buffer of the cluster nearest that flop takes it, so that the net gains
    # one pin beside its driver and the way to the pair is driven by spare buffers (a direct tap
    # put 26 of the net's pins over the slew limit at the slow corner).
    reset_flop = design.find(r'u_config_crossing\.u_core_state_sync\.q\\\[2\\\]\S*')
    out_of_reset = design.net(reset_flop, 'Q')
    reset_point = design.place(reset_flop)
    reset_cluster = design.nearest(reset_point, exclude=design.avoid)
    reset_driven = design.gate(reset_cluster, 'buf', 'core out of reset, driver beside its flop',
                               {'A': out_of_reset}, output='X')
    reset_far, reset_hops = design.repeat(reset_driven, design.centre(reset_cluster), apb_point,
                                          'core out of reset to STATUS[3]')
    status_idle = design.gate(apb, 'mux2', 'STATUS[3]: idle seen and core out of reset',
                              {'S': idle_seen, 'A1': reset_far}, output='X')
    read_driver = design.find(r'u_apb_registers\._2604_')
    not_read = design.net(read_driver, 'B1')
    not_status = design.net(design.find(r'u_apb_registers\._2260_'), 'X')
    status_read = design.gate(apb, 'nor2', 'read of STATUS', {'A': not_status, 'B': not_read})
    no_idle_bit = design.gate(apb, 'nand2', 'no STATUS[3] to read', {'A': status_read, 'B': status_idle})
    old_data = design.net(read_flop, 'D')
    old_data_low = design.gate(apb, 'inv', 'read data bit 3 as before, inverted', {'A': old_data})
    new_data = design.gate(apb, 'nand2', 'read data bit 3 with STATUS[3]', {'A': old_data_low, 'B': no_idle_bit})
    design.connect(read_flop, 'D', new_data)

    # REVISION 0x02
    # Bit 0 moves from the high to the low output of its tie cell, bit 1 the other way. The output
    # left over keeps its via on a spare input of the nearest cluster, so that no pin is left open.
    ties = [design.find(rf'u_apb_registers\.u_revision_id\.g_bit\\\[{bit}\\\]\.u_tie') for bit in range(2)]
    near_ties = design.nearest(design.place(ties[0]), kinds=('inv', 'nor2'))
    for tie, (old, new) in zip(ties, (('HI', 'LO'), ('LO', 'HI'))):
        value = design.net(tie, old)
        spare_net = design.net(tie, new)
        design.edits.append(f'disconnect {tie} {old}')
        design.edits.append(f'disconnect {tie} {new}')
        design.edits.append(f'connect {tie} {new} {value}')
        design.edits.append(f'connect {tie} {old} {spare_net}')
        design.pin_net[(tie, new)] = value
        design.pin_net[(tie, old)] = spare_net
        kind = 'inv' if old == 'HI' else 'nor2'
        design.gate(near_ties, kind, f'holds the unused {old} output of {tie}', {'A': spare_net})

    # NAMES
    # The new registers' outputs take the names of the patched RTL, so that the netlist pairs
    # with the reference register by register and the crossing is named as the RTL names it.
    design.edits.append(f'rename_net {core_idle} core_idle_q')
    design.edits.append(f'rename_net {design.net(first, "Q")} u_config_crossing.u_idle_sync.stage1_q')
    design.edits.append(f'rename_net {idle_seen} u_config_crossing.core_idle_seen')

    with open(args.edits, 'w') as out:
        out.write('\n'.join(design.edits) + '\n')
    with open(args.table, 'w') as out:
        out.write(f'{"spare":44s} {"cell":28s} function\n')
        for name, (master, function) in sorted(design.used.items()):
            out.write(f'{name:44s} {master:28s} {function}\n')
    print(f'ECO-INFO {len(design.used)} spares used, {len(design.edits)} edits; '
          f'{track_hops} repeaters on the track beat, {idle_hops} on core idle, {reset_hops} on core out of reset '
          f'(driver in {reset_cluster}); idle term in {core}, word held from {held_cluster}; pclk pair of {apb}')


if __name__ == '__main__':
    main()
