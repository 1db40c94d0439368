import argparse
from collections import defaultdict

import placer
import track_program
from placer import Placer

PHASES = ("start", "mixing", "predict CA", "update CA", "predict CV", "update CV", "predict CT", "update CT",
          "likelihoods", "finish")


def is_copy(kw):
    return (kw.get("b") == "one" and kw.get("c", "zero") == "zero" and kw.get("negate_addend")
            and not kw.get("negate_product"))


class WidePlacer(Placer):
    """A placer with a third register window, for CV on its own."""

    def __init__(self):
        super().__init__()
        self.register_ready = [[0] * 48 for _ in range(placer.LANES)]


class MovePlacer(Placer):
    """Copies issue beside the multiply-add and take no instruction slot."""

    def fits(self, start, kw, bundle):
        if not is_copy(kw):
            return super().fits(start, kw, bundle)
        busy, self.busy = self.busy, set()
        try:
            return super().fits(start, kw, bundle)
        finally:
            self.busy = busy

    def emit(self, start, kw, bundle, first=True):
        if not is_copy(kw):
            return super().emit(start, kw, bundle, first)
        busy = set(self.busy)
        result = super().emit(start, kw, bundle, first)
        count = kw.get("count", (1, 1, 1))
        for slot in range(start, start + count[0] * count[1] * count[2]):
            if slot not in busy:
                self.busy.discard(slot)
        return result


def unbounded(base):
    """The same placement with any number of instructions a slot and no ring, unit or write-order
    rule, so that each kernel waits only for its operands and its bundle's fixed distances."""
    class Unbounded(base):
        def fits(self, start, kw, bundle):
            return True

    return Unbounded


def set_latencies(cordic=None, interval=None, mixing=None, test=None):
    if cordic is not None:
        for name in placer.CORDIC:
            placer.UNIT_LATENCY[name] = cordic
        placer.CORDIC_RESULT = track_program.CORDIC_RESULT = 15 + cordic
    if interval is not None:
        placer.CORDIC_INTERVAL = interval
    if mixing is not None:
        for name in ("ln", "exp", "max"):
            placer.UNIT_LATENCY[name] = mixing
        placer.MIXING_RESULT = track_program.MIXING_RESULT = 15 + mixing
    if test is not None:
        placer.TEST_DISTANCE = test


def figures(p, moves=False):
    """Issue slots, lane operations of the multiply-adds and span of each phase. With moves, copies
    count as no operation."""
    slots, operations, first, last = defaultdict(int), defaultdict(int), {}, defaultdict(int)
    for (start, entry), name in zip(p.items, p.phases):
        size = entry["outer"] * entry["middle"] * entry["inner"]
        lanes = bin(entry["lanes"]).count("1")
        if moves and entry["b_source"] == "one" and entry["c_source"] == "zero" and entry["negate_addend"] \
                and not entry["negate_product"]:
            lanes = 0
        slots[name] += size
        operations[name] += size * lanes
        first[name] = min(first.get(name, start), start)
        last[name] = max(last[name], start + size)
    return {name: (slots[name], operations[name], first[name], last[name]) for name in first}


def report(args):
    set_latencies(args.cordic_latency, args.cordic_interval, args.mixing_latency, args.test_distance)
    base = MovePlacer if args.free_copies else Placer
    if args.windows == 3:
        base = type("Wide", (WidePlacer, base), {})
    order = None if args.order == "default" or args.windows == 3 else track_program.STEP_ORDER
    placed, _ = track_program.place(order, base, args.windows)
    free, _ = track_program.place(order, unbounded(base), args.windows)
    issued, paths = figures(placed, args.free_copies), figures(free)
    print(f"{'phase':12s} {'slots':>6s} {'ops/4':>7s} {'placed':>12s} {'path to end':>12s}")
    for name in PHASES:
        if name not in issued:
            continue
        slots, operations, start, end = issued[name]
        print(f"{name:12s} {slots:6d} {operations / 4:7.1f} {start:5d}-{end:5d} {paths[name][3]:12d}")
    busy = len(placed.busy)
    operations = sum(figure[1] for figure in issued.values())
    path = max(figure[3] for figure in paths.values())
    print(f"program {placed.slot} slots, {placed.slot + 26} cycles an update")
    print(f"bound: issue slots {busy}, lane operations / 4 {operations / 4:.1f}, critical path {path}; "
          f"{max(busy, operations / 4, path):.0f} slots")


def main():
    parser = argparse.ArgumentParser(description="Slots, lane operations and critical path by phase.")
    parser.add_argument("--order", choices=("committed", "default"), default="committed")
    parser.add_argument("--free-copies", action="store_true", help="copies take no instruction slot")
    parser.add_argument("--windows", type=int, choices=(2, 3), default=2)
    parser.add_argument("--cordic-latency", type=int)
    parser.add_argument("--cordic-interval", type=int)
    parser.add_argument("--mixing-latency", type=int)
    parser.add_argument("--test-distance", type=int)
    report(parser.parse_args())


if __name__ == "__main__":
    main()
