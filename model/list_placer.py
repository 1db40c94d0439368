from collections import defaultdict

import placer
from placer import FLAG_OF_TEST, OWN_WRITE_DISTANCE, REGISTER_DISTANCE, condition_flags, tested_flags

# A slot of delay beyond the earliest candidate weighs as much as this many slots of height. Taken
# from a sweep of 0 to 100 in steps of 2 on the block's program (make placement-sweep): 1,881 slots
# at 50 and 52, 1,898 at 26, 1,934 at 22.
DELAY_WEIGHT = 50


def size(kw):
    outer, middle, inner = kw.get("count", (1, 1, 1))
    return outer * middle * inner


class Item:
    """One top-level call of the program writer."""

    def __init__(self, index, method, args, kwargs, window, phase):
        self.index, self.method, self.args, self.kwargs = index, method, args, kwargs
        self.window, self.phase = window, phase
        self.kernels = []           # (start, arguments) in the written placement
        self.preds = {}             # index -> least distance between starts
        self.succs = {}
        self.start = None


def captured(args, kwargs):
    """The variables that the functions among a call's arguments read from the writer, such as the
    loop variables of a bundle written in a loop. Placed again later, the call must find them as
    they were when it was written."""
    values = []
    for argument in list(args) + list(kwargs.values()):
        for cell in getattr(argument, "__closure__", None) or ():
            value = cell.cell_contents
            values.append(value if isinstance(value, (int, str, tuple, frozenset, type(None)))
                          else id(value))
    return values


def recording(base):
    """A placer class that records each top-level call as an item while placing it in written order,
    and that can then place the items again in another order."""

    class Recording(base):
        def __init__(self):
            super().__init__()
            self.recording = True
            self.records = []
            self.active = None
            self.arguments = []     # (start, arguments) of each kernel placed, kept by the journal

        def top_level(self):
            return self.current is None and not self.stack and self.active is None

        def call(self, method, *args, **kwargs):
            placement = getattr(base, method)
            if not self.top_level():
                return placement(self, *args, **kwargs)
            item = Item(len(self.records), method, args, kwargs, self.window, self.phase)
            item.cells = captured(args, kwargs)
            self.active = item
            mark = len(self.arguments)
            try:
                return placement(self, *args, **kwargs)
            finally:
                self.active = None
                if self.recording:
                    item.kernels = list(self.arguments[mark:])
                    self.records.append(item)

        def op(self, *args, **kwargs):
            return self.call("op", *args, **kwargs)

        def group(self, *args, **kwargs):
            return self.call("group", *args, **kwargs)

        def bundle(self, *args, **kwargs):
            return self.call("bundle", *args, **kwargs)

        def emit(self, start, kw, bundle, first=True):
            self.append(self.arguments, (start, dict(kw)))
            return super().emit(start, kw, bundle, first)

        def restart(self):
            """Clears every placement and keeps the literals and initialisation constants."""
            literals, init = self.literals, self.init
            base.__init__(self)
            self.literals, self.init = literals, init
            self.recording = False
            self.arguments = []
            self.active = None

        def attempt(self, item, floor, keep):
            """Places item from slot floor on and returns its start; without keep, withdraws it."""
            if captured(item.args, item.kwargs) != item.cells:
                raise RuntimeError(f"item {item.index} ({item.phase}): a function that it places reads a "
                                   "variable of the writer that has changed since it was written")
            self.window, self.phase = item.window, item.phase
            kwargs = dict(item.kwargs)
            after = kwargs.get("after")
            if item.method == "bundle":
                kwargs["after"] = lambda: max(after() if callable(after) else (after or 0), floor)
            else:
                kwargs["after"] = max(after or 0, floor)
            mark, first = len(self.journal), len(self.arguments)
            getattr(self, item.method)(*item.args, **kwargs)
            start = min(slot for slot, _ in self.arguments[first:])
            if keep:
                item.start = start
            else:
                self.rollback(mark)
            return start

    return Recording


