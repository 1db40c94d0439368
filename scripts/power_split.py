#!/usr/bin/env python3
"""Splits the sign-off power report's instance table by unit and by kind of cell."""
import argparse
import csv
import re
import sys
from collections import defaultdict

KINDS = (
    ("macro", re.compile(r"sky130_sram_")),
    ("clock", re.compile(r"__(sdlclkp|clkbuf|clkinv|clkdlybuf|dlclkp)")),
    ("sequential", re.compile(r"__(s?df|s?dl|edf|sedf)")),
)


def kind_of(cell):
    for kind, pattern in KINDS:
        if pattern.search(cell):
            return kind
    return "combinational"


def unit_of(instance):
    parts = instance.replace("\\", "").split(".")
    if parts[0].startswith("g_lane[") and len(parts) > 2:
        lane = parts[0][len("g_lane"):]
        if parts[1] == "u_pe" and len(parts) > 3 and parts[2] == "u_fma":
            return f"lane{lane} fma"
        if parts[1] == "u_pe":
            return f"lane{lane} pe"
        return f"lane{lane} {parts[1][2:]}"
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0][2:]
    return "top and trees"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    args = parser.parse_args()
    by_unit = defaultdict(lambda: defaultdict(float))
    rows = 0
    with open(args.table) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        needed = {"instance", "cell", "total_w"}
        if not reader.fieldnames or not needed <= set(reader.fieldnames):
            sys.exit(f"power_split: {args.table} lacks the columns {sorted(needed)}")
        for row in reader:
            try:
                watts = float(row["total_w"])
            except ValueError:
                sys.exit(f"power_split: unparsed power on line {reader.line_num}: {row['total_w']}")
            by_unit[unit_of(row["instance"])][kind_of(row["cell"])] += watts
            rows += 1
    if rows == 0:
        sys.exit(f"power_split: {args.table} has no instances")
    kinds = ("clock", "sequential", "combinational", "macro")
    print(f"{'unit':18s}" + "".join(f"{kind:>15s}" for kind in kinds) + f"{'total':>10s}")
    totals = defaultdict(float)
    for unit in sorted(by_unit, key=lambda name: -sum(by_unit[name].values())):
        values = by_unit[unit]
        for kind in kinds:
            totals[kind] += values[kind]
        print(f"{unit:18s}" + "".join(f"{1e3 * values[kind]:15.2f}" for kind in kinds)
              + f"{1e3 * sum(values.values()):10.2f}")
    print(f"{'all (mW)':18s}" + "".join(f"{1e3 * totals[kind]:15.2f}" for kind in kinds)
          + f"{1e3 * sum(totals.values()):10.2f}")


if __name__ == "__main__":
    main()
