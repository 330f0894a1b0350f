#!/usr/bin/env python3
# Bauru-AQE reference model

import argparse
import pathlib
import sys
from dataclasses import dataclass

GROUP_SIDE = 4
PIXEL_BITS = 10
PIXEL_MAX = (1 << PIXEL_BITS) - 1
BEAT_BITS = 160
BLOCK_GROUPS = 8
WINDOW_PIXELS = 64

REGISTER_NAMES = ("FRAME", "C1", "C2", "COEF", "STRENGTH", "RECIP")

SCORE_MIN = -2048
SCORE_MAX = 2047
WEIGHT_MIN = -4096
WEIGHT_MAX = 4095
OFFSET_MIN = -12
OFFSET_MAX = 12

# Offset rounding: release 1.0 rounds ties half up, later ones half away
# from zero. Release 2.1 also holds the error count at full scale, restarts
# it when the core takes a register set, and reads its own ID.
RELEASES = ("1.0", "1.1", "2.0", "2.1")
DEFAULT_RELEASE = "1.0"
HALF_UP_RELEASES = ("1.0",)
HELD_COUNT_RELEASES = ("2.1",)
ID_VALUES = {"1.0": 0x4151_4501, "1.1": 0x4151_4501, "2.0": 0x4151_4501, "2.1": 0x4151_4502}
COUNT_MAX = 0xFFFF
ERRORS_PER_CYCLE_MAX = 2


def clamp(value, low, high):
    return min(max(value, low), high)


# Tables

def log_fraction(m):
    # Find the largest t with 2^(t/256) <= (256 + m)/256 in integers, so that
    # no floating-point rounding can move an entry that sits near a step.
    return ((256 + m) ** 256).bit_length() - 1 - 2048


def window_reciprocal(n):
    return (2 ** 18 + n) // (2 * n)


def integer_cube_root(value):
    root = round(value ** (1 / 3))
    while root ** 3 > value:
        root -= 1
    while (root + 1) ** 3 <= value:
        root += 1
    return root


def scale_entry(i):
    # floor(x + 1/2) with x = 2^((45 - i)/3) is floor((floor(2x) + 1) / 2),
    # and (2x)^3 = 2^(48 - i) is an integer.
    twice = integer_cube_root(2 ** (48 - i))
    return (twice + 1) // 2


LOG_TABLE = tuple(log_fraction(m) for m in range(256))
WINDOW_RECIPROCAL = {n: window_reciprocal(n) for n in range(1, WINDOW_PIXELS + 1)}
SCALE = tuple(scale_entry(i) for i in range(OFFSET_MAX - OFFSET_MIN + 1))


# Registers

@dataclass(frozen=True)
class FrameRegisters:
    width: int
    height: int
    c1: int
    c2: int
    coefficients: tuple
    strength: int
    recip: int


def register_field(value, low, bits):
    return (value >> low) & ((1 << bits) - 1)


def signed_byte(value):
    return value - 256 if value >= 128 else value


def frame_width(width_field):
    return clamp(width_field & ~1, 16, 1024)


def frame_height(height_field):
    return clamp(height_field, 2, 576)


def check_register(name, value):
    if not isinstance(value, int) or not 0 <= value < 2 ** 32:
        raise ValueError(f"{name} = {value!r} is not a 32-bit register value")


def decode_registers(frame, c1, c2, coef, strength, recip):
    raw = (frame, c1, c2, coef, strength, recip)
    for name, value in zip(REGISTER_NAMES, raw):
        check_register(name, value)

    coefficients = tuple(signed_byte(register_field(coef, 8 * k, 8)) for k in range(4))
    return FrameRegisters(
        width=frame_width(register_field(frame, 0, 11)),
        height=frame_height(register_field(frame, 16, 10)),
        c1=register_field(c1, 0, 26),
        c2=register_field(c2, 0, 26),
        coefficients=coefficients,
        strength=register_field(strength, 0, 12),
        recip=register_field(recip, 0, 24),
    )


def encode_frame_register(width, height):
    return (height & 0x3FF) << 16 | (width & 0x7FF)


def encode_coefficients(k_a, k_b, k_c, k_d):
    word = 0
    for position, value in enumerate((k_a, k_b, k_c, k_d)):
        if not -128 <= value <= 127:
            raise ValueError(f"coefficient {value} is outside signed Q2.6")
        word |= (value & 0xFF) << (8 * position)
    return word


# Block geometry

