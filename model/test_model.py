# Reference model self-test

import math
import pathlib
import random
import shutil
import subprocess
import sys

import pytest

import aqe_model as model
import gen_vectors

MODEL_DIR = pathlib.Path(__file__).resolve().parent
CASES_DIR = MODEL_DIR.parent / "tests" / "cases"
CASE_NAMES = [f"v{index:02d}" for index in range(8)]
RELEASE_CASES_DIR = CASES_DIR / "release-1.1"
RELEASE_CASE_NAMES = [f"v{index:02d}" for index in range(9)]

DEFAULT_REGISTERS = model.decode_registers(
    model.encode_frame_register(960, 540), 428658, 3857925, 0xC0C04040, 256, 2056
)


def group_of(value):
    return [[value] * 4 for _ in range(4)]


def window_from_pixels(source, prefiltered):
    sums = []
    for top in (0, 4):
        for left in (0, 4):
            source_group = [row[left:left + 4] for row in source[top:top + 4]]
            prefiltered_group = [row[left:left + 4] for row in prefiltered[top:top + 4]]
            sums.append(model.group_sums(source_group, prefiltered_group))
    return model.window_sums(*sums)


# Tables

def test_log_table_ends():
    assert len(model.LOG_TABLE) == 256
    assert model.LOG_TABLE[0] == 0
    assert model.LOG_TABLE[255] == 255


def test_log_table_is_monotonic_and_truncated():
    for m in range(256):
        assert model.LOG_TABLE[m] <= 256 * math.log2(1 + m / 256) < model.LOG_TABLE[m] + 1
    assert all(low <= high for low, high in zip(model.LOG_TABLE, model.LOG_TABLE[1:]))


def test_window_reciprocal_table():
    assert len(model.WINDOW_RECIPROCAL) == 64
    assert model.WINDOW_RECIPROCAL[1] == 131072
    assert model.WINDOW_RECIPROCAL[64] == 2048
    assert model.WINDOW_RECIPROCAL[3] == 43691


def test_scale_table_matches_specification():
    listed = [32768, 26008, 20643, 16384, 13004, 10321, 8192, 6502, 5161, 4096, 3251, 2580, 2048,
              1625, 1290, 1024, 813, 645, 512, 406, 323, 256, 203, 161, 128]
    assert list(model.SCALE) == listed
    assert model.SCALE[0] == 32768
    assert model.SCALE[24] == 128


# Registers and geometry

def test_4k_frame_geometry():
    registers = DEFAULT_REGISTERS
    assert (registers.width, registers.height) == (960, 540)
    assert model.block_columns(registers.width) == 120
    assert model.block_rows(registers.height) == 68
    assert model.block_count(registers.width, registers.height) == 8160
    assert model.nominal_recip(8160) == 2056
    assert registers.coefficients == (64, 64, -64, -64)


def test_top_left_block_holds_49_windows():
    assert model.window_count(0, 0, 960, 540) == 49
    assert model.window_count(1, 1, 960, 540) == 64
    assert model.window_count(67, 119, 960, 540) == 4 * 8


def test_window_ownership_matches_counts():
    for width, height in ((16, 2), (18, 9), (26, 17), (34, 12)):
        counts = {}
        for stripe in range(1, height):
            for column in range(1, width):
                block = model.block_of(stripe, column)
                counts[block] = counts.get(block, 0) + 1
        for block_row in range(model.block_rows(height)):
            for block_column in range(model.block_columns(width)):
                n = model.window_count(block_row, block_column, width, height)
                assert 1 <= n <= 64
                assert counts[(block_row, block_column)] == n


def test_illegal_register_values_raise():
    legal = [model.encode_frame_register(16, 2), 0, 0, 0, 0, 0]
    for position in range(6):
        for value in (2 ** 32, -1):
            words = list(legal)
            words[position] = value
            with pytest.raises(ValueError):
                model.decode_registers(*words)
    with pytest.raises(ValueError):
        model.encode_coefficients(128, 0, 0, 0)


def test_out_of_range_fields_clamp_instead_of_raising():
    def size(width, height):
        registers = model.decode_registers(model.encode_frame_register(width, height), 0, 0, 0, 0, 0)
        return registers.width, registers.height

    assert size(0, 0) == (16, 2)
    assert size(17, 1) == (16, 2)
    assert size(19, 9) == (18, 9)
    assert size(2047, 1023) == (1024, 576)

    registers = model.decode_registers(0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF, 0xFFFFFFFF)
    assert registers.c1 == registers.c2 == 2 ** 26 - 1
    assert registers.strength == 0xFFF
    assert registers.recip == 0xFFFFFF
    assert registers.coefficients == (-1, -1, -1, -1)


