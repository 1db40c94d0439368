"""Worst register-to-register setup and hold paths of a sign-off run, from its timing reports."""
import argparse
import pathlib
import re
import sys

ENDS = re.compile(r"Startpoint: (\S+)\s*(\(.*?\))\s*Endpoint: (\S+)\s*(\(.*?\))", re.S)
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)
MACRO = re.compile(r"u_sram_\w+\.u_macro$")


def register_paths(report):
    blocks = report.read_text().split("Startpoint: ")[1:]
    if not blocks:
        raise ValueError(f"{report}: no paths")
    parsed = []
    for block in blocks:
        ends = ENDS.match("Startpoint: " + block)
        slack = SLACK.search(block)
        if not ends or not slack:
            raise ValueError(f"{report}: unparsed path {block.splitlines()[0]}")
        parsed.append((ends, slack))
    paths = []
    for ends, slack in parsed:
        begin, begin_kind, end, end_kind = ends.groups()
        if "edge-triggered flip-flop" not in begin_kind or "edge-triggered flip-flop" not in end_kind:
            continue
        if MACRO.search(begin) or MACRO.search(end):
            continue
        paths.append((float(slack.group(1)), begin, end))
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("timing", type=pathlib.Path, help="timing folder of a sign-off run")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--setup-corner", default="ss_100C_1v60")
    parser.add_argument("--hold-corner", default="ff_n40C_1v95")
    args = parser.parse_args()

    failed = False
    for check, corner, name in (("setup", args.setup_corner, "setup.rpt"), ("hold", args.hold_corner, "hold.rpt")):
        report = args.timing / args.mode / corner / name
        try:
            paths = register_paths(report)
        except (OSError, ValueError) as error:
            print(f"REGISTER {check} {corner}: FAIL {error}")
            failed = True
            continue
        if not paths:
            print(f"REGISTER {check} {corner}: FAIL no register-to-register path among the reported ones")
            failed = True
            continue
        slack, begin, end = min(paths)
        print(f"REGISTER {check} {args.mode} {corner}: {begin} -> {end} slack {slack:+.3f} ns")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
