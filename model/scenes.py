"""Matrices, boxes and maps for the property check and the test cases."""

import math

import fp32
from wdrr_model import DIES, SUPERTILES


def bits_of(value):
    return fp32.from_float(value)


def matrix_bits(rows):
    return [bits_of(rows[r][c]) for r in range(4) for c in range(4)]


def box_bits(center, extent):
    return [bits_of(v) for v in center] + [bits_of(v) for v in extent]


def multiply(a, b):
    return [[sum(a[r][k] * b[k][c] for k in range(4)) for c in range(4)] for r in range(4)]


def perspective(fov, aspect, near, far):
    f = 1.0 / math.tan(fov / 2)
    return [[f / aspect, 0, 0, 0],
            [0, f, 0, 0],
            [0, 0, (far + near) / (near - far), 2 * far * near / (near - far)],
            [0, 0, -1, 0]]


def orthographic(scale, w=1.0):
    return [[scale, 0, 0, 0], [0, scale, 0, 0], [0, 0, scale, 0], [0, 0, 0, w]]


def rotation(rng):
    # random unit quaternion
    u1, u2, u3 = rng.random(), rng.random(), rng.random()
    a = math.sqrt(1 - u1) * math.sin(2 * math.pi * u2)
    b = math.sqrt(1 - u1) * math.cos(2 * math.pi * u2)
    c = math.sqrt(u1) * math.sin(2 * math.pi * u3)
    d = math.sqrt(u1) * math.cos(2 * math.pi * u3)
    return [[1 - 2 * (c * c + d * d), 2 * (b * c - a * d), 2 * (b * d + a * c)],
            [2 * (b * c + a * d), 1 - 2 * (b * b + d * d), 2 * (c * d - a * b)],
            [2 * (b * d - a * c), 2 * (c * d + a * b), 1 - 2 * (b * b + c * c)]]


def view(rotation_rows, eye):
    rows = []
    for r in range(3):
        translation = -sum(rotation_rows[r][j] * eye[j] for j in range(3))
        rows.append(list(rotation_rows[r]) + [translation])
    rows.append([0, 0, 0, 1])
    return rows


def column_map():
    """Supertile columns dealt to the dies in turn."""
    return [i % SUPERTILES % DIES for i in range(SUPERTILES * SUPERTILES)]


def quadrant_map(order=(0, 1, 2, 3)):
    """order gives the die of the quadrants low-left, low-right, high-left, high-right."""
    half = SUPERTILES // 2
    return [order[2 * (i // SUPERTILES >= half) + (i % SUPERTILES >= half)]
            for i in range(SUPERTILES * SUPERTILES)]


def random_map(rng):
    return [rng.randrange(DIES) for _ in range(SUPERTILES * SUPERTILES)]


def log_uniform(rng, low, high):
    return math.exp(rng.uniform(math.log(low), math.log(high)))
