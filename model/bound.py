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


def set_latencies(cordic=None, interval=None, mixing=None, test=None, loop=None):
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
    if loop is not None:
        placer.LOOP_DISTANCE = loop


def set_levers(args):
    """Levers of the plan in their most favourable form, for --all-levers: copies off the issue path,
    refined seeds, a dependent accumulate a cycle apart, four-lane sums by a tree, the loop back to
    lane 0 as short as one ring step, a select reading its test like a register, and the faster
    cordic and mixing unit of the first attempt."""
    if args.all_levers:
        args.free_copies, args.refined_seeds, args.lane_sum_tree = True, True, True
        for name, value in (("loop_distance", 6), ("accumulate", 1), ("test_distance", 7),
                            ("cordic_latency", 21), ("cordic_interval", 20), ("mixing_latency", 4)):
            if getattr(args, name) is None:
                setattr(args, name, value)
    track_program.LEVERS["refined_seeds"] = args.refined_seeds
    track_program.LEVERS["lane_sum_tree"] = args.lane_sum_tree
    if args.accumulate is not None:
        track_program.LEVERS["accumulate"] = args.accumulate
    return args.refined_seeds or args.lane_sum_tree or args.accumulate is not None or \
        args.loop_distance is not None


def is_copy_entry(entry):
    return entry["b_source"] == "one" and entry["c_source"] == "zero" and entry["negate_addend"] \
        and not entry["negate_product"]


def figures(p, moves=False):
    """Issue slots, lane operations of the multiply-adds and span of each phase. With moves, copies
    count as no operation."""
    slots, operations, first, last = defaultdict(int), defaultdict(int), {}, defaultdict(int)
    for (start, entry), name in zip(p.items, p.phases):
        size = entry["outer"] * entry["middle"] * entry["inner"]
        lanes = bin(entry["lanes"]).count("1")
        if moves and is_copy_entry(entry):
            lanes = 0
        slots[name] += size
        operations[name] += size * lanes
        first[name] = min(first.get(name, start), start)
        last[name] = max(last[name], start + size)
    return {name: (slots[name], operations[name], first[name], last[name]) for name in first}


def live_values(p, registers):
    """Largest number of values live at once in one lane over all windows, and the slots at which
    a lane holds more than 32, in a placement: a value lives from its landing to its last read
    before the register's next landing."""
    end = max(start for start, _ in p.items) + 64
    peak = [0] * end
    for lane in range(placer.LANES):
        count = [0] * end
        for index in range(registers):
            lands = sorted(p.register_lands.get((lane, index), []))
            reads = p.register_reads.get((lane, index), [])
            for number, land in enumerate(lands):
                following = lands[number + 1] if number + 1 < len(lands) else end
                last = max([read for read in reads if land <= read < following], default=None)
                for slot in range(land, last + 1 if last is not None else land):
                    count[slot] += 1
        peak = [max(a, b) for a, b in zip(peak, count)]
    return max(peak), sum(value > 32 for value in peak)


def report(args):
    path_only = set_levers(args)
    set_latencies(args.cordic_latency, args.cordic_interval, args.mixing_latency, args.test_distance,
                  args.loop_distance)
    base = MovePlacer if args.free_copies else Placer
    if args.windows == 3:
        base = type("Wide", (WidePlacer, base), {})
    written = args.placement == "written"
    order = track_program.STEP_ORDER if written and args.order == "committed" and args.windows == 2 else None
    free, _ = track_program.place(order, unbounded(base), args.windows, method="written")
    paths = figures(free)
    if path_only:
        # The ring, unit and write-order rules of the placer are written for the block's distances,
        # so a program under these levers is not placed: the slots come from its kernels.
        placed, issued = None, figures(free, args.free_copies)
    else:
        placed, _ = track_program.place(order, base, args.windows, method=args.placement)
        issued = figures(placed, args.free_copies)
    print(f"{'phase':12s} {'slots':>6s} {'ops/4':>7s} {'placed':>12s} {'path to end':>12s}")
    for name in PHASES:
        if name not in issued:
            continue
        slots, operations, start, end = issued[name]
        span = f"{start:5d}-{end:5d}" if placed else ".."
        print(f"{name:12s} {slots:6d} {operations / 4:7.1f} {span:>12s} {paths[name][3]:12d}")
    if placed:
        busy = len(placed.busy)
    else:
        busy = sum(figure[0] for figure in issued.values())
        if args.free_copies:
            busy -= sum(entry["outer"] * entry["middle"] * entry["inner"] for _, entry in free.items
                        if is_copy_entry(entry))
    operations = sum(figure[1] for figure in issued.values())
    path = max(figure[3] for figure in paths.values())
    if placed:
        print(f"program {placed.slot} slots, {placed.slot + 26} cycles an update ({args.placement} placement)")
        if hasattr(placed, "critical_path"):
            print(f"list placement: critical path {placed.critical_path} slots through the items' registers, "
                  f"bank words and flags as written")
    else:
        print("program not placed (levers the placer's rules do not hold)")
    most, over = live_values(free, placer.WINDOW * args.windows)
    print(f"critical-path placement: at most {most} values live in a lane, more than 32 in {over} slots")
    print(f"bound: issue slots {busy}, lane operations / 4 {operations / 4:.1f}, critical path {path}; "
          f"{max(busy, operations / 4, path):.0f} slots")


def main():
    parser = argparse.ArgumentParser(description="Slots, lane operations and critical path by phase.")
    parser.add_argument("--placement", choices=("list", "written"), default="list",
                        help="by critical path (the block's program) or in the order written")
    parser.add_argument("--order", choices=("committed", "default"), default="committed",
                        help="window order of the written placement")
    parser.add_argument("--free-copies", action="store_true", help="copies take no instruction slot")
    parser.add_argument("--windows", type=int, choices=(2, 3), default=2)
    parser.add_argument("--cordic-latency", type=int)
    parser.add_argument("--cordic-interval", type=int)
    parser.add_argument("--mixing-latency", type=int)
    parser.add_argument("--test-distance", type=int)
    parser.add_argument("--loop-distance", type=int, help="loop back to lane 0 (placer's 14)")
    parser.add_argument("--accumulate", type=int, help="distance of a dependent accumulate (6)")
    parser.add_argument("--refined-seeds", action="store_true", help="no Newton steps on the lanes")
    parser.add_argument("--lane-sum-tree", action="store_true", help="four-lane sums by a tree")
    parser.add_argument("--all-levers", action="store_true", help="every lever in its most favourable form")
    report(parser.parse_args())


if __name__ == "__main__":
    main()
