#!/usr/bin/env python3
import struct
import sys

WRITE, READ, DETECTION, BEAT, WAIT, IDLE, END = 0x01, 0x02, 0x03, 0x04, 0x06, 0x07, 0x00
REFUSED = 1 << 32

ID = 0x494D4D01
COMMIT = 0x008
GENERATION = 0x00C
STATUS = 0x004

# read-write registers and their reset values
TPM = [0x3F666666 if row == column else 0x3D4CCCCD for row in range(3) for column in range(3)]
WORKING = {0x010: 0x3D4CCCCD}
WORKING.update({0x020 + 4 * index: value for index, value in enumerate(TPM)})
WORKING.update({
    0x050: 0x40000000, 0x054: 0x40000000, 0x058: 0x3C23D70A, 0x05C: 0x40000000,
    0x060: 0x3E800000, 0x064: 0x38D1B717, 0x068: 0x3E800000,
    0x070: 0x41800000, 0x074: 0x41800000, 0x078: 0x41800000,
    0x07C: 0x3089705F, 0x080: 0xC2C80000, 0x084: 0x3A83126F,
    0x0A0: 0, 0x0A4: 0, 0x0A8: 0, 0x0AC: 0, 0x0B0: 0,
    0x0B4: 0x42C80000, 0x0B8: 0x42C80000, 0x0BC: 0x3DCCCCCD, 0x0C0: 0x41200000,
    0x0C4: 0,
})

# registers with defined bits only, so a readback pattern must stay inside them
FIELD_MASK = {0x0A0: 0x11F, 0x0C4: 0xF}

UNMAPPED = [0x014, 0x018, 0x01C, 0x044, 0x048, 0x04C, 0x06C, 0x088, 0x08C,
            0x09C, 0x0C8, 0x0FC, 0x100, 0x400, 0xFFC]

steps = []


def add(kind, argument=0, data=0):
    steps.append((kind << 160) | (argument << 128) | data)


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def detection(track, tag, range_m, azimuth, rate):
    return fp32(range_m) | fp32(azimuth) << 32 | fp32(rate) << 64 | track << 96 | tag << 102


def uninitialised_record(track, tag, generation):
    status = track | 1 << 5 | generation << 16 | tag << 24
    add(BEAT, 0, 0)
    add(BEAT, 0, status << 96)
    add(BEAT, 0, 0)


# reset values
add(READ, 0x000, ID)
add(READ, STATUS, 0)
add(READ, GENERATION, 0)
for address, value in WORKING.items():
    add(READ, address, value)

# unmapped addresses and read-only registers
for address in UNMAPPED:
    add(READ, address, REFUSED)
    add(WRITE, address, REFUSED | 0xA5A5A5A5)
for address in (0x000, STATUS, GENERATION):
    add(WRITE, address, REFUSED | 0xFFFFFFFF)
add(READ, 0x000, ID)
add(READ, STATUS, 0)
add(READ, GENERATION, 0)

# byte address bits [1:0] are ignored
add(READ, 0x013, WORKING[0x010])
add(READ, 0x001, ID)

# every working register holds its own pattern
for address in WORKING:
    pattern = (0x5A000000 | address * 0x1011) & FIELD_MASK.get(address, 0xFFFFFFFF)
    add(WRITE, address, pattern)
for address in WORKING:
    pattern = (0x5A000000 | address * 0x1011) & FIELD_MASK.get(address, 0xFFFFFFFF)
    add(READ, address, pattern)
for address, value in WORKING.items():
    add(WRITE, address, value)
for address, value in WORKING.items():
    add(READ, address, value)

# first commit, and a second one while it is pending
add(WRITE, COMMIT, 1)
add(WRITE, COMMIT, REFUSED | 1)
add(IDLE, 400)
add(READ, STATUS, 1 << 8 | 1 << 2)
add(READ, GENERATION, 1)

# uninitialised tracks in both halves
add(DETECTION, 0, detection(5, 3, 1500.0, 0.25, -12.0))
uninitialised_record(5, 3, 1)
add(DETECTION, 0, detection(22, 9, 800.0, -2.5, 30.0))
uninitialised_record(22, 9, 1)
add(WAIT, 20000)

# a second commit moves the generation of later records
add(WRITE, 0x010, fp32(0.1))
add(WRITE, COMMIT, 1)
add(IDLE, 400)
add(READ, STATUS, 2 << 8 | 1 << 2)
add(READ, 0x010, fp32(0.1))
add(DETECTION, 0, detection(31, 15, 2000.0, 3.0, 0.0))
uninitialised_record(31, 15, 2)
add(DETECTION, 0, detection(0, 0, 10.0, 0.0, 1.0))
uninitialised_record(0, 0, 2)
add(WAIT, 20000)
add(END)

sys.stdout.writelines(f"{step:042x}\n" for step in steps)
