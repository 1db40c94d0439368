#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict

LANES = 4
REGISTERS = 32
STAGES = 6
BEATS_PER_UPDATE = 3

# Edges a gate may deliver beyond its predicted loads: the window includes the clock edge of the
# first take and that of the last beat, and a gate whose load falls on either edge counts it.
MARGIN = 2


# A prediction gives the least and most edges of one update and a label, or None for a bound
# that holds over the whole window.
def per_update(key):
    def predict(loads, fields):
        name = key.format(**fields)
        return loads["least"].get(name, 0), loads["most"].get(name, 0), name
    return predict


def in_window(count, label):
    return lambda loads, fields: (None, count, label)


def while_busy(loads, fields):
    return loads["slots"], None, "program slots, up to every clk edge"


def fixed(least, most, label):
    return lambda loads, fields: (least, most, label)


# The record fields clear on CLASSIFY and then load on each field write.
def record_fields(loads, fields):
    return (loads["least"].get("sequencer.field_writes", 0) + 1,
            loads["most"].get("sequencer.field_writes", 0) + 1, "sequencer.field_writes + CLASSIFY")


# A write port also takes the edge after each write, which back-to-back writes share.
def write_port(loads, fields):
    name = "bank{lane}.writes".format(**fields)
    return loads["least"].get(name, 0), 2 * loads["most"].get(name, 0), f"{name}, with the edge after each"


# MAPPING
# Each row maps gate paths below the block's top to a prediction. A row's key groups the edges
# that are compared together, so gates that share a key (north and south halves) are summed.
# Rows are (group, path pattern, clock, instances expected or None for any, key, prediction).
LANE = r"g_lane\[(?P<lane>\d+)\]"
MAPPING = [
    ("lane registers", LANE + r"\.u_pe\.g_register\[(?P<register>\d+)\]\.u_register_gate", "clk",
     LANES * REGISTERS, "{lane}.{register}", per_update("lane{lane}.rf{register}")),
    ("fma stages", LANE + r"\.u_pe\.u_fma\.g_stage\[(?P<stage>\d+)\]\.u_stage_gate", "clk",
     LANES * STAGES, "{lane}.{stage}", per_update("lane{lane}.active")),
    ("bank reads", LANE + r"\.u_pe\.u_bank_input_gate", "clk",
     LANES, "{lane}.input", per_update("bank{lane}.reads")),
    ("bank reads", LANE + r"\.u_bank\.u_address_gate", "clk",
     LANES, "{lane}.address", per_update("bank{lane}.reads")),
    ("bank reads", LANE + r"\.u_bank\.u_(north|south)_capture_gate", "clk",
     2 * LANES, "{lane}.capture", per_update("bank{lane}.reads")),
    ("bank reads", LANE + r"\.u_bank\.u_(north|south)_transport_gate", "clk",
     2 * LANES, "{lane}.transport", per_update("bank{lane}.reads")),
    ("bank writes", LANE + r"\.u_bank\.u_write_gate", "clk",
     LANES, "{lane}.write", per_update("bank{lane}.writes")),
    ("bank writes", LANE + r"\.u_bank\.u_write_delay_gate", "clk",
     LANES, "{lane}.delay", per_update("bank{lane}.writes")),
    ("bank writes", LANE + r"\.u_bank\.u_(north|south)_write_gate", "clk",
     2 * LANES, "{lane}.halves", per_update("bank{lane}.writes")),
    ("SRAM ports", LANE + r"\.u_bank\.u_sram_(north|south)\.u_read_clock_gate", "clk",
     2 * LANES, "{lane}.read_port", per_update("bank{lane}.reads")),
    ("SRAM ports", LANE + r"\.u_bank\.u_sram_(north|south)\.u_write_clock_gate", "clk",
     2 * LANES, "{lane}.write_port", write_port),
    ("lane control", LANE + r"\.u_pe\.u_control_gate", "clk", LANES, "{lane}.control", while_busy),
    ("sequencer", r"u_sequencer\.u_fields_gate", "clk", 1, "fields", record_fields),
    ("sequencer", r"u_sequencer\.u_threshold_gate", "clk", 1, "threshold", per_update("sequencer.tests")),
    ("sequencer", r"u_sequencer\.u_track_state_gate", "clk", 1, "track state",
     fixed(BEATS_PER_UPDATE, BEATS_PER_UPDATE, "record beats")),
    # The held word's gate is open while the sequencer is idle, which the workload's next word
    # ends after one or two cycles.
    ("sequencer", r"u_sequencer\.u_det_gate", "clk", 1, "held word", fixed(1, 2, "idle cycles before a take")),
    ("stream buffers", r"u_track_buffer\.g_entry\[(?P<entry>\d+)\]\.u_entry_gate", "clk", 4, "entries",
     fixed(BEATS_PER_UPDATE, BEATS_PER_UPDATE, "beats pushed")),
    ("stream buffers", r"u_track_buffer\.u_output_gate", "clk", 1, "output",
     fixed(BEATS_PER_UPDATE, BEATS_PER_UPDATE, "beats pushed")),
    # The detection buffer's gates leave out the detection_valid port, so they are open while a
    # word may arrive: from a take until the workload offers the next word, within 64 cycles.
    ("stream buffers", r"u_detection_buffer\.u_data_gate", "clk", 1, "head", fixed(1, 64, "word arrivals")),
    ("stream buffers", r"u_detection_buffer\.u_spare_gate", "clk", 1, "spare", fixed(0, 64, "word arrivals")),
    ("shared units", r"u_cordic_gate", "clk", 1, "cordic", per_update("cordic.gated_cycles")),
    ("shared units", r"u_rsqrt_gate", "clk", 1, "seed", per_update("seed.gated_cycles")),
    ("shared units", r"u_mixing_gate", "clk", 1, "mixing", per_update("mixing.gated_cycles")),
    ("configuration", r"u_config_crossing\.u_snapshot_gate", "pclk", 1, "snapshot", in_window(0, "commits")),
    ("configuration", r"u_config_crossing\.u_config_gate", "clk", 1, "config", in_window(0, "commits")),
    ("APB registers", r"u_apb_registers\.g_word\[(?P<word>\d+)\]\.u_word_gate", "pclk", None, "{word}",
     in_window(0, "APB writes")),
]

