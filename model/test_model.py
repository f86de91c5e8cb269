import os
import pathlib
from fractions import Fraction

import numpy as np
import pytest

import compounder_model as model
import controller
import throughput


def case_folder():
    # A patched copy under build/ holds no tests/ of its own, so the checkout's cases are looked for above it,
    # from the file and from the logical working folder, since build/ may be a symbolic link.
    here = pathlib.Path(os.path.abspath(__file__)).parent
    for start in (here, pathlib.Path(os.environ.get("PWD", os.getcwd()))):
        for folder in (start, *start.parents):
            if (folder / "tests" / "cases" / "workload.hex").is_file():
                return folder / "tests" / "cases"
    return here.parent / "tests" / "cases"


CASES = case_folder()
CASE_NAMES = ("workload.hex", "steer2020.hex", "heldword.hex")


def single_angle(origin, offset=(0, 0, 0), footprint=(24, 10, 10), weight=64, tiles=(1, 1, 1), background=None):
    base = 0x100
    writes = [(0x008, (tiles[0] - 1) | (tiles[1] - 1) << 8 | (tiles[2] - 1) << 16)]
    if background is not None:
        writes.append((0x01C, background))
    writes += [(base + 4 * axis, origin[axis] & 0xFFFFFF) for axis in range(3)]
    for output_axis in range(3):
        for axis in range(3):
            step = 1 << 14 if output_axis == axis else 0
            writes.append((base + 0x0C + 0x0C * output_axis + 4 * axis, step))
    writes.append((base + 0x30, sum((offset[axis] & 0xFF) << (8 * axis) for axis in range(3))))
    writes.append((base + 0x34, (footprint[0] // 8 - 1) | (footprint[1] // 2 - 1) << 8
                   | (footprint[2] // 2 - 1) << 16))
    writes.append((base + 0x38, 48 | 32 << 10 | 32 << 20))
    writes.append((base + 0x3C, weight))
    writes.append((0x00C, 1))
    return model.Frame(writes)


# lerp

def test_lerp_known_values():
    assert model.lerp(35, 40, 512) == 38
    assert model.lerp(10, 20, 512) == 15
    assert model.lerp(0, 255, 512) == 128
    assert model.lerp(0, 255, 1023) == 255
    assert model.lerp(255, 0, 1023) == 0
    assert model.lerp(200, 17, 0) == 200


def test_lerp_range():
    p, q = np.meshgrid(np.arange(256), np.arange(256), indexing="ij")
    for f in (0, 1, 255, 511, 512, 513, 1022, 1023):
        value = model.lerp(p, q, f)
        assert value.min() >= 0 and value.max() <= 255
        assert np.all(value >= np.minimum(p, q)) and np.all(value <= np.maximum(p, q))


# normalization

def test_normalize_rounds_half_up():
    assert model.normalize(3, 2) == 2
    assert model.normalize(5, 2) == 3
    assert model.normalize(1, 3) == 0
    assert model.normalize(2, 3) == 1
    assert model.normalize(0, 0) == 0
    assert model.normalize(8 * 255 * 255, 8 * 255) == 255


def test_normalize_background():
    assert model.normalize(0, 0, 0xA5) == 0xA5
    assert model.normalize(3, 2, 0xA5) == 2
    assert list(model.normalize([0, 510, 0], [0, 2, 0], 7)) == [7, 255, 7]


def test_normalize_matches_exact_rounding():
    generator = np.random.default_rng(5)
    weight_total = generator.integers(1, 8 * 255 + 1, 2000)
    total = generator.integers(0, 256, 2000) * weight_total + generator.integers(0, weight_total)
    total = np.minimum(total, 255 * weight_total)
    expected = [int(Fraction(int(s), int(w)) + Fraction(1, 2)) for s, w in zip(total, weight_total)]
    assert list(model.normalize(total, weight_total)) == expected


# footprint origins against the controller

@pytest.mark.parametrize("name", ["workload.hex", "steer2020.hex"])
def test_origins_match_controller(name):
    report = controller.check_origins(CASES / name)
    assert report["passes"] == 512 * len(model.Frame.from_case(CASES / name).angles)
    assert report["mismatches"] == []


def test_origins_include_even_integers():
    assert controller.check_origins(CASES / "workload.hex")["even"] > 0


def test_origin_check_sees_one_lsb():
    registers = controller.register_file(CASES / "workload.hex")
    frame = model.Frame.from_case(CASES / "workload.hex", controller.FULL_FRAME)
    frame.angles[0].origin -= 1
    expected = list(controller.footprint_sequence(registers, controller.FULL_FRAME))
    block = [tuple(int(v) for v in angle.footprint_origin(tile)) for tile, angle in frame.pass_order()]
    assert any(origin != reference["origin"] for origin, reference in zip(block, expected))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_footprint_beats_match_controller(name):
    frame = model.Frame.from_case(CASES / name)
    result = model.run_frame(frame)
    sizes = {angle.index: angle.source_size for angle in frame.angles}
    for footprint in result["footprints"]:
        words = controller.footprint_words(footprint, sizes[footprint["angle"]],
                                           lambda a, x, y, z: model.workload_source(a, x, y, z))
        assert [int(beat) for beat in footprint["beats"]] == words


# hand-computed voxel

def test_hand_voxel():
    # voxel (0, 0, 0) at source (1.5, 2.25, 3.0): corners 35, 40, 41, 46 in plane z = 3
    frame = single_angle((3 << 13, 9 << 12, 3 << 14))
    result = model.run_frame(frame)
    assert result["footprints"][0]["origin"] == (0, 2, 2)
    assert result["voxels"][0][0, 0, 0] == 40
    assert int(result["voxel_beats"][0]) & 0xFF == 40
    assert result["miss_count"] == 0


def test_miss_count():
    # SY = 8 leaves row j = 7 of every tile in the source but outside the footprint
    frame = single_angle((3 << 13, 1 << 12, 3 << 12), offset=(-6, 0, 0), footprint=(24, 8, 10), tiles=(2, 1, 1))
    result = model.run_frame(frame)
    assert result["miss_count"] == 2 * 16 * 8
    assert np.all(result["voxels"][0][:, 7, :] == 0)


# background

def test_background_fills_voxels_outside_the_volume():
    # origin x = -2.5 puts i = 0 to 2 before the volume, so those voxels have weight sum 0
    origin = (-5 << 13, 9 << 12, 3 << 14)
    plain = model.run_frame(single_angle(origin, offset=(-2, 0, 0)))
    filled = model.run_frame(single_angle(origin, offset=(-2, 0, 0), background=0x1C3))
    empty = plain["voxels"][0] == 0
    assert filled["empty"] == plain["empty"] == 3 * 8 * 8
    assert np.all(empty[:, :, :3]) and not np.any(empty[:, :, 3:])
    assert np.all(filled["voxels"][0][:, :, :3] == 0xC3)
    assert np.array_equal(filled["voxels"][0][:, :, 3:], plain["voxels"][0][:, :, 3:])
    assert int(filled["voxel_beats"][0]) & 0xFFFFFF == 0xC3C3C3


def test_background_for_weight_zero():
    frame = single_angle((3 << 13, 9 << 12, 3 << 14), weight=0, background=0x5A)
    result = model.run_frame(frame)
    assert result["empty"] == model.TILE_VOXELS
    assert np.all(result["voxels"][0] == 0x5A)
    assert result["miss_count"] == 0


def test_background_zero_gives_release_1_3_voxels():
    origin = (-5 << 13, 9 << 12, 3 << 14)
    zero = model.run_frame(single_angle(origin, offset=(-2, 0, 0), background=0))
    unset = model.run_frame(single_angle(origin, offset=(-2, 0, 0)))
    assert zero["empty"] > 0
    assert np.array_equal(zero["voxel_beats"], unset["voxel_beats"])


# held word

def held_passes():
    frame = model.Frame.from_case(CASES / "heldword.hex")
    return [throughput.pass_words(angle, tile) for tile, angle in frame.pass_order()]


def test_held_word_rule_keeps_needed_words():
    for words in held_passes():
        assert throughput.fetch_pass(words, "held")[1] == 0


def test_replacing_older_word_drops_needed_word():
    assert sum(throughput.fetch_pass(words, "naive")[1] for words in held_passes()) > 0


@pytest.mark.parametrize("name", ["workload.hex", "steer2020.hex"])
def test_held_word_rule_on_steered_cases(name):
    frame = model.Frame.from_case(CASES / name)
    for tile, angle in list(frame.pass_order())[:5]:
        assert throughput.fetch_pass(throughput.pass_words(angle, tile), "held")[1] == 0


def test_idle_lane_needs_no_word():
    slots = [4, 7]
    cycles, older, dropped = throughput.fetch_pair(slots, 0, (-1, 9), "held")
    assert (cycles, dropped) == (1, False) and 9 in slots


# frame shape

@pytest.mark.parametrize("name", CASE_NAMES)
def test_one_beat_per_eight_voxels(name):
    frame = model.Frame.from_case(CASES / name)
    result = model.run_frame(frame)
    tiles = frame.tiles[0] * frame.tiles[1] * frame.tiles[2]
    assert len(result["voxel_beats"]) * 8 == tiles * model.TILE_VOXELS
    beats = sum(int(angle.footprint.prod()) // 8 for _, angle in frame.pass_order())
    assert len(model.footprint_stream(result)) == beats


def test_beat_order_within_tile():
    voxels = np.arange(model.TILE_VOXELS).reshape(8, 8, 16) % 256
    beats = model.tile_beats(voxels)
    # beat 19: plane 1, row 1, upper half of the row
    assert [int(beats[19]) >> (8 * n) & 0xFF for n in range(8)] == [(128 + 16 + 8 + n) % 256 for n in range(8)]
