#!/usr/bin/env python3
# Test vector generator

import argparse
import pathlib
import random
import sys

import aqe_model as model

SEED = 8160
SEED_STRIDE = 8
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


# Block weights of the tie case in raster order. With STRENGTH 1.0 and RECIP
# 0, Dv is 256 * weight, so a weight of 16 mod 32 is a tie: +-16 at 0.5
# steps, +-48 at 1.5, +-368 at 11.5 and +-400 at 12.5. Weights 0, +-15 and
# -17 sit next to the ties.
TIE_WEIGHTS = (-16, 16, -48, 48, 0, -368, 368, -400, 400, -16, -80, 80, -15, -17, -208, 208, 15, 0)


def fill_group(picture, stripe, column, total):
    base, extra = divmod(total, model.GROUP_SIDE * model.GROUP_SIDE)
    top = stripe * model.GROUP_SIDE
    left = column * model.GROUP_SIDE
    for pixel in range(model.GROUP_SIDE * model.GROUP_SIDE):
        row, col = divmod(pixel, model.GROUP_SIDE)
        picture.set(top + row, left + col, base + (pixel < extra), 0)


def picture_block_weight(picture, frame_registers, block_row, block_column):
    def sums(stripe, column):
        return model.group_sums(picture.group(picture.source, stripe, column),
                                picture.group(picture.prefiltered, stripe, column))

    first_stripe = model.BLOCK_GROUPS * block_row
    first_column = model.BLOCK_GROUPS * block_column
    total = 0
    for stripe in range(max(first_stripe, 1), min(first_stripe + model.BLOCK_GROUPS, picture.height)):
        for column in range(max(first_column, 1), min(first_column + model.BLOCK_GROUPS, picture.width)):
            window = model.window_sums(sums(stripe - 1, column - 1), sums(stripe - 1, column),
                                       sums(stripe, column - 1), sums(stripe, column))
            total += model.window_score(window, frame_registers)
    windows = model.window_count(block_row, block_column, picture.width, picture.height)
    return model.block_weight(total, windows)


def rounding_ties(rng):
    picture = Picture(48, 24)
    coef = model.encode_coefficients(0, 127, -128, 0)
    settings = registers(48, 24, c1=2 ** 16, c2=2 ** 25, coef=coef, strength=256, recip=0)
    frame_registers = model.decode_registers(*settings)
    columns = model.block_columns(picture.width)
    group_limit = model.GROUP_SIDE * model.GROUP_SIDE * model.PIXEL_MAX

    # The prefiltered pixels are 0, so a window's score falls as its source
    # sum grows. Each block in turn takes the largest group sum whose weight
    # is not below the target, and then raises the sum of its groups by one,
    # in raster order, until the weight reaches the target. Only blocks to
    # the right and below read a block's groups, so the weights set earlier
    # stay.
    for index, target in enumerate(TIE_WEIGHTS):
        block_row, block_column = divmod(index, columns)
        groups = [
            (stripe, column)
            for stripe in range(model.BLOCK_GROUPS * block_row, model.BLOCK_GROUPS * (block_row + 1))
            for column in range(model.BLOCK_GROUPS * block_column, model.BLOCK_GROUPS * (block_column + 1))
        ]

        def weight_with(total, raised):
            for number, (stripe, column) in enumerate(groups):
                fill_group(picture, stripe, column, total + (number < raised))
            return picture_block_weight(picture, frame_registers, block_row, block_column)

        low, high = 0, group_limit - 1
        while low < high:
            middle = (low + high + 1) // 2
            if weight_with(middle, 0) >= target:
                low = middle
            else:
                high = middle - 1
        first, last = 0, len(groups)
        while first < last:
            middle = (first + last + 1) // 2
            if weight_with(low, middle) >= target:
                first = middle
            else:
                last = middle - 1
        weight = weight_with(low, first)
        if weight != target:
            raise ValueError(f"tie case: block {index} reaches weight {weight}, not {target}")
    return "STRENGTH 1.0 and RECIP 0 with block weights on offset ties of both signs", settings, picture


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

# Release 1.0 takes v00 to v07 in the cases folder, release 1.1 the same
# frames with its own rounding and the tie case, in a folder of its own
RELEASE_SETS = (
    ("1.0", "", CASES),
    ("1.1", "release-1.1", CASES + (rounding_ties,)),
)


# Coverage summary

def coverage(frame_registers, source, prefiltered, release):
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
    offsets = model.block_offsets(frame_registers, weights, release)
    mean = model.mean_product(sum(weights), model.strength_recip(frame_registers))
    differences = [frame_registers.strength * weight - mean for weight in weights]
    ties = [difference for difference in differences if difference % 2 ** 13 == 2 ** 12]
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
        "ties": f"{sum(1 for tie in ties if tie < 0)} negative, {sum(1 for tie in ties if tie > 0)} positive",
    }


# Output

def write_case(folder, settings, picture, release):
    folder.mkdir(parents=True, exist_ok=True)
    frame_registers = model.decode_registers(*settings)
    source = picture.beats(picture.source)
    prefiltered = picture.beats(picture.prefiltered)
    if len(source) > GROUP_LIMIT:
        raise ValueError(f"{folder.name} has {len(source)} groups, over the limit of {GROUP_LIMIT}")

    words = model.run_frame(frame_registers, source, prefiltered, release=release)
    model.write_words(folder / "config.hex", settings, 8)
    model.write_words(folder / "src.hex", source, model.BEAT_BITS // 4)
    model.write_words(folder / "flt.hex", prefiltered, model.BEAT_BITS // 4)
    model.write_words(folder / "expect.hex", words, 8)
    return frame_registers, source, prefiltered, words


def main(argv=None):
    default_output = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser = argparse.ArgumentParser(
        description="Write the committed test cases: v00 to v07 for release 1.0, and v00 to v08 "
                    "for release 1.1 in release-1.1."
    )
    parser.add_argument("--output", type=pathlib.Path, default=default_output, help="folder for the cases")
    arguments = parser.parse_args(argv)

    for release, subfolder, cases in RELEASE_SETS:
        print(f"release {release}: {len(cases)} cases into {arguments.output / subfolder}")
        for index, build in enumerate(cases):
            name = f"v{index:02d}"
            rng = random.Random(SEED * SEED_STRIDE + index)
            title, settings, picture = build(rng)
            folder = arguments.output / subfolder / name
            frame_registers, source, prefiltered, words = write_case(folder, settings, picture, release)

            print(f"{name}: {title}")
            print(f"    {frame_registers.width}x{frame_registers.height} groups, {len(source)} beats, {len(words)} blocks")
            summary = coverage(frame_registers, source, prefiltered, release)
            print("    " + ", ".join(f"{key} {value}" for key, value in summary.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