LINE = re.compile(r"GATE-EDGES (?P<path>\S+)\.u_edge_monitor (?P<edges>\d+) (?P<clocks>\d+)")
UNKNOWN = re.compile(r"GATE-UNKNOWN (?P<path>\S+)\.u_edge_monitor (?P<edges>\d+)")
MONITORS = re.compile(r"GATE-MONITORS (\d+)")
WINDOW = re.compile(r"GATE-WINDOW (\d+(?:\.\d+)?) (\d+(?:\.\d+)?)")
FIGURE = re.compile(r"FIGURE (scan_cycles|scan_start_ns|scan_end_ns) (-?\d+)")
RECORDS = re.compile(r"(\d+) records, (\d+) beats, (\d+) decoy words, (\d+) cycles")
TOP_PREFIX = "dulcimer_imm_tb.dut."


def readable(pattern):
    return re.sub(r"\(\?P<(\w+)>[^)]*\)", r"\1", pattern).replace("\\", "")


class Check:
    def __init__(self):
        self.errors = []

    def error(self, text):
        self.errors.append(text)
        print(f"ERROR {text}")


def read_bench(path, check, monitored):
    figures, records, gates, unknown = {}, None, {}, {}
    monitors = window = None
    lines = open(path).read().splitlines()
    for line in lines:
        if line.startswith("GATE-"):
            if not monitored:
                check.error(f"{path}: gate line in the run without monitors: {line}")
            elif match := LINE.fullmatch(line):
                path_name = match["path"]
                if not path_name.startswith(TOP_PREFIX):
                    check.error(f"{path}: gate outside the block: {line}")
                    continue
                name = path_name[len(TOP_PREFIX):]
                if name in gates:
                    check.error(f"{path}: gate {name} reported twice")
                gates[name] = (int(match["edges"]), int(match["clocks"]))
            elif match := UNKNOWN.fullmatch(line):
                unknown[match["path"][len(TOP_PREFIX):]] = int(match["edges"])
            elif match := MONITORS.fullmatch(line):
                monitors = int(match[1])
            elif match := WINDOW.fullmatch(line):
                window = (float(match[1]), float(match[2]))
            else:
                check.error(f"{path}: unparsed gate line: {line}")
        elif line.startswith("FIGURE scan"):
            match = FIGURE.fullmatch(line)
            if not match:
                check.error(f"{path}: unparsed figure line: {line}")
            else:
                figures[match[1]] = int(match[2])
        elif match := RECORDS.fullmatch(line):
            records = tuple(int(value) for value in match.groups())
    last = [line for line in lines if not line.startswith("GATE-")][-1:] or [""]
    if last[0] != "BENCH PASS":
        check.error(f"{path}: the testbench did not end with BENCH PASS")
    for name in ("scan_cycles", "scan_start_ns", "scan_end_ns"):
        if name not in figures:
            check.error(f"{path}: no FIGURE {name}, so the window is unknown")
    if records is None:
        check.error(f"{path}: no record count line")
    return figures, records, gates, unknown, monitors, window


