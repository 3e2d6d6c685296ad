#!/usr/bin/env python3
"""Coverage property of the model's routing: no projected corner outside the mask."""

import argparse
import math
import random
import sys
import time
from fractions import Fraction
from math import floor

import fp32
from scenes import (bits_of, box_bits, column_map, log_uniform, matrix_bits, multiply,
                    perspective, random_map, rotation, view)
from wdrr_model import SUPERTILES, route

HELP_EPILOG = """\
First the FP32 add and multiply are compared, in each rounding mode, with a
second rounding written with fractions, over random operand pairs.

For every box, the eight corners are transformed with exact rational arithmetic
on the FP32 inputs as the model reads them. Each corner with w above the near
plane that falls on the screen must lie in a supertile of the chunk's range,
and the die owning that supertile must be in the mask. The exact bounds of
every corner must also lie within lo and hi of each row, and the supertile
range must contain the range of the corners when the box is in front.

To see the check fail, run it with --no-center-guard. The worked case
"center rounding" then loses its owning supertile and the script exits with 1.
--no-guard-band removes the one-pixel guard band of the projection and fails on
the random sweep.

The "tiny" sweep draws scenes at the scale of 2^-126 with the near plane at 0,
where products and sums flush to zero. The guard's floor of 2^-123 covers them.
"""


# exact check of one box

class Tally:
    def __init__(self):
        self.boxes = 0
        self.all_class = 0
        self.visible = 0
        self.corners = 0
        self.corners_on_screen = 0
        self.misses = []
        self.corner_misses = 0
        self.operations = 0

    def miss(self, name, text, corner=False):
        self.misses.append("%s%s: %s" % ("mask, " if corner else "", name, text))
        self.corner_misses += corner


