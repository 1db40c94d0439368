"""Loads of each clock-gated group of release 1.3 in one track update, counted from the program.

For every group of the gating plan (specification, Clock gating) the script counts the slots in
which the group's registers load. Conditioned kernels run or not by the record's flags, so each
count is given twice: with every kernel run (the most) and with only unconditioned kernels (the
least). Run from model/: python3 gate_loads.py [--json FILE].
"""
import argparse
import json
from collections import Counter

from program import (LANES, REGISTERS, UNIT_LATENCY, CORDIC_INTERVAL, UNIT_OF, Program, field,
                     register_field)

BANK_SOURCE = 1


def count(program, conditioned):
    loads = Counter()
    open_cycles = {unit: set() for unit in UNIT_LATENCY}
    for slot, (index, ijk) in enumerate(program.slots):
        kernel = program.kernels[index]
        if ijk is None:
            continue
        if kernel["cond_mask"] and not conditioned:
            continue
        i, j, k = ijk
        loads["slots"] += 1
        for lane in range(LANES):
            if not kernel["lanes"] >> lane & 1:
                continue
            loads[f"lane{lane}.active"] += 1
            if kernel["rf_write"]:
                rd = register_field(kernel["rd"], i, j, k)
                loads[f"lane{lane}.rf{rd}"] += 1
                loads[f"lane{lane}.rf_writes"] += 1
            if kernel["bank_write"]:
                loads[f"bank{lane}.writes"] += 1
            if BANK_SOURCE in (kernel["a_source"], kernel["b_source"], kernel["c_source"]):
                loads[f"bank{lane}.reads"] += 1
        if kernel["ring_write"]:
            loads[f"bank{kernel['ring_bank']}.writes"] += 1
        unit = UNIT_OF.get(kernel["unit"])
        if unit:
            loads[f"{unit}.operations"] += 1
            open_cycles[unit].update(range(slot, slot + UNIT_LATENCY[unit] + 2))
        if kernel["out"]:
            loads["sequencer.field_writes"] += 1
        if kernel["test"]:
            loads["sequencer.tests"] += 1
    # A unit's registers see edges from issue to result.
    loads["cordic.busy_cycles"] = loads["cordic.operations"] * CORDIC_INTERVAL
    loads["seed.busy_cycles"] = loads["seed.operations"] * UNIT_LATENCY["seed"]
    loads["mixing.busy_cycles"] = loads["mixing.operations"] * UNIT_LATENCY["mixing"]
    # A unit's gate opens on the issue and stays open until the cycle its result leaves, so
    # operations closer than that share cycles.
    for unit, cycles in open_cycles.items():
        loads[f"{unit}.gated_cycles"] = len(cycles)
    return loads


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--json", help="write both counts to this file")
    args = parser.parse_args()
    program = Program()
    most, least = count(program, True), count(program, False)
    print(f"program: {len(program.kernels)} kernels, {program.length} slots")
    print(f"{'group':24s} {'most':>7s} {'least':>7s}")
    keys = sorted(set(most) | set(least), key=lambda key: (key.split(".")[0], key))
    for key in keys:
        if ".rf" in key and not key.endswith("rf_writes"):
            continue
        print(f"{key:24s} {most[key]:7d} {least[key]:7d}")
    for lane in range(LANES):
        per_register = [most[f"lane{lane}.rf{r}"] for r in range(REGISTERS)]
        print(f"lane{lane} register writes, most, by register: {per_register}")
    if args.json:
        json.dump({"most": most, "least": least, "slots": program.length}, open(args.json, "w"), indent=1,
                  sort_keys=True)


if __name__ == "__main__":
    main()
