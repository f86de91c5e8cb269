#!/usr/bin/env python3
import math
import pathlib
import sys
import time
from fractions import Fraction

import compounder_model

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
FULL_FRAME = (4, 8, 16)
TILE_SIZE = (16, 8, 8)


def to_signed(value, width):
    value %= 1 << width
    return value - (1 << width) if value >= 1 << (width - 1) else value


def register_file(path):
    lines = (line.strip() for line in pathlib.Path(path).read_text().splitlines())
    words = [int(line, 16) for line in lines if line and not line.startswith("//")]
    registers = {}
    pairs = iter(words)
    for address in pairs:
        if address == 0xFFFFFFFF:
            return registers
        registers[address] = next(pairs)
    raise ValueError(f"{path}: no closing address")


def angle_table(registers):
    table = []
    for index in range(8):
        if not registers.get(0x00C, 0) >> index & 1:
            continue
        base = 0x100 + 0x40 * index
        origin = [Fraction(to_signed(registers.get(base + 4 * axis, 0), 24), 1 << 14) for axis in range(3)]
        steps = [[Fraction(to_signed(registers.get(base + 0x0C + 0x0C * output_axis + 4 * axis, 0), 16), 1 << 14)
                  for axis in range(3)] for output_axis in range(3)]
        packed = registers.get(base + 0x30, 0)
        offset = [to_signed(packed >> (8 * axis) & 0xFF, 8) for axis in range(3)]
        size = registers.get(base + 0x34, 0)
        footprint = (8 * ((size & 3) + 1), 2 * ((size >> 8 & 15) + 1), 2 * ((size >> 16 & 15) + 1))
        table.append({"index": index, "origin": origin, "steps": steps, "offset": offset,
                      "footprint": footprint})
    return table


def footprint_sequence(registers, tiles=None):
    if tiles is None:
        geometry = registers.get(0x008, 0)
        tiles = (1 + (geometry & 15), 1 + (geometry >> 8 & 15), 1 + (geometry >> 16 & 31))
    table = angle_table(registers)
    for tile_k in range(tiles[2]):
        for tile_j in range(tiles[1]):
            for tile_i in range(tiles[0]):
                voxel = (TILE_SIZE[0] * tile_i, TILE_SIZE[1] * tile_j, TILE_SIZE[2] * tile_k)
                for angle in table:
                    exact = [angle["origin"][axis] + sum(voxel[n] * angle["steps"][n][axis] for n in range(3))
                             for axis in range(3)]
                    origin = tuple(2 * ((math.floor(exact[axis]) + angle["offset"][axis]) // 2)
                                   for axis in range(3))
                    yield {"tile": (tile_i, tile_j, tile_k), "angle": angle["index"], "exact": exact,
                           "offset": angle["offset"], "origin": origin, "size": angle["footprint"]}


def footprint_words(footprint, source_size, sample):
    sx, sy, sz = footprint["size"]
    fx, fy, fz = footprint["origin"]
    words = []
    for z in range(fz, fz + sz):
        for y in range(fy, fy + sy):
            for column in range(sx // 8):
                word = 0
                for n in range(8):
                    x = fx + 8 * column + n
                    if 0 <= x < source_size[0] and 0 <= y < source_size[1] and 0 <= z < source_size[2]:
                        word |= sample(footprint["angle"], x, y, z) << (8 * n)
                words.append(word)
    return words


def check_origins(case, tiles=FULL_FRAME):
    registers = register_file(case)
    frame = compounder_model.Frame.from_case(case, tiles)
    expected = list(footprint_sequence(registers, tiles))
    block = [(tile, angle) for tile, angle in frame.pass_order()]
    report = {"passes": len(expected), "mismatches": [], "even": 0, "odd": 0, "below_even": 0}
    if len(block) != len(expected):
        report["mismatches"].append(("pass count", len(block), len(expected)))
        return report

    for (tile, angle), reference in zip(block, expected):
        origin = tuple(int(value) for value in angle.footprint_origin(tile))
        if (tile, angle.index) != (reference["tile"], reference["angle"]) or origin != reference["origin"]:
            report["mismatches"].append((reference["tile"], reference["angle"], origin, reference["origin"]))
        for axis in range(3):
            shifted = reference["exact"][axis] + reference["offset"][axis]
            if shifted.denominator == 1:
                report["even" if shifted.numerator % 2 == 0 else "odd"] += 1
            elif math.ceil(shifted) % 2 == 0 and math.ceil(shifted) - shifted <= Fraction(1, 1 << 10):
                report["below_even"] += 1
    return report


def main():
    failed = False
    for name in ("workload.hex", "steer2020.hex"):
        started = time.time()
        report = check_origins(CASES / name)
        print(f"{name}: {FULL_FRAME[0]}x{FULL_FRAME[1]}x{FULL_FRAME[2]} tiles, {report['passes']} passes, "
              f"{len(report['mismatches'])} origin mismatches ({time.time() - started:.1f} s)")
        print(f"  s(T) + OFFSET exactly even {report['even']}, exactly odd {report['odd']}, "
              f"within 2^-10 below even {report['below_even']} (axis origins)")
        for mismatch in report["mismatches"][:10]:
            print(f"  mismatch {mismatch}")
        failed = failed or bool(report["mismatches"]) or report["passes"] == 0
    print("R6 origins: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