def block_columns(width):
    return -(-width // BLOCK_GROUPS)


def block_rows(height):
    return -(-height // BLOCK_GROUPS)


def block_count(width, height):
    return block_columns(width) * block_rows(height)


def nominal_recip(blocks):
    return (2 ** 25 + blocks) // (2 * blocks)


def block_of(stripe, column):
    return stripe // BLOCK_GROUPS, column // BLOCK_GROUPS


def window_count(block_row, block_column, width, height):
    first_stripe = BLOCK_GROUPS * block_row
    first_column = BLOCK_GROUPS * block_column
    stripes = range(max(first_stripe, 1), min(first_stripe + BLOCK_GROUPS, height))
    columns = range(max(first_column, 1), min(first_column + BLOCK_GROUPS, width))
    return len(stripes) * len(columns)


# Pixel groups

def unpack_group(beat):
    if not isinstance(beat, int) or not 0 <= beat < 2 ** BEAT_BITS:
        raise ValueError("a beat must be a 160-bit value")
    return tuple(
        tuple((beat >> (40 * c + 10 * r)) & PIXEL_MAX for c in range(GROUP_SIDE))
        for r in range(GROUP_SIDE)
    )


def pack_group(pixels):
    beat = 0
    for r in range(GROUP_SIDE):
        for c in range(GROUP_SIDE):
            value = pixels[r][c]
            if not 0 <= value <= PIXEL_MAX:
                raise ValueError(f"pixel value {value} is not 10 bits")
            beat |= value << (40 * c + 10 * r)
    return beat


# Group and window sums

@dataclass(frozen=True)
class Sums:
    sx: int
    sy: int
    sxx: int
    syy: int
    sxy: int

    def __add__(self, other):
        return Sums(
            self.sx + other.sx,
            self.sy + other.sy,
            self.sxx + other.sxx,
            self.syy + other.syy,
            self.sxy + other.sxy,
        )


def group_sums(source, prefiltered):
    pairs = [
        (source[r][c], prefiltered[r][c])
        for r in range(GROUP_SIDE)
        for c in range(GROUP_SIDE)
    ]
    return Sums(
        sum(x for x, _ in pairs),
        sum(y for _, y in pairs),
        sum(x * x for x, _ in pairs),
        sum(y * y for _, y in pairs),
        sum(x * y for x, y in pairs),
    )


def window_sums(upper_left, upper_right, lower_left, lower_right):
    return upper_left + upper_right + lower_left + lower_right


# SSIM terms and logarithm

def ssim_terms(sums, c1, c2):
    sx, sy = sums.sx, sums.sy
    a = 2 * sx * sy + c1
    b = 2 * (WINDOW_PIXELS * sums.sxy - sx * sy) + c2
    cd = sx * sx + sy * sy + c1
    d = WINDOW_PIXELS * (sums.sxx + sums.syy) - sx * sx - sy * sy + c2
    return a, b, cd, d


def leading_one(value):
    return value.bit_length() - 1


def mantissa_index(value, exponent):
    return ((value << 8) >> exponent) - 256


def log2_q68(term):
    # A term below 1 (a negative B, or any term with C1 or C2 at 0) counts as 1
    value = max(term, 1)
    exponent = leading_one(value)
    return 256 * exponent + LOG_TABLE[mantissa_index(value, exponent)]


# Score

def weighted_sum(logs, coefficients):
    return sum(k * log for k, log in zip(coefficients, logs))


def round_score(total):
    return clamp((total + 2 ** 9) >> 10, SCORE_MIN, SCORE_MAX)


def window_score(sums, registers):
    terms = ssim_terms(sums, registers.c1, registers.c2)
    logs = [log2_q68(term) for term in terms]
    return round_score(weighted_sum(logs, registers.coefficients))


# Frame

def group_grid(registers, source_beats, prefiltered_beats):
    expected = registers.width * registers.height
    for name, beats in (("source", source_beats), ("prefiltered", prefiltered_beats)):
        if len(beats) != expected:
            raise ValueError(
                f"{name} holds {len(beats)} groups, a {registers.width}x{registers.height} frame takes {expected}"
            )

    grid = []
    for stripe in range(registers.height):
        row = []
        for column in range(registers.width):
            number = stripe * registers.width + column
            source = unpack_group(source_beats[number])
            prefiltered = unpack_group(prefiltered_beats[number])
            row.append(group_sums(source, prefiltered))
        grid.append(row)
    return grid


def frame_windows(grid):
    for stripe in range(1, len(grid)):
        for column in range(1, len(grid[stripe])):
            sums = window_sums(
                grid[stripe - 1][column - 1],
                grid[stripe - 1][column],
                grid[stripe][column - 1],
                grid[stripe][column],
            )
            yield stripe, column, sums


def window_scores(registers, grid):
    return {
        (stripe, column): window_score(sums, registers)
        for stripe, column, sums in frame_windows(grid)
    }


# Blocks

def block_totals(registers, scores):
    columns = block_columns(registers.width)
    totals = [0] * block_count(registers.width, registers.height)
    for (stripe, column), score in scores.items():
        block_row, block_column = block_of(stripe, column)
        totals[block_row * columns + block_column] += score
    return totals


def block_weight(total, n):
    return clamp((total * WINDOW_RECIPROCAL[n] + 2 ** 15) >> 16, WEIGHT_MIN, WEIGHT_MAX)


def block_weights(registers, totals):
    columns = block_columns(registers.width)
    weights = []
    for index, total in enumerate(totals):
        n = window_count(index // columns, index % columns, registers.width, registers.height)
        weights.append(block_weight(total, n))
    return weights


# Readout

def strength_recip(registers):
    return registers.strength * registers.recip


def mean_product(weight_sum, product):
    return (weight_sum * product) >> 24


def check_release(release):
    if release not in RELEASES:
        raise ValueError(f"unknown release {release!r}, expected one of {', '.join(RELEASES)}")


def round_steps(difference, release=DEFAULT_RELEASE):
    check_release(release)
    if release in HALF_UP_RELEASES:
        return (difference + 2 ** 12) >> 13
    return (difference + 2 ** 12 - (difference < 0)) >> 13


def block_offset(weight, strength, mean, release=DEFAULT_RELEASE):
    difference = strength * weight - mean
    return clamp(round_steps(difference, release), OFFSET_MIN, OFFSET_MAX)


def block_offsets(registers, weights, release=DEFAULT_RELEASE):
    mean = mean_product(sum(weights), strength_recip(registers))
    return [block_offset(weight, registers.strength, mean, release) for weight in weights]


# Status counts

def register_id(release=DEFAULT_RELEASE):
    check_release(release)
    return ID_VALUES[release]


def error_count_next(count, errors, core_reset=False, set_taken=False, release=DEFAULT_RELEASE):
    """Pixel port error count after one cycle with the given errors."""
    check_release(release)
    if not 0 <= count <= COUNT_MAX:
        raise ValueError(f"error count {count} is outside 0 to {COUNT_MAX}")
    if not 0 <= errors <= ERRORS_PER_CYCLE_MAX:
        raise ValueError(f"{errors} errors in one cycle; at most {ERRORS_PER_CYCLE_MAX} can occur")
    if release in HELD_COUNT_RELEASES:
        if core_reset or set_taken:
            return 0
        return min(count + errors, COUNT_MAX)
    if core_reset:
        return 0
    return (count + errors) & COUNT_MAX


def frames_read_next(count, frames=1):
    """Frames-read-out count, modulo 2^16 in every release."""
    return (count + frames) & COUNT_MAX


def offset_word(frame_number, offset):
    scale = SCALE[offset - OFFSET_MIN]
    return (frame_number & 0x7FF) << 21 | (offset & 0x1F) << 16 | scale


def run_frame(registers, source_beats, prefiltered_beats, frame_number=0, release=DEFAULT_RELEASE):
    grid = group_grid(registers, source_beats, prefiltered_beats)
    totals = block_totals(registers, window_scores(registers, grid))
    offsets = block_offsets(registers, block_weights(registers, totals), release)
    return [offset_word(frame_number, offset) for offset in offsets]


# Case files

def read_words(path, digits):
    words = []
    for number, line in enumerate(path.read_text().split("\n"), start=1):
        text = line.strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits, found '{text}'")
        words.append(int(text, 16))
    return words


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def read_case(folder):
    config = read_words(folder / "config.hex", 8)
    if len(config) != len(REGISTER_NAMES):
        raise ValueError(f"{folder / 'config.hex'}: expected {len(REGISTER_NAMES)} registers")
    registers = decode_registers(*config)
    source = read_words(folder / "src.hex", BEAT_BITS // 4)
    prefiltered = read_words(folder / "flt.hex", BEAT_BITS // 4)
    return registers, source, prefiltered


def describe_word(word):
    offset = register_field(word, 16, 5)
    offset -= 32 if offset >= 16 else 0
    return f"{word:08x} (offset {offset:+d}, scale {word & 0xFFFF})"


def compare_words(registers, expected, actual):
    if len(expected) != len(actual):
        return f"expect.hex holds {len(expected)} words, the frame has {len(actual)} blocks"

    columns = block_columns(registers.width)
    for index, (want, got) in enumerate(zip(expected, actual)):
        if want != got:
            row, column = divmod(index, columns)
            return (
                f"block {index} (row {row}, column {column}): expect.hex has "
                f"{describe_word(want)}, the model gives {describe_word(got)}"
            )
    return None


def check_case(folder, release=DEFAULT_RELEASE):
    registers, source, prefiltered = read_case(folder)
    expected = read_words(folder / "expect.hex", 8)
    actual = run_frame(registers, source, prefiltered, release=release)
    return registers, compare_words(registers, expected, actual)


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Recompute the offset words of a test case and compare them with its expect.hex."
    )
    parser.add_argument("case", type=pathlib.Path, help="case folder, for example tests/cases/v00")
    parser.add_argument("--release", choices=RELEASES, default=DEFAULT_RELEASE,
                        help="offset rounding of this release (default %(default)s)")
    arguments = parser.parse_args(argv)

    try:
        registers, mismatch = check_case(arguments.case, arguments.release)
    except (OSError, ValueError) as error:
        print(f"{arguments.case}: cannot check: {error}")
        return 2

    size = f"{registers.width}x{registers.height} groups"
    if mismatch:
        print(f"{arguments.case}: MISMATCH ({size}): {mismatch}")
        return 1
    blocks = block_count(registers.width, registers.height)
    print(f"{arguments.case}: {blocks} blocks match ({size}, release {arguments.release})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
