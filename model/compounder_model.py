#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy as np

TILE_I, TILE_J, TILE_K = 16, 8, 8
TILE_VOXELS = TILE_I * TILE_J * TILE_K
BEATS_PER_TILE = TILE_VOXELS // 8
MISS_LIMIT = (1 << 20) - 1

GEOMETRY = 0x008
ANGLE_ENABLE = 0x00C
BACKGROUND = 0x01C
END = 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def read_case(path):
    words = []
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("//"):
            words.append(int(line, 16))
    writes = []
    for index in range(0, len(words), 2):
        if words[index] == END:
            return writes
        writes.append((words[index], words[index + 1]))
    raise ValueError(f"{path}: no closing address")


class Angle:
    def __init__(self, registers, index):
        base = 0x100 + 0x40 * index

        def field(offset):
            return registers.get(base + offset, 0)

        self.index = index
        self.origin = np.array([signed(field(4 * axis), 24) for axis in range(3)], dtype=np.int64)
        # steps[output axis i j k][source axis x y z]
        self.steps = np.array([[signed(field(0x0C + 0x0C * output_axis + 4 * axis), 16) for axis in range(3)]
                               for output_axis in range(3)], dtype=np.int64)
        offset = field(0x30)
        self.offset = np.array([signed(offset >> (8 * axis), 8) for axis in range(3)], dtype=np.int64)
        size = field(0x34)
        self.footprint = np.array([((size & 0x3) + 1) * 8, ((size >> 8 & 0xF) + 1) * 2,
                                   ((size >> 16 & 0xF) + 1) * 2], dtype=np.int64)
        source_size = field(0x38)
        self.source_size = np.array([source_size >> (10 * axis) & 0x3FF for axis in range(3)], dtype=np.int64)
        self.weight = field(0x3C) & 0xFF

    def coordinate(self, i, j, k):
        i, j, k = (np.asarray(value, dtype=np.int64) for value in (i, j, k))
        return np.stack([self.origin[axis] + i * self.steps[0][axis] + j * self.steps[1][axis]
                         + k * self.steps[2][axis] for axis in range(3)])

    def tile_origin(self, tile):
        corner = (TILE_I * tile[0], TILE_J * tile[1], TILE_K * tile[2])
        return self.coordinate(*corner)

    def footprint_origin(self, tile):
        return ((self.tile_origin(tile) >> 14) + self.offset) & ~np.int64(1)


class Frame:
    def __init__(self, writes, tiles=None):
        self.registers = {}
        for address, data in writes:
            self.registers[address] = data
        geometry = self.registers.get(GEOMETRY, 0)
        self.tiles = tiles or ((geometry & 0xF) + 1, (geometry >> 8 & 0xF) + 1, (geometry >> 16 & 0x1F) + 1)
        enable = self.registers.get(ANGLE_ENABLE, 0) & 0xFF
        self.angles = [Angle(self.registers, index) for index in range(8) if enable >> index & 1]
        self.background = self.registers.get(BACKGROUND, 0) & 0xFF

    @classmethod
    def from_case(cls, path, tiles=None):
        return cls(read_case(path), tiles)

    def tile_order(self):
        for tile_k in range(self.tiles[2]):
            for tile_j in range(self.tiles[1]):
                for tile_i in range(self.tiles[0]):
                    yield (tile_i, tile_j, tile_k)

    def pass_order(self):
        for tile in self.tile_order():
            for angle in self.angles:
                yield tile, angle


