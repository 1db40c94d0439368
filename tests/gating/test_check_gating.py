#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "check_gating.py"


def first_gate(lines, pattern):
    return next(index for index, line in enumerate(lines) if re.match(pattern, line))


def raise_edges(lines):
    index = first_gate(lines, r"GATE-EDGES \S+\.u_stage_gate\.")
    words = lines[index].split()
    lines[index] = " ".join(words[:2] + [words[3], words[3]])
    return lines


def rename_gate(lines):
    index = first_gate(lines, r"GATE-EDGES ")
    lines[index] = re.sub(r"\.(\w+)\.u_edge_monitor", r".\1_renamed.u_edge_monitor", lines[index])
    return lines


# Each case damages the passing run in one way and gives the exit status it must cause.
CASES = {
    "no window start": (lambda lines: [line for line in lines if not line.startswith("FIGURE scan_start_ns")], 2),
    "no window for the monitors": (lambda lines: [line for line in lines if not line.startswith("GATE-WINDOW")], 2),
    "unparsed gate line": (lambda lines: lines + ["GATE-EDGES broken"], 2),
    "missing gate line": (lambda lines: lines[:first_gate(lines, "GATE-EDGES")]
                          + lines[first_gate(lines, "GATE-EDGES") + 1:], 2),
    "gate with no prediction": (rename_gate, 2),
    "edges to X": (lambda lines: lines + [lines[first_gate(lines, "GATE-EDGES")]
                                          .replace("GATE-EDGES", "GATE-UNKNOWN").rsplit(" ", 1)[0]], 2),
    "testbench failed": (lambda lines: [line for line in lines if line != "BENCH PASS"] + ["BENCH FAIL"], 2),
    "stage gate held open": (raise_edges, 1),
}


def run(window_log, log, loads):
    result = subprocess.run([sys.executable, str(SCRIPT), "--window-log", str(window_log), "--log", str(log),
                             "--loads", str(loads)], capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()[-1:]


def main():
    parser = argparse.ArgumentParser(description="The gating check on damaged copies of a passing run")
    parser.add_argument("--window-log", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--loads", required=True)
    args = parser.parse_args()
    lines = Path(args.log).read_text().splitlines()
    status, last = run(args.window_log, args.log, args.loads)
    if status != 0:
        sys.exit(f"the undamaged run does not pass ({status}, {last}), so the cases prove nothing")

    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (damage, expected) in CASES.items():
            damaged = Path(folder) / "edges.log"
            damaged.write_text("\n".join(damage(list(lines))) + "\n")
            status, last = run(args.window_log, damaged, args.loads)
            verdict = "PASS" if status == expected and last == ["GATING FAIL"] else "FAIL"
            failed += verdict == "FAIL"
            print(f"{verdict} {name}: exit {status}, expected {expected}")
        loads = json.loads(Path(args.loads).read_text())
        del loads["slots"]
        broken = Path(folder) / "loads.json"
        broken.write_text(json.dumps(loads))
        status, last = run(args.window_log, args.log, broken)
        verdict = "PASS" if status == 2 and last == ["GATING FAIL"] else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} loads without slots: exit {status}, expected 2")
    print(f"{len(CASES) + 1 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
