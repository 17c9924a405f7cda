#!/usr/bin/env python3
"""Writes tile_vectors.txt: tiles built bit by bit from the tile header and payload rules of the interface chapter."""

import pathlib

OUT = pathlib.Path(__file__).with_name("tile_vectors.txt")


def header(size, offset, reserved=0):
    return (reserved << 26) | (size << 22) | offset


def bits_to_beats(positions, beats):
    value = 0
    for position in positions:
        value |= 1 << position
    return [(value >> (256 * i)) & ((1 << 256) - 1) for i in range(beats)]


def field_bits(start, width, residual):
    code = residual & ((1 << width) - 1)
    return [start + b for b in range(width) if (code >> b) & 1]


def rows_hex(samples):
    lines = []
    for row in samples:
        value = 0
        for c, sample in enumerate(row):
            value |= (sample & 1023) << (10 * c)
        lines.append(value)
    return lines


def accumulate(residual_rows):
    samples = []
    above = [0] * 16
    for residuals in residual_rows:
        row = [(above[c] + residuals[c]) % 1024 for c in range(16)]
        samples.append(row)
        above = row
    return samples


cases = []


def case(name, head, beats, fails, samples, errors):
    cases.append((name, head, beats, fails, samples, errors))


zero = [[0] * 16 for _ in range(16)]

# constant: reserved bits and offset bits above 9 are ignored
case("constant", header(0, 0x2AA155, 0x3F), [], [], [[0x155] * 16 for _ in range(16)], [0] * 16)

# coded, every width 0
case("coded_all_zero", header(1, 0), [0], [], zero, [0] * 16)

# coded, width 1 in sub-block 0
positions = [0, 64, 67, 69, 72, 73, 74, 75]
residuals = [[0] * 16 for _ in range(16)]
residuals[0][0:4] = [-1, 0, 0, -1]
residuals[1][0:4] = [0, -1, 0, 0]
residuals[2][0:4] = [-1, -1, -1, -1]
case("coded_width1", header(1, 0), bits_to_beats(positions, 1), [], accumulate(residuals), [0] * 16)

# coded, width 3 in sub-block 5 with the extremes of the field
def width3(size, fails):
    positions = [4 * 5 + 0, 4 * 5 + 1]
    residuals = [[0] * 16 for _ in range(16)]
    residuals[4][4:8] = [-4, 3, -1, 0]
    residuals[5][4:8] = [3, 3, 3, 3]
    residuals[6][4:8] = [-4, -4, -4, -4]
    position = 64
    for r in (4, 5, 6, 7):
        for c in (4, 5, 6, 7):
            positions += field_bits(position, 3, residuals[r][c])
            position += 3
    return bits_to_beats(positions, size), residuals

beats, residuals = width3(1, [])
case("coded_width3", header(1, 0), beats, [], accumulate(residuals), [0] * 16)

# the same with a slack beat that fails: no row reaches into it
beats, residuals = width3(2, [1])
case("coded_failed_slack_beat", header(2, 0), beats, [1], accumulate(residuals), [0] * 16)

# the same with its first beat failed: the widths are lost, so every row is an error, rows 0 to 3 of no bits too
beats, residuals = width3(2, [0])
case("coded_failed_first_beat", header(2, 0), beats, [0], zero, [1] * 16)

# coded, stream exactly 256 bits long in one beat: widths 2 and 10 in sub-blocks 14 and 15
positions = field_bits(4 * 14, 4, 2) + field_bits(4 * 15, 4, 10)
residuals = [[0] * 16 for _ in range(16)]
residuals[12][8:16] = [1, -2, 0, 1, 511, -512, 100, -1]
residuals[14][8:16] = [-1, -1, -1, -1, 1, 1, 1, 1]
position = 64
for r in (12, 13, 14, 15):
    for c in range(8, 16):
        width = 2 if c < 12 else 10
        positions += field_bits(position, width, residuals[r][c])
        position += width
assert position == 256
case("coded_exact_length", header(1, 0), bits_to_beats(positions, 1), [], accumulate(residuals), [0] * 16)

# corrupt: one bit more than the size holds, a width above 10, a size above 10
positions = field_bits(0, 4, 10) + field_bits(4, 4, 3)
case("corrupt_length", header(1, 0), bits_to_beats(positions, 1), [], zero, [1] * 16)
positions = field_bits(4 * 7, 4, 11)
case("corrupt_width", header(2, 0), bits_to_beats(positions, 2), [], zero, [1] * 16)
case("corrupt_size", header(12, 5), [], [], zero, [1] * 16)

# raw, sample (r, c) = 3 * (16r + c) mod 1024, clean and with failed beats 1 and 9
raw = [[(3 * (16 * r + c)) % 1024 for c in range(16)] for r in range(16)]
positions = []
for r in range(16):
    for c in range(16):
        positions += field_bits(10 * (16 * r + c), 10, raw[r][c])
raw_beats = bits_to_beats(positions, 10)
case("raw", header(10, 0), raw_beats, [], raw, [0] * 16)
case("raw_failed_beat1", header(10, 0), raw_beats, [1], [raw[0]] + [[0] * 16] * 15, [0] + [1] * 15)
case("raw_failed_beat9", header(10, 0), raw_beats, [9], raw[:14] + [[0] * 16] * 2, [0] * 14 + [1] * 2)

with OUT.open("w") as out:
    out.write("# written by make_tile_vectors.py\n")
    for name, head, beats, fails, samples, errors in cases:
        out.write(f"case {name}\n")
        out.write(f"header {head:08x}\n")
        for i, beat in enumerate(beats):
            out.write(f"beat {i} {beat:064x}\n")
        for beat in fails:
            out.write(f"fail {beat}\n")
        for r, value in enumerate(rows_hex(samples)):
            out.write(f"row {r} {errors[r]} {value:040x}\n")
        out.write("end\n")
