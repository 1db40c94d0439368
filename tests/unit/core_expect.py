"""Records that the reference model gives for the core smoke bench's steps, one RECORD line each."""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

from block import ADDRESSES, COMMIT, Block
from program import Program, ProgramTracker


def detection(track, tag, coast, range_bits):
    return tag << 102 | coast << 101 | track << 96 | 0x41200000 << 64 | 0x3F000000 << 32 | range_bits


def main():
    block = Block(ProgramTracker(Program(sys.argv[1]) if len(sys.argv) > 1 else None))
    setup = [("init_x", 0x41200000), ("init_y", 0x41A00000), ("init_vx", 0x3FC00000),
             ("init_vy", 0xC0000000), ("init_tag", 2), ("track_cmd", 3)]
    for name, value in setup:
        block.apb_write(ADDRESSES[name], value)
    block.apb_write(COMMIT, 3)

    steps = [(5, 3, 0, 0x42C80000), (3, 3, 0, 0x42C80000), (3, 4, 1, 0x42C80000), (3, 5, 0, 0x7FC00000)]
    records = [block.detection(detection(*step))[0] for step in steps]
    block.apb_write(ADDRESSES["track_cmd"], 0x103)
    block.apb_write(COMMIT, 3)
    records.append(block.detection(detection(3, 6, 0, 0x42C80000))[0])

    for beats in records:
        print("RECORD %032x %032x %032x" % tuple(beats))


if __name__ == "__main__":
    main()