def supertile(value):
    return floor((value + 1) * (SUPERTILES // 2))


def check_box(tally, name, matrix, near, owner_map, box, options, expect_all=None):
    bounds, screen, die_mask = route(matrix, near, owner_map, box,
                                     options.center_guard, options.guard_band)
    tally.boxes += 1
    tally.all_class += bounds.all_class
    tally.visible += screen.visible

    if expect_all is not None and bounds.all_class != expect_all:
        tally.miss(name, "all class is %d, expected %d" % (bounds.all_class, expect_all))

    coefficients = [fp32.to_fraction(m) if fp32.is_finite(m) else None for m in matrix]
    values = [fp32.to_fraction(v) if fp32.is_finite(v) else None for v in box]
    if None in coefficients or None in values:
        if not bounds.all_class:
            tally.miss(name, "a NaN or infinity in the input did not give the all class")
        return bounds, screen, die_mask
    center = values[0:3]
    extent = [abs(v) for v in values[3:6]]
    near_value = fp32.to_fraction(near) if fp32.is_finite(near) else None

    corners = []
    for signs in range(8):
        point = [center[j] + (extent[j] if signs >> j & 1 else -extent[j]) for j in range(3)]
        corners.append([coefficients[4 * r + 3] + sum(coefficients[4 * r + j] * point[j]
                                                      for j in range(3))
                        for r in range(4)])

    # bounds hold every corner
    for corner in corners:
        for r in range(4):
            lo, hi = bounds.lo[r], bounds.hi[r]
            if fp32.is_finite(lo) and corner[r] < fp32.to_fraction(lo):
                tally.miss(name, "row %d corner %s below lo %08x" % (r, float(corner[r]), lo))
            if fp32.is_finite(hi) and corner[r] > fp32.to_fraction(hi):
                tally.miss(name, "row %d corner %s above hi %08x" % (r, float(corner[r]), hi))

    if bounds.all_class:
        return bounds, screen, die_mask

    # corners on the screen
    in_front = True
    projected = []
    for corner in corners:
        w = corner[3]
        if w <= 0 or (near_value is not None and w <= near_value):
            in_front = False
            continue
        tally.corners += 1
        x, y = corner[0] / w, corner[1] / w
        projected.append((x, y))
        if not (-1 <= x < 1 and -1 <= y < 1):
            continue
        tally.corners_on_screen += 1
        tx, ty = supertile(x), supertile(y)
        owner = owner_map[SUPERTILES * ty + tx]
        inside = screen.visible and screen.x0 <= tx <= screen.x1 and screen.y0 <= ty <= screen.y1
        if not inside or not die_mask >> owner & 1:
            tally.miss(name, "corner (%.9g, %.9g) in supertile (%d, %d) of die %d, "
                             "range x %d-%d y %d-%d visible %d, mask %s" % (
                                 float(x), float(y), tx, ty, owner, screen.x0, screen.x1,
                                 screen.y0, screen.y1, screen.visible, format(die_mask, "04b")),
                       corner=True)

    if not in_front:
        tally.miss(name, "a corner at or behind the near plane without the all class")
        return bounds, screen, die_mask

    # range of the corners
    x_low = min(p[0] for p in projected)
    x_high = max(p[0] for p in projected)
    y_low = min(p[1] for p in projected)
    y_high = max(p[1] for p in projected)
    if x_high >= -1 and x_low < 1 and y_high >= -1 and y_low < 1:
        first_x, first_y = supertile(max(x_low, -1)), supertile(max(y_low, -1))
        last_x = SUPERTILES - 1 if x_high >= 1 else supertile(x_high)
        last_y = SUPERTILES - 1 if y_high >= 1 else supertile(y_high)
        if not (screen.visible and screen.x0 <= first_x and last_x <= screen.x1
                and screen.y0 <= first_y and last_y <= screen.y1):
            tally.miss(name, "corner range x %d-%d y %d-%d outside x %d-%d y %d-%d "
                             "visible %d" % (first_x, last_x, first_y, last_y, screen.x0,
                                             screen.x1, screen.y0, screen.y1, screen.visible))
    return bounds, screen, die_mask


# FP32 operations against a second rounding written with fractions

def expected_rounding(exact, mode):
    if exact == 0:
        return None
    sign = 1 if exact < 0 else 0
    magnitude = abs(exact)
    if magnitude < Fraction(1, 2 ** 126):
        if mode == fp32.UPWARD and not sign:
            return fp32.SMALLEST_NORMAL
        if mode == fp32.DOWNWARD and sign:
            return fp32.SIGN_BIT | fp32.SMALLEST_NORMAL
        return sign << 31

    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    ulp = Fraction(2) ** (exponent - 23)
    lower = floor(magnitude / ulp)
    away = mode == fp32.UPWARD and not sign or mode == fp32.DOWNWARD and sign
    if lower * ulp == magnitude:
        units = lower
    elif mode == fp32.NEAREST_EVEN:
        twice = 2 * (magnitude - lower * ulp)
        units = lower + (twice > ulp or (twice == ulp and lower % 2 == 1))
    else:
        units = lower + away

    if units == 1 << 24:
        units, exponent = 1 << 23, exponent + 1
    if exponent > 127:
        if mode == fp32.NEAREST_EVEN or away:
            return (sign << 31) | fp32.INFINITY
        return (sign << 31) | fp32.LARGEST_FINITE
    return (sign << 31) | ((exponent + 127) << 23) | (units - (1 << 23))


def expected_infinite(name, a, b):
    infinite = [value for value in (a, b) if fp32.decode(value)[0] == fp32.INF]
    if name == "multiply":
        if fp32.ZERO in (fp32.decode(a)[0], fp32.decode(b)[0]):
            return fp32.CANONICAL_NAN
        return ((a ^ b) & fp32.SIGN_BIT) | fp32.INFINITY
    if len(infinite) == 2 and a != b:
        return fp32.CANONICAL_NAN
    return infinite[0]


def random_operand(rng, near=None):
    choice = rng.random()
    if near is not None and choice < 0.4:
        # same or nearby exponent, to make sums cancel
        return (near & 0xFF800000) ^ rng.getrandbits(23) ^ (rng.getrandbits(1) << 31)
    if choice < 0.1:
        return rng.choice([0, fp32.SIGN_BIT, fp32.INFINITY, fp32.SIGN_BIT | fp32.INFINITY,
                           0x7FC00000, 0xFF812345, 0x00000001, 0x807FFFFF,
                           fp32.SMALLEST_NORMAL, fp32.LARGEST_FINITE])
    return rng.getrandbits(32)


def check_arithmetic(tally, count, seed):
    rng = random.Random(seed)
    for _ in range(count):
        a = random_operand(rng)
        b = random_operand(rng, a)
        for mode in (fp32.NEAREST_EVEN, fp32.UPWARD, fp32.DOWNWARD):
            for name, operation in (("add", fp32.add), ("multiply", fp32.multiply)):
                tally.operations += 1
                result = operation(a, b, mode)
                kinds = (fp32.decode(a)[0], fp32.decode(b)[0])
                if fp32.NAN in kinds:
                    expected = fp32.CANONICAL_NAN
                elif fp32.INF in kinds:
                    expected = expected_infinite(name, a, b)
                else:
                    x, y = fp32.to_fraction(a), fp32.to_fraction(b)
                    exact = x + y if name == "add" else x * y
                    expected = expected_rounding(exact, mode)
                    if expected is None and name == "add":
                        expected = fp32.SIGN_BIT if mode == fp32.DOWNWARD else 0
                    elif expected is None:
                        expected = ((a ^ b) & fp32.SIGN_BIT)
                if result != expected:
                    tally.miss("%s %s" % (name, mode),
                               "%08x, %08x gives %08x, expected %08x" % (a, b, result, expected))


# worked cases

def worked_cases(tally, options):
    owner_map = column_map()
    gl = perspective(math.radians(90), 1.0, 1.0, 100.0)
    gl_bits = matrix_bits(gl)
    near_one = bits_of(1.0)

    # DR-2: a box at z = -10 with extents (2, 0, 5), corners reach x/w = +-0.4
    _, screen, _ = check_box(tally, "DR-2 depth box", gl_bits, near_one, owner_map,
                             box_bits([0, 0, -10], [2, 0, 5]), options, expect_all=False)
    if not (screen.x0 <= supertile(Fraction(-2, 5)) and supertile(Fraction(2, 5)) <= screen.x1):
        tally.miss("DR-2 depth box", "range x %d-%d misses x/w = +-0.4" % (screen.x0, screen.x1))

    # DR-2: a box spanning w = 0.5 to 7.5 goes to all dies
    check_box(tally, "DR-2 near span", gl_bits, near_one, owner_map,
              box_bits([0, 0, -4], [1, 1, 3.5]), options, expect_all=True)

    # center rounding: 0.5 + 2^24 - 2^24 rounds to 0 where x/w is 0.5
    matrix = [0] * 16
    matrix[0:4] = [bits_of(1.0), bits_of(-1.0), 0, bits_of(0.5)]
    matrix[4:8] = [0, 0, 0, bits_of(0.3)]
    matrix[8:12] = [0, 0, bits_of(1.0), 0]
    matrix[12:16] = [0, 0, 0, bits_of(1.0)]
    tiny = 2.0 ** -20
    check_box(tally, "center rounding", matrix, bits_of(0.5), owner_map,
              box_bits([2.0 ** 24, 2.0 ** 24, 0], [tiny, tiny, tiny]), options, expect_all=False)

    # camera 100,000 units from the origin, box at w = 0.1
    eye = [100000.0, 0.0, 0.0]
    turn = [[0, 0, 1], [0, 1, 0], [-1, 0, 0]]
    camera = matrix_bits(multiply(perspective(math.radians(60), 1.5, 0.05, 1000.0),
                                  view(turn, eye)))
    for offset in (-0.03, -0.011, 0.0, 0.017, 0.04):
        check_box(tally, "far camera", camera, bits_of(0.05), owner_map,
                  box_bits([eye[0] + 0.1, offset, offset], [0.003, 0.002, 0.001]), options,
                  expect_all=False)


# random sweep

def sweep_perspective(rng):
    near = rng.choice([0.01, 0.1, 0.5, 1.0, log_uniform(rng, 0.001, 2)])
    far = near * log_uniform(rng, 10, 1e5)
    projection = perspective(rng.uniform(0.3, 2.5), rng.uniform(0.5, 2.5), near, far)
    distance = rng.choice([1.0, 100.0, 1e4, 1e5])
    eye = [rng.uniform(-distance, distance) for _ in range(3)]
    turn = rotation(rng)
    matrix = multiply(projection, view(turn, eye))

    # box in front of, across or behind the camera, along a random ray
    forward = [-turn[2][j] for j in range(3)]
    depth = rng.choice([rng.uniform(-2, 2) * near, log_uniform(rng, near, far),
                        log_uniform(rng, near, 4 * near)])
    spread = rng.uniform(-1.2, 1.2) * depth
    side = [turn[0][j] * spread + turn[1][j] * rng.uniform(-1.2, 1.2) * depth
            for j in range(3)]
    center = [eye[j] + forward[j] * depth + side[j] for j in range(3)]
    size = abs(depth) * log_uniform(rng, 1e-5, 2)
    extent = [size * rng.random() for _ in range(3)]
    if rng.random() < 0.2:
        extent[rng.randrange(3)] = 0.0
    return matrix_bits(matrix), bits_of(near), box_bits(center, extent)


def sweep_orthographic(rng):
    scale = log_uniform(rng, 1e-3, 1e3)
    offset = rng.choice([0.0, rng.uniform(-1e4, 1e4), rng.uniform(-1e7, 1e7)])
    rows = [[scale, 0, 0, -scale * offset], [0, scale, 0, 0], [0, 0, scale, 0],
            [0, 0, 0, rng.choice([1.0, log_uniform(rng, 0.01, 100)])]]
    if rng.random() < 0.5:
        turn = rotation(rng)
        rows = multiply(rows, [turn[0] + [0], turn[1] + [0], turn[2] + [0], [0, 0, 0, 1]])
    # center near a supertile edge
    w = rows[3][3]
    target = [(rng.randrange(-8, 9) / 8 + rng.uniform(-1e-3, 1e-3)) * w,
              rng.uniform(-1.1, 1.1) * w]
    center = [offset + target[0] / scale, target[1] / scale, rng.uniform(-1, 1) / scale]
    if rows[0][1] or rows[0][2]:
        center = [rng.uniform(-1, 1) / scale + offset for _ in range(3)]
    extent = [log_uniform(rng, 1e-9, 1) / scale for _ in range(3)]
    return matrix_bits(rows), bits_of(rng.choice([0.0, 0.001, 0.5])), box_bits(center, extent)


def sweep_cancelling(rng):
    """Large products that cancel, so the center rounding is a large part of the result."""
    big = 2.0 ** rng.randrange(10, 40)
    first = big * rng.uniform(0.5, 2)
    small = rng.uniform(-1, 1)
    w = rng.choice([1.0, 0.1, 0.01, rng.uniform(0.01, 4)])
    rows = [[first, -first, rng.uniform(-1, 1), small * w],
            [big, 0, -big, rng.uniform(-1, 1) * w],
            [0, 0, 1, 0],
            [0, 0, 0, w]]
    center = [1.0 + rng.uniform(-1, 1) * 2.0 ** -23, 1.0, 1.0 + rng.uniform(-1, 1) * 2.0 ** -23]
    extent = [log_uniform(rng, 2.0 ** -60, 2.0 ** -10) for _ in range(3)]
    return matrix_bits(rows), bits_of(w / 2), box_bits(center, extent)


def sweep_boundary(rng):
    """An edge just across a supertile boundary, with a w whose reciprocal is inexact."""
    w = rng.uniform(0.5, 2) * 2.0 ** rng.randrange(-6, 7)
    rows = [[1, 0, 0, 0], [0, 1, 0, 0], [0, 0, 1, 0], [0, 0, 0, w]]
    extent = [log_uniform(rng, 1e-6, 0.5) * w for _ in range(3)]
    boundary = rng.randrange(-7, 8) / 8
    step = log_uniform(rng, 2.0 ** -24, 2.0 ** -12)
    center = [0.0, rng.uniform(-1, 1) * w, 0.0]
    if rng.random() < 0.5:
        center[0] = (boundary - step) * w + extent[0]
    else:
        center[0] = (boundary + step) * w - extent[0]
    if rng.random() < 0.5:
        center[0], center[1] = center[1], center[0]
        extent[0], extent[1] = extent[1], extent[0]
    return matrix_bits(rows), bits_of(w / 4), box_bits(center, extent)


def sweep_general(rng):
    rows = [[rng.uniform(-1, 1) * 2.0 ** rng.randrange(-20, 20) for _ in range(4)]
            for _ in range(4)]
    center = [rng.uniform(-1, 1) * 2.0 ** rng.randrange(-20, 20) for _ in range(3)]
    extent = [rng.random() * 2.0 ** rng.randrange(-30, 10) for _ in range(3)]
    near = rng.choice([0.0, 2.0 ** rng.randrange(-30, 5)])
    return matrix_bits(rows), bits_of(near), box_bits(center, extent)


def sweep_tiny(rng):
    """A scene at the scale of 2^-126 with the near plane at 0, where products flush to zero."""
    scale = 2.0 ** rng.randrange(-140, -100)
    w = rng.uniform(0.5, 2) * scale
    rows = [[rng.uniform(-1, 1) for _ in range(3)] + [rng.uniform(-1, 1) * scale],
            [rng.uniform(-1, 1) for _ in range(3)] + [rng.uniform(-1, 1) * scale],
            [0, 0, 1, 0],
            [0, 0, 0, w]]
    center = [rng.uniform(-1, 1) * scale for _ in range(3)]
    extent = [rng.random() * scale * 2.0 ** -rng.randrange(8) for _ in range(3)]
    return matrix_bits(rows), 0, box_bits(center, extent)


def sweep_special(rng):
    matrix, near, box = sweep_perspective(rng)
    values = [fp32.CANONICAL_NAN, 0xFFC12345, fp32.INFINITY, fp32.SIGN_BIT | fp32.INFINITY,
              0x7F7FFFFF, 0x00000001, 0x80000000]
    if rng.random() < 0.5:
        matrix[rng.randrange(16)] = rng.choice(values)
    else:
        box[rng.randrange(6)] = rng.choice(values)
    if rng.random() < 0.2:
        near = rng.choice(values)
    return matrix, near, box


SWEEPS = [("perspective", sweep_perspective, 6), ("orthographic", sweep_orthographic, 2),
          ("cancelling", sweep_cancelling, 2), ("boundary", sweep_boundary, 2),
          ("general", sweep_general, 1),
          ("special", sweep_special, 1), ("tiny", sweep_tiny, 1)]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, epilog=HELP_EPILOG,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--count", type=int, default=12000, help="random boxes (12000)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--no-center-guard", dest="center_guard", action="store_false",
                        help="leave out the guard of transform step 3 (must fail)")
    parser.add_argument("--no-guard-band", dest="guard_band", action="store_false",
                        help="leave out the one-pixel guard band (must fail)")
    parser.add_argument("--operations", type=int, default=20000,
                        help="random operand pairs for the FP32 check (20000)")
    parser.add_argument("--show", type=int, default=10, help="misses to print (10)")
    options = parser.parse_args(argv)

    start = time.time()
    tally = Tally()
    check_arithmetic(tally, options.operations, options.seed)
    arithmetic_misses = len(tally.misses)
    worked_cases(tally, options)

    rng = random.Random(options.seed)
    sweeps = SWEEPS
    names = [name for name, _, weight in sweeps for _ in range(weight)]
    generators = dict((name, generator) for name, generator, _ in sweeps)
    for index in range(options.count):
        name = rng.choice(names)
        matrix, near, box = generators[name](rng)
        owner_map = random_map(rng) if index % 4 == 0 else column_map()
        check_box(tally, "%s %d" % (name, index), matrix, near, owner_map, box, options)

    # corners outside the mask first
    ordered = [t for t in tally.misses if t.startswith("mask, ")] + \
        [t for t in tally.misses if not t.startswith("mask, ")]
    for text in ordered[:options.show]:
        print("miss " + text)
    print("check_cover: %d FP32 operations (%d wrong), %d boxes (%d worked, %d all class, "
          "%d visible), %d corners in front, %d on screen, %d box misses (%d corners outside "
          "the mask), seed %d, %.1f s" % (
              tally.operations, arithmetic_misses, tally.boxes, tally.boxes - options.count,
              tally.all_class, tally.visible, tally.corners, tally.corners_on_screen,
              len(tally.misses) - arithmetic_misses, tally.corner_misses, options.seed,
              time.time() - start))
    return 1 if tally.misses else 0


if __name__ == "__main__":
    sys.exit(main())
