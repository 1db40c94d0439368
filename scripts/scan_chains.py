#!/usr/bin/env python3
import argparse
import re
import sys

BUFFERS = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\d+s)_\d+$")
INVERTERS = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATES = re.compile(r"sky130_fd_sc_hd__sdlclkp_\d+$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM"}

INSTANCE = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+|[\w\[\]]+)?\s*\)")
PORT = re.compile(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", re.MULTILINE)
FIRST_STAGE_ROW = re.compile(r"^``(u_[^`]+)``\s+(\w+)\s")


def plain(name):
    return name.lstrip("\\").replace("\\[", "[").replace("\\]", "]").strip()


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    cells = {}
    driver = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: plain(net) for pin, net in PIN.findall(body) if net}
        name = plain(name)
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    inputs = set(PORT.findall(text))
    if not cells:
        sys.exit(f"FAIL no cells read from {path}")
    return cells, driver, inputs


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] != "chain" or len(words) < 5 or int(words[3]) != len(words) - 4:
                sys.exit(f"FAIL {path}: malformed line starting {' '.join(words[:4])}")
            chains.append((int(words[1]), words[2], [plain(name) for name in words[4:]]))
    if not chains:
        sys.exit(f"FAIL {path}: no chains")
    return chains


# Rows of the first-stage table in the crossing note, with '/' as the hierarchy separator.
def read_first_stages(path):
    stages = []
    section = ""
    previous = ""
    with open(path) as handle:
        for line in handle:
            if re.fullmatch(r"-{3,}\s*", line):
                section = previous.strip()
            match = FIRST_STAGE_ROW.match(line)
            if section == "Synchronizer first stages" and match:
                stages.append((match.group(1).replace("/", "."), match.group(2)))
            previous = line
    if not stages:
        sys.exit(f"FAIL {path}: no synchronizer first stages found")
    return stages


def clock_root(net, cells, driver, inputs, cache):
    path = []
    inverted = False
    while net not in inputs:
        if net in cache:
            root, rest_inverted = cache[net]
            inverted ^= rest_inverted
            break
        path.append((net, inverted))
        name = driver.get(net)
        if name is None:
            return None
        master, pins = cells[name]
        if BUFFERS.match(master):
            net = pins.get("A")
        elif INVERTERS.match(master):
            net = pins.get("A")
            inverted = not inverted
        elif CLOCK_GATES.match(master):
            net = pins.get("CLK")
        else:
            return None
        if net is None:
            return None
    else:
        root = net
    total = inverted
    for seen, inverted_before in path:
        cache[seen] = (root, total ^ inverted_before)
    return root + (" inverted" if total else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--crossing", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--stage", action="append", default=[],
                        help="NAME:CLOCK, a first stage that the crossing note names only by its RTL name")
    args = parser.parse_args()

    cells, driver, inputs = read_netlist(args.netlist)
    chains = read_chains(args.chains)
    first_stages = read_first_stages(args.crossing)
    first_stages += [tuple(item.rsplit(":", 1)) for item in args.stage]
    failures = []

    # SCAN FLOPS AND CLOCKS
    scan_flops = {name for name, (master, pins) in cells.items() if "SCD" in pins}
    cache = {}
    clock_of = {}
    for name in scan_flops:
        clock_of[name] = clock_root(cells[name][1].get("CLK"), cells, driver, inputs, cache)
        if clock_of[name] is None:
            failures.append(f"{name} has a clock that no port drives through buffers and clock gates")

    # FIRST STAGES
    # A name without an index stands for every bit of that register.
    stage_clock = {}
    for stage, clock in first_stages:
        # A spare flop that a metal-only change made a first stage goes by its output net.
        found = [name for name in scan_flops
                 if name.startswith(stage + "$") or ("[" not in stage and name.startswith(stage + "["))
                 or cells[name][1].get("Q") == stage]
        if not found:
            failures.append(f"first stage {stage} is not a scan flop of the netlist")
        for name in found:
            stage_clock[name] = clock

    # CHAINS
    listed = {}
    indices = sorted(index for index, _, _ in chains)
    if indices != list(range(len(chains))):
        failures.append(f"chain indices {indices} are not 0 to {len(chains) - 1}")
    for index, clock, flops in chains:
        for position, name in enumerate(flops):
            if name in listed:
                failures.append(f"{name} is in chain {listed[name]} and chain {index}")
            listed[name] = index
            if name not in scan_flops:
                failures.append(f"chain {index}: {name} is not a scan flop of the netlist")
                continue
            if clock_of[name] not in (None, clock):
                failures.append(f"chain {index} on {clock}: {name} is clocked by {clock_of[name]}")
            if name in stage_clock:
                if stage_clock[name] != clock:
                    failures.append(f"chain {index} on {clock}: first stage {name} is on {stage_clock[name]}")
                if position == len(flops) - 1:
                    failures.append(f"chain {index} ends on the synchronizer first stage {name}")
                    continue
                follower = flops[position + 1]
                q_net = cells[name][1].get("Q")
                if follower not in cells or cells[follower][1].get("D") != q_net:
                    failures.append(f"chain {index}: first stage {name} is followed by {follower}, not its second stage")
    for name in sorted(scan_flops - listed.keys()):
        failures.append(f"{name} is in no chain")

    # REPORT
    print(f"{len(scan_flops)} scan flops in {args.netlist}, {len(stage_clock)} synchronizer first stages")
    for clock in sorted({clock for clock in clock_of.values() if clock}):
        print(f"{clock}: {sum(1 for value in clock_of.values() if value == clock)} flops")
    print("chain  clock  length  last flop")
    with open(args.output, "w") as handle:
        for index, clock, flops in sorted(chains):
            print(f"{index:5}  {clock:5}  {len(flops):6}  {flops[-1]}")
            handle.write(f"{index} {clock} {len(flops)}\n")
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN CHAINS FAIL ({len(failures)} faults)")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