def main():
    parser = argparse.ArgumentParser(description="Gated clock edges of the workload against the program's loads")
    parser.add_argument("--window-log", required=True, help="log of the run that gives the window")
    parser.add_argument("--log", required=True, help="log of the run with the edge monitors")
    parser.add_argument("--loads", required=True, help="JSON of model/gate_loads.py")
    args = parser.parse_args()
    check = Check()

    # WINDOW AND UPDATES
    window_figures, _, _, _, _, _ = read_bench(args.window_log, check, False)
    figures, records, gates, unknown, monitors, window = read_bench(args.log, check, True)
    if window_figures != figures:
        check.error(f"window of the monitored run {figures} differs from the first run {window_figures}")
    if window is None:
        check.error("the monitors were given no window")
    elif figures.get("scan_start_ns") is not None and \
            window != (float(figures["scan_start_ns"]), float(figures.get("scan_end_ns", -1))):
        check.error(f"monitors counted in {window}, the testbench window is {figures}")
    updates = 0
    if records:
        updates, beats, decoys, _ = records
        if updates == 0 or beats != BEATS_PER_UPDATE * updates or decoys != 0:
            check.error(f"{updates} records with {beats} beats and {decoys} decoys is no complete scan")
    clock_edges = figures.get("scan_cycles", -2) + 1
    print(f"window {figures.get('scan_start_ns')} to {figures.get('scan_end_ns')} ns, "
          f"{clock_edges} clk edges, {updates} updates, margin {MARGIN} edges")

    # GATE LINES
    if monitors is None:
        check.error("no GATE-MONITORS line")
    elif monitors == 0 or monitors != len(gates):
        check.error(f"{monitors} monitors bound, {len(gates)} GATE-EDGES lines")
    for name, count in sorted(unknown.items()):
        check.error(f"{name}: {count} rising edges to X in the window")

    loads = json.load(open(args.loads))
    if not {"most", "least", "slots"} <= set(loads):
        check.error(f"{args.loads} has no most, least and slots counts")
        loads = {"most": {}, "least": {}, "slots": 0}

    # MAPPING
    matched = defaultdict(int)
    unmapped = defaultdict(int)
    totals = {}
    for name, (edges, clocks) in sorted(gates.items()):
        rows = [(index, row, match) for index, row in enumerate(MAPPING)
                if (match := re.fullmatch(row[1], name))]
        if len(rows) != 1:
            unmapped[(re.sub(r"\[\d+\]", "[*]", name), len(rows))] += 1
            continue
        index, (group, _, clock, _, key, predict), match = rows[0]
        matched[index] += 1
        if clock == "clk" and clocks != clock_edges:
            check.error(f"{name}: {clocks} clk edges in the window, the testbench gives {clock_edges}")
        if clocks == 0 or edges > clocks:
            check.error(f"{name}: {edges} edges of {clocks} clock edges")
        fields = {field: value for field, value in match.groupdict().items() if value is not None}
        item = (index, key.format(**fields))
        entry = totals.setdefault(item, {"group": group, "gates": [], "edges": 0, "fields": fields})
        entry["gates"].append(name)
        entry["edges"] += edges
    for (name, rows), gates_unmapped in sorted(unmapped.items()):
        check.error(f"{name}: {gates_unmapped} gates matched by {rows} rows of the mapping, so no prediction")
    for index, row in enumerate(MAPPING):
        if matched[index] == 0 or row[3] is not None and matched[index] != row[3]:
            check.error(f"{readable(row[1])}: {matched[index]} gates, the block has {row[3] or 'one or more'}")

    # BOUNDS
    groups = defaultdict(lambda: {"items": 0, "failed": 0, "gates": 0})
    for (index, _), entry in sorted(totals.items(), key=lambda pair: pair[1]["gates"][0]):
        least, most, source = MAPPING[index][5](loads, entry["fields"])
        if least is None:
            low, high = 0, most + MARGIN
        elif most is None:
            low, high = max(0, updates * least - MARGIN), clock_edges
        else:
            low, high = max(0, updates * least - MARGIN), updates * most + MARGIN
        group = groups[entry["group"]]
        group["items"] += 1
        group["gates"] += len(entry["gates"])
        if not low <= entry["edges"] <= high:
            group["failed"] += 1
            print(f"  FAIL {' + '.join(entry['gates'])}: {entry['edges']} edges, "
                  f"expected {low} to {high} ({source})")
    for name, group in groups.items():
        verdict = "FAIL" if group["failed"] else "PASS"
        print(f"{verdict} {name}: {group['gates']} gates, {group['items'] - group['failed']} of "
              f"{group['items']} within bounds")

    failed = check.errors or any(group["failed"] for group in groups.values()) or not groups
    print("GATING FAIL" if failed else "GATING PASS")
    return 2 if check.errors or not groups else (1 if failed else 0)


if __name__ == "__main__":
    sys.exit(main())
