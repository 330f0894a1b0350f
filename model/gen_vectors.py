#!/usr/bin/env python3
# Test vector generator

import argparse
import pathlib
import random
import sys

import aqe_model as model

SEED = 8160
CASE_COUNT = 8
GROUP_LIMIT = 1200
BLOCK_PIXELS = model.BLOCK_GROUPS * model.GROUP_SIDE

DEFAULT_C1 = 428658
DEFAULT_C2 = 3857925
DEFAULT_COEF = model.encode_coefficients(64, 64, -64, -64)
DEFAULT_STRENGTH = 256


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        pixels_wide = width * model.GROUP_SIDE
        pixels_high = height * model.GROUP_SIDE
        self.source = [[0] * pixels_wide for _ in range(pixels_high)]
        self.prefiltered = [[0] * pixels_wide for _ in range(pixels_high)]

    def block_area(self, block_row, block_column):
        top = block_row * BLOCK_PIXELS
        left = block_column * BLOCK_PIXELS
        bottom = min(top + BLOCK_PIXELS, len(self.source))
        right = min(left + BLOCK_PIXELS, len(self.source[0]))
        return [(y, x) for y in range(top, bottom) for x in range(left, right)]

    def set(self, y, x, source, prefiltered):
        self.source[y][x] = model.clamp(source, 0, model.PIXEL_MAX)
        self.prefiltered[y][x] = model.clamp(prefiltered, 0, model.PIXEL_MAX)

    def group(self, image, stripe, column):
        top = stripe * model.GROUP_SIDE
        left = column * model.GROUP_SIDE
        return [image[top + r][left:left + model.GROUP_SIDE] for r in range(model.GROUP_SIDE)]

    def beats(self, image):
        return [
            model.pack_group(self.group(image, stripe, column))
            for stripe in range(self.height)
            for column in range(self.width)
        ]


# Block patterns

def noisy_copy(level, spread, noise):
    def paint(picture, area, rng):
        for y, x in area:
            value = level + rng.randint(-spread, spread)
            picture.set(y, x, value, value + rng.randint(-noise, noise))
    return paint


def unrelated(low, high):
    def paint(picture, area, rng):
        for y, x in area:
            picture.set(y, x, rng.randint(low, high), rng.randint(low, high))
    return paint


def flat(source, prefiltered):
    def paint(picture, area, rng):
        for y, x in area:
            picture.set(y, x, source, prefiltered)
    return paint


def stripes(vertical, inverted):
    def paint(picture, area, rng):
        for y, x in area:
            value = model.PIXEL_MAX * ((x if vertical else y) % 2)
            picture.set(y, x, value, model.PIXEL_MAX - value if inverted else value)
    return paint


def checkerboard(inverted):
    def paint(picture, area, rng):
        for y, x in area:
            value = model.PIXEL_MAX * ((x + y) % 2)
            picture.set(y, x, value, model.PIXEL_MAX - value if inverted else value)
    return paint


def sparse(share, flipped):
    def paint(picture, area, rng):
        for y, x in area:
            value = model.PIXEL_MAX if rng.random() < share else 0
            other = model.PIXEL_MAX - value if rng.random() < flipped else value
            picture.set(y, x, value, other)
    return paint


def ramp(noise):
    def paint(picture, area, rng):
        for y, x in area:
            value = (x * 7 + y * 5) % (model.PIXEL_MAX + 1)
            picture.set(y, x, value, value + rng.randint(-noise, noise))
    return paint