def test_illegal_frame_data_raises():
    registers = model.decode_registers(model.encode_frame_register(16, 2), 0, 0, 0, 0, 0)
    with pytest.raises(ValueError):
        model.run_frame(registers, [0] * 31, [0] * 31)
    with pytest.raises(ValueError):
        model.pack_group(group_of(1024))
    with pytest.raises(ValueError):
        model.unpack_group(2 ** 160)


# Pixels and sums

def test_beat_layout():
    pixels = [[0] * 4 for _ in range(4)]
    pixels[2][3] = 0x3A5
    assert model.pack_group(pixels) == 0x3A5 << 140
    assert model.unpack_group(0x3FF << 40) == ((0, 1023, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0), (0, 0, 0, 0))


def test_largest_group_sums():
    sums = model.group_sums(group_of(1023), group_of(1023))
    assert (sums.sx, sums.sxx, sums.sxy) == (16368, 16744464, 16744464)
    window = model.window_sums(sums, sums, sums, sums)
    assert (window.sx, window.syy) == (65472, 66977856)


# Window arithmetic

def test_log2_examples():
    assert model.log2_q68(1) == 0
    assert model.log2_q68(0) == 0
    assert model.log2_q68(-5) == 0
    assert model.log2_q68(3) == 256 + 149
    assert model.log2_q68(256) == 8 * 256
    assert model.log2_q68(2 ** 34 - 1) == 33 * 256 + 255


def test_flat_identical_window_scores_zero():
    for level in (0, 1, 512, 1023):
        sums = window_from_pixels([[level] * 8] * 8, [[level] * 8] * 8)
        assert model.window_score(sums, DEFAULT_REGISTERS) == 0


def test_negative_b_window():
    source = [[1023 * (x % 2) for x in range(8)] for _ in range(8)]
    prefiltered = [[1023 - value for value in row] for row in source]
    sums = window_from_pixels(source, prefiltered)
    assert (sums.sx, sums.sy, sums.sxy) == (32736, 32736, 0)

    a, b, cd, d = model.ssim_terms(sums, DEFAULT_REGISTERS.c1, DEFAULT_REGISTERS.c2)
    assert b == -2139433467
    assert model.log2_q68(b) == 0
    assert model.window_score(sums, DEFAULT_REGISTERS) < 0


def test_score_rounding_and_saturation():
    assert model.round_score(511) == 0
    assert model.round_score(512) == 1
    assert model.round_score(-512) == 0
    assert model.round_score(-513) == -1
    assert model.round_score(2 ** 22) == 2047
    assert model.round_score(-2 ** 22) == -2048


def test_score_follows_float_ssim():
    rng = random.Random(64)
    c1 = (0.01 * 1023) ** 2
    c2 = (0.03 * 1023) ** 2
    for _ in range(300):
        noise = rng.choice((0, 5, 50, 300))
        source = [[rng.randint(100, 900) for _ in range(8)] for _ in range(8)]
        prefiltered = [[model.clamp(x + rng.randint(-noise, noise), 0, 1023) for x in row] for row in source]
        x = [value for row in source for value in row]
        y = [value for row in prefiltered for value in row]

        mean_x = sum(x) / 64
        mean_y = sum(y) / 64
        var_x = sum(v * v for v in x) / 64 - mean_x ** 2
        var_y = sum(v * v for v in y) / 64 - mean_y ** 2
        cov = sum(p * q for p, q in zip(x, y)) / 64 - mean_x * mean_y
        ssim = ((2 * mean_x * mean_y + c1) * (2 * cov + c2)) / ((mean_x ** 2 + mean_y ** 2 + c1) * (var_x + var_y + c2))

        score = model.window_score(window_from_pixels(source, prefiltered), DEFAULT_REGISTERS)
        assert abs(score - 16 * math.log2(ssim)) < 1.5


# Blocks and readout

def test_block_weight():
    assert model.WINDOW_RECIPROCAL[56] == 2341
    assert model.block_weight(-2048 * 56, 56) == -4096
    assert model.block_weight(2047 * 64, 64) == 4094
    assert model.block_weight(-1, 1) == -2
    assert model.block_weight(0, 49) == 0


def test_block_offset_rounding_and_clamp():
    assert model.block_offset(16, 256, 0) == 1
    assert model.block_offset(15, 256, -1) == 0
    assert model.block_offset(-16, 256, 0) == 0
    assert model.block_offset(-16, 256, 1) == -1
    assert model.block_offset(4095, 4095, 0) == 12
    assert model.block_offset(-4096, 4095, 0) == -12


