"""Groups the failing endpoints that scripts/endpoint_table.tcl lists by the unit of the endpoint
and the unit or port the path starts from, and prints the groups as a table: count, worst slack,
worst path. A line that does not parse fails the script."""
import re
import sys


def unit(pin):
    """The unit of a pin: its lane and unit path, a port's name, or 'top'."""
    if "/" not in pin and "." not in pin:
        return "port " + re.sub(r"\[\d+\]$", "[*]", pin)
    name = pin.split("/")[0]
    parts = name.split(".")
    if parts[0].startswith("g_lane"):
        lane = parts[0]
        inner = parts[1] if len(parts) > 2 else ""
        sub = parts[2] if len(parts) > 3 and inner == "u_pe" and parts[2].startswith("u_") else ""
        return ".".join(p for p in (lane, inner, sub) if p)
    if len(parts) > 1 and parts[0].startswith("u_"):
        return parts[0]
    return "top"


def lane_free(name):
    return re.sub(r"g_lane\[\d\]", "g_lane[*]", name)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: endpoint_table.py LIST")
    groups = {}
    header = None
    with open(sys.argv[1]) as fh:
        for number, line in enumerate(fh, 1):
            line = line.rstrip("\n")
            if line.startswith("#"):
                header = line
                continue
            fields = line.split("\t")
            if len(fields) != 4:
                sys.exit(f"{sys.argv[1]}:{number}: not a line of four fields: {line!r}")
            slack, start, end, _depth = fields
            key = (lane_free(unit(end)), lane_free(unit(start)))
            entry = groups.setdefault(key, [0, 0.0, None])
            entry[0] += 1
            value = float(slack)
            if entry[2] is None or value < entry[1]:
                entry[1] = value
                entry[2] = (start, end)
    if header is None:
        sys.exit(f"{sys.argv[1]}: no header line")
    print(header.lstrip("# "))
    rows = sorted(groups.items(), key=lambda item: item[1][1])
    print(f"{'endpoint unit':34} {'from':34} {'count':>6} {'worst':>8}  worst path")
    for (end_unit, start_unit), (count, worst, (start, end)) in rows:
        print(f"{end_unit:34} {start_unit:34} {count:6d} {worst:8.3f}  {start} -> {end}")
    print(f"total {sum(v[0] for v in groups.values())} endpoints in {len(groups)} groups")


if __name__ == "__main__":
    main()
