import sys

import list_placer
from placer import Placer, SEED_RESULT, TEST_DISTANCE, WEST_DISTANCE

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'} {name} {detail}".rstrip())
    if not condition:
        failures.append(name)


def placed(write, method):
    """Kernels of a small writer as (slot, arguments), in written order or by list placement."""
    p = list_placer.recording(Placer)()
    p.init = None
    write(p)
    if method == "list":
        list_placer.place(p)
    return sorted(p.arguments, key=lambda kernel: kernel[0])


def late_register(p):
    p.op(a="const", constant=1, b="one", rd=1)
    for _ in range(4):
        p.op(a="rf", ra=1, b="one", rd=1)


# WRITERS THAT THE RULES MUST KEEP IN ORDER

def pivot_after_gate(p):
    late_register(p)
    p.op(lanes=0b1000, a="rf", ra=1, b="one", east=1, test="gate", select=0)
    p.op(lanes=0b1000, a="const", constant=2, b="one", east=1, test="pivot", select=0)


def coasted_condition(p):
    late_register(p)
    p.op(lanes=0b1000, a="rf", ra=1, b="one", east=1, test="gate", select=0)
    p.op(lanes=0b0001, a="const", constant=3, b="one", rd=4, when={8: 1})


def field_twice(p):
    late_register(p)
    p.op(lanes=0b0001, a="rf", ra=1, b="one", east=1, out=0)
    p.op(lanes=0b0001, a="const", constant=3, b="one", east=1, out=0)


def west_reader(p):
    late_register(p)
    reader = p.op(lanes=0b0010, a="west", b="rf", rb=1, rd=2, out=1)

    def seed():
        sent = p.op(lanes=0b1000, a="const", constant=1, b="one", east=1, unit="recip")
        p.defer(sent + SEED_RESULT, lanes=0b0001, a="west", b="one", rd=3)

    p.bundle(seed, after=lambda: reader + WEST_DISTANCE - SEED_RESULT)


def slot_of(kernels, **match):
    return next(slot for slot, kw in kernels if all(kw.get(name) == value for name, value in match.items()))


for method in ("written", "list"):
    def run(write):
        return placed(write, method)

    kernels = run(pivot_after_gate)
    gate, pivot = slot_of(kernels, test="gate"), slot_of(kernels, test="pivot")
    check(f"{method}: a pivot test written after a gate test comes after it", pivot > gate, f"gate {gate}, pivot {pivot}")

    kernels = run(coasted_condition)
    gate, reader = slot_of(kernels, test="gate"), slot_of(kernels, when={8: 1})
    check(f"{method}: a condition on COASTED waits for the gate tests", reader >= gate + TEST_DISTANCE,
          f"gate {gate}, reader {reader}")

    try:
        run(field_twice)
        check(f"{method}: a second write of a record field is refused", False)
    except ValueError as error:
        check(f"{method}: a second write of a record field is refused", "record field" in str(error))

    kernels = run(west_reader)
    reader, result = slot_of(kernels, out=1), slot_of(kernels, unit="recip") + SEED_RESULT
    check(f"{method}: no result enters lane 0 where a WEST reader with a ring operation takes the entry",
          result != reader + WEST_DISTANCE, f"entry slot {reader + WEST_DISTANCE}, result {result}")

print(f"{len(failures)} failed")
sys.exit(1 if failures else 0)
