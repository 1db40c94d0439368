#!/usr/bin/env python3
import argparse
import re
import shutil
import sys
from pathlib import Path

GATE = re.compile(r"clock_gate\s+u_stage_gate\s*\(")
LOOP = re.compile(r"for\s*\(\s*genvar\s+(\w+)\s*=[^)]*\)\s*begin\s*:\s*g_stage\b")
ENABLE = re.compile(r"\.enable\s*\(")


def closing(text, start):
    depth = 1
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position
    raise SystemExit("unbalanced parentheses after .enable")


def main():
    parser = argparse.ArgumentParser(description="Copy the RTL with one fma stage gate held open")
    parser.add_argument("--rtl", required=True, help="folder of the RTL")
    parser.add_argument("--out", required=True, help="folder of the copy")
    parser.add_argument("--stage", type=int, default=3)
    args = parser.parse_args()

    out = Path(args.out)
    shutil.rmtree(out, ignore_errors=True)
    shutil.copytree(args.rtl, out)
    source = out / "fp32_fma.sv"
    text = source.read_text()

    # The gate sits in the stage loop, so only the chosen stage's copy is tied on.
    gates = list(GATE.finditer(text))
    loops = list(LOOP.finditer(text))
    if len(gates) != 1 or len(loops) != 1 or loops[0].start() > gates[0].start():
        sys.exit(f"{source}: expected one u_stage_gate inside one g_stage loop, "
                 f"found {len(gates)} gates and {len(loops)} loops")
    enable = ENABLE.search(text, gates[0].end())
    if not enable or enable.start() > closing(text, gates[0].end()):
        sys.exit(f"{source}: u_stage_gate has no enable connection")
    end = closing(text, enable.end())
    expression = text[enable.end():end].strip()
    held = f"{loops[0].group(1)} == {args.stage} ? 1'b1 : ({expression})"
    source.write_text(text[:enable.end()] + held + text[end:])
    print(f"{source}: stage {args.stage} gate enable is now ({held})")


if __name__ == "__main__":
    main()