# Steps of Dv (units of 2^13) against the offset of each release
TIE_OFFSETS = [
    (-0.5, 0, -1),
    (+0.5, 1, 1),
    (-11.5, -11, -12),
    (+11.5, 12, 12),
    (-12.5, -12, -12),
    (+12.5, 12, 12),
    (0, 0, 0),
]


@pytest.mark.parametrize("steps, half_up, away", TIE_OFFSETS)
def test_block_offset_at_ties(steps, half_up, away):
    weight = int(steps * 32)
    assert 256 * weight == steps * 2 ** 13
    assert model.block_offset(weight, 256, 0) == half_up
    assert model.block_offset(weight, 256, 0, "1.0") == half_up
    assert model.block_offset(weight, 256, 0, "1.1") == away


def test_release_rounding_differs_only_at_negative_ties():
    for difference in range(-110000, 110000, 7):
        for near in (difference, difference - difference % 4096):
            half_up = model.round_steps(near, "1.0")
            away = model.round_steps(near, "1.1")
            magnitude = (abs(near) + 2 ** 12) >> 13
            assert away == (magnitude if near >= 0 else -magnitude)
            if near < 0 and near % 2 ** 13 == 2 ** 12:
                assert away == half_up - 1
            else:
                assert away == half_up


def test_release_rounding_with_a_mean():
    assert model.block_offset(0, 256, 4096, "1.0") == 0
    assert model.block_offset(0, 256, 4096, "1.1") == -1
    assert model.block_offset(3, 1000, 7096, "1.1") == -1
    assert model.block_offset(3, 1000, 7095, "1.1") == 0
    assert model.block_offset(3, 1000, -1096, "1.1") == 1


def test_unknown_release_raises():
    with pytest.raises(ValueError):
        model.block_offset(16, 256, 0, "1.2")


def test_later_releases_round_as_release_1_1():
    for difference in range(-20000, 20000, 97):
        for release in ("2.0", "2.1"):
            assert model.round_steps(difference, release) == model.round_steps(difference, "1.1")


@pytest.mark.parametrize("release, value", [("1.0", 0x41514501), ("1.1", 0x41514501), ("2.0", 0x41514501),
                                            ("2.1", 0x41514502)])
def test_register_id_by_release(release, value):
    assert model.register_id(release) == value


# Counts just below full scale, each kind of increment
HELD_COUNTS = [
    (65533, 0, 65533), (65533, 1, 65534), (65533, 2, 65535),
    (65534, 0, 65534), (65534, 1, 65535), (65534, 2, 65535),
    (65535, 0, 65535), (65535, 1, 65535), (65535, 2, 65535),
    (0, 2, 2), (100, 1, 101),
]


@pytest.mark.parametrize("count, errors, held", HELD_COUNTS)
def test_error_count_stops_at_full_scale(count, errors, held):
    assert model.error_count_next(count, errors, release="2.1") == held
    assert model.error_count_next(count, errors, release="2.0") == (count + errors) % 65536


def test_error_count_restarts_when_a_set_is_taken():
    for errors in range(3):
        assert model.error_count_next(65535, errors, set_taken=True, release="2.1") == 0
        assert model.error_count_next(1234, errors, core_reset=True, release="2.1") == 0
        assert model.error_count_next(65535, errors, set_taken=True, release="2.0") == (65535 + errors) % 65536
        assert model.error_count_next(1234, errors, core_reset=True, release="2.0") == 0


def test_error_count_after_a_long_run_of_double_drops():
    old = new = 0
    for _ in range(40000):
        old = model.error_count_next(old, 2, release="2.0")
        new = model.error_count_next(new, 2, release="2.1")
    assert new == 65535
    assert old == 80000 % 65536


def test_error_count_rejects_impossible_inputs():
    with pytest.raises(ValueError):
        model.error_count_next(10, 3, release="2.1")
    with pytest.raises(ValueError):
        model.error_count_next(65536, 0, release="2.1")
    with pytest.raises(ValueError):
        model.error_count_next(0, 0, release="3.0")


def test_frames_read_out_wrap_in_every_release():
    assert model.frames_read_next(65535) == 0
    assert model.frames_read_next(7, 3) == 10


def test_mean_product_floors():
    assert model.mean_product(-1, 1) == -1
    assert model.mean_product(1, 2 ** 24 - 1) == 0
    assert model.mean_product(-8160, 256 * 2056) == -256


def test_offset_word_fields():
    assert model.offset_word(0, 0) == 0x00000800
    assert model.offset_word(0, -12) == 0x00148000
    assert model.offset_word(5, 12) == 0x00AC0080
    assert model.offset_word(2048, 0) == 0x00000800


