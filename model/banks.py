import sys

import program as program_model
import scenarios
from program import Program, ProgramTracker


class Organisation:
    """One way of building the operand banks, given by its pipeline stages and its macro map."""

    def __init__(self, name, read_stages, write_stages, macros_per_bank):
        self.name = name
        self.read_stages = read_stages
        self.write_stages = write_stages
        self.macros_per_bank = macros_per_bank

    @property
    def read_cycles(self):
        return len(self.read_stages)

    @property
    def writeback_cycles(self):
        return len(self.write_stages)

    def place(self, bank, track, word):
        """(macro, macro address) of a bank word."""
        if self.macros_per_bank == 2:
            return (bank, track >> 4), (track & 15) << 4 | word
        return (bank, 0), track << 4 | word


BANKED = Organisation(
    "two 256x32 macros per PE",
    ["address register", "macro", "capture flop", "transport flop"],
    ["writeback register", "transport flop", "south channel stage or north pad"],
    2)
REFERENCE = Organisation(
    "one 512x32 macro per PE",
    ["address register", "macro", "output register", "transport flop"],
    ["write register at the PE", "transport flop", "macro input stage"],
    1)


def access_edges(organisation, execution, start):
    """Macro edges of every read and write of one record, relative to the cycle of its detection."""
    slot0 = start + program_model.START_SLOT_CYCLE
    events = []
    for slot, lane, word, value in execution.reads:
        events.append((slot0 + slot + lane - (organisation.read_cycles - 1), "read", lane, word, value))
    for slot, lane, word, value, ring in execution.writes:
        register = slot0 + slot + (14 - lane if ring else lane + 7)
        events.append((register + organisation.writeback_cycles, "write", lane, word, value))
    return events


def simulate(organisation, records):
    """Runs the macros edge by edge for records of (track, start cycle, initial banks, execution)."""
    memory = {}
    problems = []
    events = []
    for track, start, banks, execution in records:
        for bank in range(4):
            for word in range(16):
                macro, address = organisation.place(bank, track, word)
                memory.setdefault((macro, address), banks[bank][word])
        for edge, kind, lane, word, value in access_edges(organisation, execution, start):
            events.append((edge, kind == "read", track, lane, word, value))
    written_at = {}
    for edge, is_read, track, lane, word, value in sorted(events, key=lambda event: (event[0], event[1])):
        key = organisation.place(lane, track, word)
        if is_read:
            if written_at.get(key) == edge:
                problems.append(f"edge {edge}: read and write of macro {key[0]} address {key[1]}")
            if memory[key] != value:
                problems.append(f"edge {edge}: track {track} bank {lane} word {word} reads "
                                f"{memory[key]:08x}, the program expects {value:08x}")
        else:
            memory[key] = value
            written_at[key] = edge
    return problems


def scan(tracker, words, config):
    """Back-to-back records: each detection is taken the cycle after the previous record's last beat."""
    records = []
    cycles = []
    start = 0
    for word in words:
        track = (word >> 96) & 31
        before = [list(row) for row in tracker.banks[track]]
        beats, count = tracker.beats(word, config)
        records.append((track, start, before, tracker.last_execution))
        cycles.append(count)
        start += count + 2
    return records, cycles


def main():
    program = Program()
    truth, config, words = scenarios.target_run("straight")
    failed = False
    results = {}
    for organisation in (BANKED, REFERENCE):
        tracker = ProgramTracker(program)
        for track in range(32):
            tracker.initialise(track, config)
        scan_words = [(word & ~(31 << 96)) | (track << 96) for track, word in enumerate(words[:32])]
        records, cycles = scan(tracker, scan_words, config)
        problems = simulate(organisation, records)
        results[organisation.name] = (organisation.read_cycles, organisation.writeback_cycles, cycles, tracker.banks)
        print(f"{organisation.name}: read {organisation.read_cycles} cycles, writeback "
              f"{organisation.writeback_cycles} cycles, update cycles {sorted(set(cycles))}, "
              f"{len(problems)} timing problems")
        for problem in problems[:5]:
            print(f"  {problem}")
        failed |= bool(problems)
    first, second = results.values()
    same = first == second
    print(f"{'PASS' if same and not failed else 'FAIL'} both organisations give the same read latency, "
          f"writeback latency, cycles per record and bank contents")
    return 0 if same and not failed else 1


if __name__ == "__main__":
    sys.exit(main())