def accesses(p, item):
    """(key, 'r' or 'w', slot, ready) of each access of the item, slots relative to its start."""
    origin = min(start for start, _ in item.kernels)
    found = []
    for start, kw in item.kernels:
        reads, writes = p.accesses(start, kw)
        for kind, lane, index, slot in reads:
            found.append(((kind, lane, index), "r", slot - origin, slot - origin))
        for kind, lane, index, slot in writes:
            if kind == "rf":
                ready = slot + REGISTER_DISTANCE
            elif kind == "bank":
                ready = slot + OWN_WRITE_DISTANCE
            else:
                kind, ready = "bank", slot + 21 - 2 * lane
            found.append(((kind, lane, index), "w", slot - origin, ready - origin))
        for bit in condition_flags(kw) + tested_flags(kw):
            found.append((("flag", bit), "r", start - origin, start - origin))
        if kw.get("test") is not None and kw.get("select", 0) != 3:
            bit = FLAG_OF_TEST[kw["test"]] + kw.get("select", 0)
            for t in range(size(kw)):
                found.append((("flag", bit), "w", start + t - origin, start + t + placer.TEST_DISTANCE - origin))
    return found


def dependences(p, items):
    """Ties each item to the earlier items that its reads and writes depend on, in written order."""
    last_write = {}
    readers = defaultdict(list)
    for item in items:
        origin = min(start for start, _ in item.kernels)
        item.span = max(start + size(kw) for start, kw in item.kernels) - origin
        found = accesses(p, item)

        def tie(source, weight):
            if source is not item:
                weight = max(item.preds.get(source.index, weight), weight)
                item.preds[source.index] = source.succs[item.index] = weight

        for key, mode, slot, ready in found:
            if mode == "r" and key in last_write:
                writer, landing = last_write[key]
                tie(writer, landing - slot)
        for key, mode, slot, ready in found:
            if mode == "w":
                for reader, read in readers[key]:
                    tie(reader, read - slot)
                if key in last_write:
                    writer, landing = last_write[key]
                    tie(writer, landing - ready + 1)
        for key, mode, slot, ready in found:
            if mode == "r":
                readers[key].append((item, slot))
        for key, mode, slot, ready in found:
            if mode == "w":
                last_write[key] = (item, ready)
                readers[key] = []


def heights(items):
    """Longest weighted path from each item's start to the end of the update."""
    height = {}
    for item in reversed(items):
        height[item.index] = max([item.span] + [max(weight, 0) + height[index]
                                                for index, weight in item.succs.items()])
    return height


def place(p, delay_weight=None):
    """Places the recorded items of p again by critical path. Returns the critical path of the
    dependences in slots."""
    if delay_weight is None:
        delay_weight = DELAY_WEIGHT
    items = p.records
    dependences(p, items)
    height = heights(items)
    p.restart()
    waiting = {item.index: len(item.preds) for item in items}
    ready = {item.index: 0 for item in items if not item.preds}
    placed = 0
    while ready:
        for index in ready:
            ready[index] = p.attempt(items[index], ready[index], keep=False)
        earliest = min(ready.values())
        index = max(ready, key=lambda i: (height[i] - delay_weight * (ready[i] - earliest), -i))
        p.attempt(items[index], ready.pop(index), keep=True)
        placed += 1
        for following in items[index].succs:
            waiting[following] -= 1
            if not waiting[following]:
                ready[following] = 0
    if placed != len(items):
        raise RuntimeError(f"list placement placed {placed} of {len(items)} items")
    p.window = 0
    return max(height.values())


def slots_at(weight):
    import list_placer
    import track_program
    saved, list_placer.DELAY_WEIGHT = list_placer.DELAY_WEIGHT, weight
    try:
        p, _ = track_program.place()
    finally:
        list_placer.DELAY_WEIGHT = saved
    return weight, p.slot


def main():
    import argparse
    from multiprocessing import Pool
    parser = argparse.ArgumentParser(description="Program slots of the list placement at each delay weight.")
    parser.add_argument("--first", type=int, default=0)
    parser.add_argument("--last", type=int, default=100)
    parser.add_argument("--step", type=int, default=2)
    parser.add_argument("--workers", type=int, default=8)
    args = parser.parse_args()
    with Pool(args.workers) as pool:
        results = pool.map(slots_at, range(args.first, args.last + 1, args.step))
    for weight, slots in results:
        print(f"delay weight {weight:3d}: {slots} slots")
    weight, slots = min(results, key=lambda result: (result[1], result[0]))
    print(f"fewest: {slots} slots at delay weight {weight} (DELAY_WEIGHT is {DELAY_WEIGHT})")


if __name__ == "__main__":
    main()