def test_flat_identical_frame_gives_zero_offsets():
    registers = model.decode_registers(model.encode_frame_register(16, 2), 428658, 3857925, 0xC0C04040, 256, 2 ** 23)
    beats = [model.pack_group(group_of(300))] * 32
    assert model.run_frame(registers, beats, beats) == [0x00000800, 0x00000800]


# Committed cases

@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_case_matches(name):
    registers, mismatch = model.check_case(CASES_DIR / name)
    assert mismatch is None
    assert registers.width * registers.height <= gen_vectors.GROUP_LIMIT


@pytest.mark.parametrize("name", RELEASE_CASE_NAMES)
def test_release_case_matches(name):
    registers, mismatch = model.check_case(RELEASE_CASES_DIR / name, "1.1")
    assert mismatch is None
    assert registers.width * registers.height <= gen_vectors.GROUP_LIMIT


def test_release_cases_keep_the_frames():
    for name in CASE_NAMES:
        for file_name in ("config.hex", "src.hex", "flt.hex"):
            assert (RELEASE_CASES_DIR / name / file_name).read_bytes() == (CASES_DIR / name / file_name).read_bytes()


def test_tie_case_holds_ties_of_both_signs():
    registers, source, prefiltered = model.read_case(RELEASE_CASES_DIR / "v08")
    assert (registers.strength, registers.recip) == (256, 0)
    half_up = model.run_frame(registers, source, prefiltered, release="1.0")
    away = model.run_frame(registers, source, prefiltered, release="1.1")
    assert model.read_words(RELEASE_CASES_DIR / "v08" / "expect.hex", 8) == away

    offset_field = [((word >> 16) & 0x1F) - (32 if word & (1 << 20) else 0) for word in away]
    changed = [index for index, (old, new) in enumerate(zip(half_up, away)) if old != new]
    ties = [index for index, weight in enumerate(gen_vectors.TIE_WEIGHTS) if weight % 32 == 16]
    negative_ties = [index for index in ties if gen_vectors.TIE_WEIGHTS[index] < 0]
    assert len(negative_ties) >= 4 and len(ties) > len(negative_ties) + 3
    assert changed == [index for index in negative_ties if gen_vectors.TIE_WEIGHTS[index] > -400]
    for index, weight in enumerate(gen_vectors.TIE_WEIGHTS):
        assert offset_field[index] == model.block_offset(weight, 256, 0, "1.1")


def test_generator_reproduces_committed_cases(tmp_path):
    assert gen_vectors.main(["--output", str(tmp_path)]) == 0
    written = sorted(path.name for path in tmp_path.iterdir())
    assert written == sorted(CASE_NAMES + ["release-1.1"])
    assert sorted(path.name for path in (tmp_path / "release-1.1").iterdir()) == RELEASE_CASE_NAMES
    for folder, names in ((tmp_path, CASE_NAMES), (tmp_path / "release-1.1", RELEASE_CASE_NAMES)):
        committed = CASES_DIR / folder.relative_to(tmp_path)
        for name in names:
            for file_name in ("config.hex", "src.hex", "flt.hex", "expect.hex"):
                assert (folder / name / file_name).read_bytes() == (committed / name / file_name).read_bytes()


def run_command_line(case, *options):
    return subprocess.run(
        [sys.executable, str(MODEL_DIR / "aqe_model.py"), str(case), *options],
        capture_output=True,
        text=True,
    )


def test_command_line_accepts_a_good_case():
    result = run_command_line(CASES_DIR / "v00")
    assert result.returncode == 0
    assert "2 blocks match" in result.stdout


def test_command_line_rejects_a_wrong_expect(tmp_path):
    case = tmp_path / "v01"
    shutil.copytree(CASES_DIR / "v01", case)
    words = model.read_words(case / "expect.hex", 8)
    words[4] ^= 1 << 16
    model.write_words(case / "expect.hex", words, 8)

    result = run_command_line(case)
    assert result.returncode == 1
    assert "block 4 (row 1, column 1)" in result.stdout


def test_command_line_rejects_a_short_expect(tmp_path):
    case = tmp_path / "v00"
    shutil.copytree(CASES_DIR / "v00", case)
    words = model.read_words(case / "expect.hex", 8)
    model.write_words(case / "expect.hex", words[:-1], 8)

    result = run_command_line(case)
    assert result.returncode == 1


def test_command_line_takes_the_release():
    result = run_command_line(RELEASE_CASES_DIR / "v08", "--release", "1.1")
    assert result.returncode == 0
    assert "18 blocks match" in result.stdout

    result = run_command_line(RELEASE_CASES_DIR / "v08")
    assert result.returncode == 1
    assert "block 0 (row 0, column 0)" in result.stdout