def workload_source(angle, x, y, z):
    return (3 * x + 5 * y + 7 * z + 61 * angle + (x * y * z) // 4) % 256


def tile_voxels(tile):
    # arrays indexed [k][j][i] in tile-local order
    k, j, i = np.meshgrid(np.arange(TILE_K), np.arange(TILE_J), np.arange(TILE_I), indexing="ij")
    return i + TILE_I * tile[0], j + TILE_J * tile[1], k + TILE_K * tile[2]


def footprint_samples(angle, origin, source):
    sx, sy, sz = (int(value) for value in angle.footprint)
    z, y, x = np.meshgrid(np.arange(sz) + origin[2], np.arange(sy) + origin[1], np.arange(sx) + origin[0],
                          indexing="ij")
    inside = ((x >= 0) & (x < angle.source_size[0]) & (y >= 0) & (y < angle.source_size[1])
              & (z >= 0) & (z < angle.source_size[2]))
    samples = np.where(inside, source(angle.index, x, y, z), 0)
    return samples.astype(np.int64)


def footprint_beats(samples):
    # one beat is eight x-consecutive samples, x fastest, then y, then z
    lanes = samples.reshape(samples.shape[0], samples.shape[1], samples.shape[2] // 8, 8)
    beats = np.zeros(lanes.shape[:3], dtype=np.uint64)
    for n in range(8):
        beats |= lanes[..., n].astype(np.uint64) << np.uint64(8 * n)
    return beats.reshape(-1)


def lerp(p, q, f):
    return (p * 1024 + (q - p) * f + 512) >> 10


def pass_fields(angle, tile):
    i, j, k = tile_voxels(tile)
    s = angle.coordinate(i, j, k)
    base = s >> 14
    fraction = (s >> 4) & 0x3FF
    origin = angle.footprint_origin(tile)
    delta = base - origin[:, None, None, None]
    in_source = np.all((base >= 0) & (base <= angle.source_size[:, None, None, None] - 2), axis=0)
    in_footprint = np.all((delta >= 0) & (delta <= angle.footprint[:, None, None, None] - 2), axis=0)
    weight = np.where(in_source & in_footprint, angle.weight, 0).astype(np.int64)
    miss = int(np.count_nonzero(in_source & ~in_footprint))
    return {"base": base, "fraction": fraction, "origin": origin, "delta": delta,
            "weight": weight, "miss": miss}


def interpolate(samples, fields):
    delta = fields["delta"]
    fx, fy, fz = fields["fraction"]
    limit = np.array(samples.shape[::-1])[:, None, None, None] - 2
    # weight-0 voxels may point outside the footprint and give u = 0 anyway
    dx, dy, dz = np.clip(delta, 0, limit)

    def corner(ex, ey, ez):
        return samples[dz + ez, dy + ey, dx + ex]

    x_lerp = {(ey, ez): lerp(corner(0, ey, ez), corner(1, ey, ez), fx) for ey in (0, 1) for ez in (0, 1)}
    y_lerp = {ez: lerp(x_lerp[(0, ez)], x_lerp[(1, ez)], fy) for ez in (0, 1)}
    value = lerp(y_lerp[0], y_lerp[1], fz)
    return value


def normalize(total, weight_total, background=0):
    total = np.asarray(total, dtype=np.int64)
    weight_total = np.asarray(weight_total, dtype=np.int64)
    safe = np.maximum(weight_total, 1)
    return np.where(weight_total > 0, (2 * total + weight_total) // (2 * safe), background)


def tile_beats(voxels):
    # voxels [k][j][i] -> beat m holds i = 8 (m mod 2) .. +7 of row (m / 2) mod 8 in plane m / 16
    rows = voxels.reshape(TILE_K, TILE_J, 2, 8).reshape(BEATS_PER_TILE, 8).astype(np.uint64)
    beats = np.zeros(BEATS_PER_TILE, dtype=np.uint64)
    for n in range(8):
        beats |= rows[:, n] << np.uint64(8 * n)
    return beats


def run_frame(frame, source=workload_source):
    result = {"footprints": [], "voxel_beats": [], "voxels": [], "miss_count": 0, "passes": 0, "empty": 0}
    for tile in frame.tile_order():
        total = np.zeros((TILE_K, TILE_J, TILE_I), dtype=np.int64)
        weight_total = np.zeros_like(total)
        for position, angle in enumerate(frame.angles):
            fields = pass_fields(angle, tile)
            samples = footprint_samples(angle, fields["origin"], source)
            result["footprints"].append({"tile": tile, "angle": angle.index,
                                         "origin": tuple(int(value) for value in fields["origin"]),
                                         "size": tuple(int(value) for value in angle.footprint),
                                         "beats": footprint_beats(samples)})
            value = interpolate(samples, fields)
            assert value.min() >= 0 and value.max() <= 255
            update = value * fields["weight"]
            if position == 0:
                total, weight_total = update, fields["weight"].copy()
            else:
                total, weight_total = total + update, weight_total + fields["weight"]
            assert update.max() < 1 << 16 and total.max() < 1 << 20 and weight_total.max() < 1 << 12
            result["miss_count"] = min(MISS_LIMIT, result["miss_count"] + fields["miss"])
            result["passes"] += 1
        voxels = normalize(total, weight_total, frame.background)
        result["empty"] += int(np.count_nonzero(weight_total == 0))
        assert voxels.max() <= 255
        result["voxels"].append(voxels)
        result["voxel_beats"].append(tile_beats(voxels))
    result["voxel_beats"] = np.concatenate(result["voxel_beats"])
    return result


def footprint_stream(result):
    return np.concatenate([footprint["beats"] for footprint in result["footprints"]])


def write_hex(path, values, digits=16):
    pathlib.Path(path).write_text("".join(f"{int(value):0{digits}x}\n" for value in values))


def main():
    parser = argparse.ArgumentParser(description="bit-exact compounder frame")
    parser.add_argument("case", help="case file of register writes")
    parser.add_argument("--voxels", help="write voxel beats here, one hex word a line")
    parser.add_argument("--footprints", help="write footprint beats here, one hex word a line")
    arguments = parser.parse_args()

    frame = Frame.from_case(arguments.case)
    result = run_frame(frame)
    stream = footprint_stream(result)
    voxel_beats = result["voxel_beats"]
    voxel_count = TILE_VOXELS * len(list(frame.tile_order()))

    print(f"case {arguments.case}")
    print(f"tiles {frame.tiles[0]}x{frame.tiles[1]}x{frame.tiles[2]}, "
          f"angles {' '.join(str(angle.index) for angle in frame.angles)}")
    for angle in frame.angles:
        print(f"  angle {angle.index}: footprint {'x'.join(str(int(v)) for v in angle.footprint)}, "
              f"{int(angle.footprint.prod()) // 8} beats, weight {angle.weight}")
    print(f"passes {result['passes']}, footprint beats {len(stream)}")
    print(f"voxel beats {len(voxel_beats)} for {voxel_count} voxels")
    print(f"MISS_COUNT {result['miss_count']}")
    print(f"voxels of weight sum 0 {result['empty']}, background {frame.background}")
    voxels = np.concatenate([tile.reshape(-1) for tile in result["voxels"]])
    print(f"voxels min {voxels.min()} max {voxels.max()} mean {voxels.mean():.3f}")
    print(f"voxel beat checksum {int(np.bitwise_xor.reduce(voxel_beats)):016x}")

    if arguments.voxels:
        write_hex(arguments.voxels, voxel_beats)
    if arguments.footprints:
        write_hex(arguments.footprints, stream)
    return 0


if __name__ == "__main__":
    sys.exit(main())