def paint_blocks(picture, patterns, rng):
    columns = model.block_columns(picture.width)
    for index in range(model.block_count(picture.width, picture.height)):
        area = picture.block_area(index // columns, index % columns)
        patterns[index % len(patterns)](picture, area, rng)


# Cases

def registers(width, height, c1=DEFAULT_C1, c2=DEFAULT_C2, coef=DEFAULT_COEF,
              strength=DEFAULT_STRENGTH, recip=None):
    if recip is None:
        recip = model.nominal_recip(model.block_count(width, height))
    return [model.encode_frame_register(width, height), c1, c2, coef, strength, recip]


def smallest_frame(rng):
    picture = Picture(16, 2)
    paint_blocks(picture, [noisy_copy(500, 300, 8), unrelated(100, 900)], rng)
    return "smallest frame, 64x8 pixels, two blocks", registers(16, 2), picture


def partial_blocks(rng):
    picture = Picture(18, 9)
    patterns = [noisy_copy(512, 200, noise) for noise in (0, 60, 200, 400)]
    patterns += [unrelated(0, 1023), ramp(8)]
    paint_blocks(picture, patterns, rng)
    return "18x9 groups, partial last block column and row", registers(18, 9), picture


def random_correlated(rng):
    picture = Picture(26, 17)
    patterns = []
    for _ in range(model.block_count(26, 17)):
        level = rng.randint(200, 800)
        patterns.append(noisy_copy(level, rng.randint(20, 200), rng.choice((0, 4, 30, 90, 250))))
    paint_blocks(picture, patterns, rng)
    settings = registers(26, 17, strength=0x300)
    return "26x17 groups, random pixels with a noisy prefiltered copy", settings, picture


def flat_black(rng):
    picture = Picture(32, 8)
    patterns = [flat(0, 0), flat(600, 600), flat(700, 300), noisy_copy(300, 250, 60)]
    paint_blocks(picture, patterns, rng)
    settings = registers(32, 8, c1=0, c2=0)
    return "flat black, flat grey and noise with C1 = C2 = 0", settings, picture


def anticorrelated(rng):
    picture = Picture(24, 16)
    patterns = [
        stripes(vertical=True, inverted=True),
        stripes(vertical=True, inverted=True),
        stripes(vertical=False, inverted=True),
        stripes(vertical=True, inverted=False),
        checkerboard(inverted=True),
        noisy_copy(512, 500, 100),
    ]
    paint_blocks(picture, patterns, rng)
    return "alternating columns against their inverse, B negative", registers(24, 16), picture


def saturated(rng):
    picture = Picture(32, 16)
    patterns = [
        flat(1023, 1023),
        flat(1023, 0),
        flat(0, 1023),
        stripes(vertical=True, inverted=False),
        checkerboard(inverted=False),
        sparse(0.5, 0.05),
        sparse(0.1, 0.0),
        flat(1023, 1023),
    ]
    paint_blocks(picture, patterns, rng)
    largest = (1 << 26) - 1
    settings = registers(32, 16, c1=largest, c2=largest)
    return "extreme pixels (0 and 1023) with C1 and C2 at their largest", settings, picture


def extreme_coefficients(rng):
    picture = Picture(34, 12)
    patterns = [
        flat(1023, 1023),
        noisy_copy(900, 100, 10),
        sparse(0.1, 0.1),
        unrelated(0, 1023),
        flat(0, 0),
        noisy_copy(300, 300, 40),
        ramp(20),
    ]
    paint_blocks(picture, patterns, rng)
    coef = model.encode_coefficients(127, -128, 127, -128)
    settings = registers(34, 12, c2=0, coef=coef)
    return "coefficients +127, -128, +127, -128 that saturate the score high", settings, picture


def offset_clamps(rng):
    picture = Picture(40, 24)
    levels = [rng.randint(440, 560) for _ in range(13)]
    patterns = [flat(1023, 1023), flat(1023, 1023)]
    patterns += [noisy_copy(level, min(level, 1023 - level, 60), 20) for level in levels]
    paint_blocks(picture, patterns, rng)
    coef = model.encode_coefficients(-128, 127, -128, 127)
    settings = registers(40, 24, c1=0, c2=0, coef=coef, strength=0xFFF, recip=0x0C0000)
    return "largest strength, an off-nominal RECIP and scores saturated low", settings, picture


CASES = (
    smallest_frame,
    partial_blocks,
    random_correlated,
    flat_black,
    anticorrelated,
    saturated,
    extreme_coefficients,
    offset_clamps,
)


# Coverage summary

def coverage(frame_registers, source, prefiltered):
    grid = model.group_grid(frame_registers, source, prefiltered)
    windows = list(model.frame_windows(grid))
    terms = [model.ssim_terms(sums, frame_registers.c1, frame_registers.c2) for _, _, sums in windows]
    scores = model.window_scores(frame_registers, grid)
    totals = model.block_totals(frame_registers, scores)
    weights = model.block_weights(frame_registers, totals)
    columns = model.block_columns(frame_registers.width)
    counts = [
        model.window_count(index // columns, index % columns, frame_registers.width, frame_registers.height)
        for index in range(len(totals))
    ]
    unclamped = [(total * model.WINDOW_RECIPROCAL[n] + 2 ** 15) >> 16 for total, n in zip(totals, counts)]
    offsets = model.block_offsets(frame_registers, weights)
    largest_term = max(max(term) for term in terms)

    return {
        "negative B": sum(1 for term in terms if term[1] < 0),
        "terms below 1": sum(1 for term in terms for value in term if value < 1),
        "largest e": model.leading_one(largest_term),
        "scores": f"{min(scores.values())}..{max(scores.values())}",
        "saturated scores": sum(1 for score in scores.values() if score in (model.SCORE_MIN, model.SCORE_MAX)),
        "weights": f"{min(weights)}..{max(weights)}",
        "clamped weights": sum(1 for raw, weight in zip(unclamped, weights) if raw != weight),
        "offsets": " ".join(f"{offset:+d}" for offset in offsets),
        "clamped offsets": sum(1 for offset in offsets if abs(offset) == model.OFFSET_MAX),
    }


# Output

def write_case(folder, settings, picture):
    folder.mkdir(parents=True, exist_ok=True)
    frame_registers = model.decode_registers(*settings)
    source = picture.beats(picture.source)
    prefiltered = picture.beats(picture.prefiltered)
    if len(source) > GROUP_LIMIT:
        raise ValueError(f"{folder.name} has {len(source)} groups, over the limit of {GROUP_LIMIT}")

    words = model.run_frame(frame_registers, source, prefiltered)
    model.write_words(folder / "config.hex", settings, 8)
    model.write_words(folder / "src.hex", source, model.BEAT_BITS // 4)
    model.write_words(folder / "flt.hex", prefiltered, model.BEAT_BITS // 4)
    model.write_words(folder / "expect.hex", words, 8)
    return frame_registers, source, prefiltered, words


def main(argv=None):
    default_output = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(description="Write the committed test cases v00 to v07.")
    parser.add_argument("--output", type=pathlib.Path, default=default_output, help="folder for the cases")
    arguments = parser.parse_args(argv)

    for index, build in enumerate(CASES):
        name = f"v{index:02d}"
        rng = random.Random(SEED * CASE_COUNT + index)
        title, settings, picture = build(rng)
        frame_registers, source, prefiltered, words = write_case(arguments.output / name, settings, picture)

        print(f"{name}: {title}")
        print(f"    {frame_registers.width}x{frame_registers.height} groups, {len(source)} beats, {len(words)} blocks")
        summary = coverage(frame_registers, source, prefiltered)
        print("    " + ", ".join(f"{key} {value}" for key, value in summary.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
