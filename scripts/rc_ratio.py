"""Ratio of the wire resistance and capacitance that the kit's extraction rules give at each RC
corner to those at max RC, on one routed layout: the totals over all nets of SPEF files that
extract the same layout with each corner's rules. Writes flow/wire_rc_corners.tcl, which scales
the calibrated wire estimates (fitted at max RC) for the scenes of the other RC corners.

usage: rc_ratio.py OUT.tcl MAX.spef NAME=OTHER.spef [NAME=OTHER.spef ...]

A file without a *D_NET, a net without its total, or a resistor line that does not parse fails."""
import re
import sys


def totals(path):
    """Sum of the *D_NET totals and of every resistor over all nets, in the file's units."""
    cap = 0.0
    res = 0.0
    nets = 0
    section = None
    cap_unit = res_unit = None
    with open(path) as fh:
        for number, line in enumerate(fh, 1):
            if line.startswith("*C_UNIT"):
                cap_unit = " ".join(line.split()[1:])
            elif line.startswith("*R_UNIT"):
                res_unit = " ".join(line.split()[1:])
            elif line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    sys.exit(f"{path}:{number}: cannot read the net's total: {line.strip()}")
                cap += float(fields[2])
                nets += 1
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*CAP") or line.startswith("*CONN") or line.startswith("*END"):
                section = None
            elif section == "res" and line.strip():
                fields = line.split()
                if len(fields) != 4:
                    sys.exit(f"{path}:{number}: cannot read the resistor: {line.strip()}")
                res += float(fields[3])
    if not nets:
        sys.exit(f"{path}: no *D_NET")
    if cap <= 0 or res <= 0:
        sys.exit(f"{path}: no capacitance or no resistance")
    return cap, res, nets, cap_unit, res_unit


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    out, reference = sys.argv[1], sys.argv[2]
    ref_cap, ref_res, ref_nets, cap_unit, res_unit = totals(reference)
    lines = [
        f"# Written by scripts/rc_ratio.py from {reference} and the files named below: the ratio of each",
        "# RC corner's total wire resistance and capacitance to max RC's, over all nets of one routed",
        "# layout extracted with the kit's rules of each corner (calibration record).",
        f"# max: {ref_nets} nets, {ref_cap:.6g} ({cap_unit}), {ref_res:.6g} ({res_unit}) in all.",
        "set wire_rc_scale {",
        "    max {1.0 1.0}",
    ]
    for item in sys.argv[3:]:
        name, _, path = item.partition("=")
        if not path:
            sys.exit(f"{item}: want NAME=FILE")
        cap, res, nets, other_cap_unit, other_res_unit = totals(path)
        if nets != ref_nets or (other_cap_unit, other_res_unit) != (cap_unit, res_unit):
            sys.exit(f"{path}: {nets} nets in {other_cap_unit}/{other_res_unit}, the reference {ref_nets} in {cap_unit}/{res_unit}")
        lines.insert(4, f"# {name}: {path}, {cap:.6g} and {res:.6g} in all.")
        lines.append(f"    {name} {{{res / ref_res:.4f} {cap / ref_cap:.4f}}}")
        print(f"RC {name}: resistance x{res / ref_res:.4f}, capacitance x{cap / ref_cap:.4f} of max")
    lines.append("}")
    with open(out, "w") as fh:
        fh.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
