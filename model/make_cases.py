#!/usr/bin/env python3
"""Write the testbench cases of tests/cases from the reference model."""

import argparse
import filecmp
import math
import os
import random
import sys
import tempfile

import fp32
from scenes import (bits_of, box_bits, column_map, log_uniform, matrix_bits, multiply,
                    orthographic, perspective, quadrant_map, random_map, rotation, view)
from wdrr_model import (DIES, ROWS, SCREEN_SCALE, SUPERTILE_SIZE, SUPERTILES, Router,
                        bounds_flit, chunk_header, map_packet, matrix_packet, route, state_flit,
                        write_hex, write_results)

CASES_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests",
                               "cases")
DIE_IDS = (0, 2)


class Stream:
    def __init__(self):
        self.flits = []
        self.tag = 0x1000

    def chunk(self, box, state=(), draws=None, draw_count=None, state_field=None, tag=None,
              ignored=0, bounds_ignored=0):
        if tag is None:
            self.tag += 1
            tag = self.tag
        if draws is None:
            draws = [(tag << 32) | (n << 16) | 0xD0 for n in range(draw_count or 0)]
        field = len(state) if state_field is None else state_field
        self.flits.append(chunk_header(field, len(draws), tag, ignored))
        self.flits.append(bounds_flit(box, bounds_ignored))
        self.flits.extend(state)
        self.flits.extend(draws)

    def matrix(self, rows, near):
        self.flits.extend(matrix_packet(matrix_bits(rows), bits_of(near)))

    def matrix_words(self, words, near):
        self.flits.extend(matrix_packet(words, near))

    def map(self, owner_map):
        self.flits.extend(map_packet(owner_map))

    def discarded(self, packet_type, body=0):
        self.flits.append(packet_type | (body << 4))


def ndc_box(x0, x1, y0, y1, z=0.0):
    """Box in NDC under an identity matrix with w = 1."""
    return box_bits([(x0 + x1) / 2, (y0 + y1) / 2, z],
                    [(x1 - x0) / 2, (y1 - y0) / 2, 0.01])


def quadrant_box(rng, dies):
    """A small box over one quadrant, across one midline, or across the center."""
    low, high = rng.uniform(-0.9, -0.15), rng.uniform(0.15, 0.9)
    size = rng.uniform(0.01, 0.1)
    if dies == 1:
        x = rng.choice([low, high])
        y = rng.choice([low, high])
        return ndc_box(x - size, x + size, y - size, y + size, rng.uniform(-0.5, 0.5))
    if dies == 2:
        if rng.random() < 0.5:
            y = rng.choice([low, high])
            return ndc_box(-size, size, y - size, y + size, rng.uniform(-0.5, 0.5))
        x = rng.choice([low, high])
        return ndc_box(x - size, x + size, -size, size, rng.uniform(-0.5, 0.5))
    return ndc_box(-size, size, -size, size, rng.uniform(-0.5, 0.5))


# directed

def directed():
    stream = Stream()
    word = 0xCAFE0001

    # DR-4: one word written in the first chunk, routed with the zero matrix (all class)
    stream.chunk(ndc_box(-0.5, -0.4, -0.5, -0.4), [state_flit(5, 0b0100, [0, 0, word, 0])],
                 draw_count=1)

    # discarded packet types
    for packet_type in (0, 4, 7, 15):
        stream.discarded(packet_type, 0x5A5A5A5A << (packet_type * 8))

    stream.matrix(orthographic(1.0), 0.5)
    stream.map(quadrant_map())

    # S = 0 and D = 0, one die each
    stream.chunk(ndc_box(-0.6, -0.5, -0.6, -0.5), draw_count=0)
    stream.chunk(ndc_box(0.5, 0.6, -0.6, -0.5), draw_count=2)
    stream.chunk(ndc_box(-0.6, -0.5, 0.5, 0.6), [state_flit(5, 0b0001, [7, 0, 0, 0])])

    # ignored bits set, extent signs set, a zero word mask, a rewrite and a write of an equal value
    ignored = random.Random(4).getrandbits(202)
    negative_extent = ndc_box(0.5, 0.6, 0.5, 0.6)
    negative_extent[3:6] = [value | fp32.SIGN_BIT for value in negative_extent[3:6]]
    stream.chunk(negative_extent,
                 [state_flit(9, 0b1111, [1, 2, 3, 4], ignored),
                  state_flit(9, 0b0010, [20, 21, 22, 23], ignored >> 7),
                  state_flit(10, 0b0000, [5, 6, 7, 8]),
                  state_flit(5, 0b0100, [0, 0, word, 0])],
                 draw_count=1, ignored=ignored, bounds_ignored=ignored >> 3)

    # two dies, then four by crossing the center
    stream.chunk(ndc_box(-0.2, 0.2, 0.3, 0.4), [state_flit(255, 0b1000, [0, 0, 0, 0xFFFFFFFF])],
                 draw_count=3)
    stream.chunk(ndc_box(-0.05, 0.05, -0.05, 0.05), [state_flit(0, 0b1001, [11, 0, 0, 12])],
                 draw_count=1)

    # a row written and written back goes out with mask 0
    stream.chunk(ndc_box(0.2, 0.3, 0.2, 0.3), [state_flit(40, 0b0001, [99, 0, 0, 0])])
    stream.chunk(ndc_box(-0.3, -0.2, -0.3, -0.2), [state_flit(40, 0b0001, [0, 0, 0, 0])])
    stream.chunk(ndc_box(0.2, 0.3, 0.2, 0.3), draw_count=1)

    # S field above 32 counts as 32
    many = [state_flit(100 + n, 1 << (n % 4), [n + 1] * 4) for n in range(32)]
    stream.chunk(ndc_box(-0.2, 0.2, -0.2, 0.2), many, state_field=45, draw_count=1)

    # empty masks: off the screen to the left, above, and behind the near plane is all class
    stream.chunk(ndc_box(-3.0, -1.5, -0.5, 0.5), [state_flit(3, 0b0011, [31, 32, 0, 0])],
                 draw_count=1)
    stream.chunk(ndc_box(-0.5, 0.5, 1.2, 1.4), [state_flit(4, 0b0001, [41, 0, 0, 0])])
    stream.chunk(ndc_box(0.1, 0.2, 0.1, 0.2), draw_count=1)

    # all class by NaN, by infinity and by a w at the near plane
    nan_box = ndc_box(0.1, 0.2, 0.1, 0.2)
    nan_box[1] = 0x7FA00001
    stream.chunk(nan_box, [state_flit(6, 0b0001, [61, 0, 0, 0])], draw_count=1)
    inf_box = ndc_box(0.1, 0.2, 0.1, 0.2)
    inf_box[3] = fp32.INFINITY
    stream.chunk(inf_box, draw_count=1)
    stream.matrix(orthographic(1.0, 0.5), 0.5)
    stream.chunk(ndc_box(0.1, 0.2, 0.1, 0.2), draw_count=1)

    # a matrix and a map change between chunks
    moved = orthographic(0.5)
    moved[0][3] = 0.5
    stream.matrix(moved, 0.25)
    stream.chunk(ndc_box(0.1, 0.2, 0.1, 0.2), draw_count=1)
    stream.map(column_map())
    stream.chunk(ndc_box(0.1, 0.2, 0.1, 0.2), draw_count=1)
    stream.chunk(ndc_box(-1.0, 1.0, -0.1, 0.1), draw_count=1)

    # DR-2 under a GL perspective matrix, near plane at 1
    stream.matrix(perspective(math.radians(90), 1.0, 1.0, 100.0), 1.0)
    stream.chunk(box_bits([0, 0, -10], [2, 0, 5]), [state_flit(7, 0b1111, [1, 1, 1, 1])],
                 draw_count=1)
    stream.chunk(box_bits([0, 0, -4], [1, 1, 3.5]), draw_count=1)

    # the center loses 0.5 to rounding, and the guard keeps supertile 12
    rows = [[1.0, -1.0, 0, 0.5], [0, 0, 0, 0.3], [0, 0, 1.0, 0], [0, 0, 0, 1.0]]
    stream.matrix(rows, 0.5)
    tiny = 2.0 ** -20
    stream.chunk(box_bits([2.0 ** 24, 2.0 ** 24, 0], [tiny, tiny, tiny]), draw_count=1)

    # camera 100,000 units from the origin, box at w = 0.1
    eye = [100000.0, 0.0, 0.0]
    turn = [[0, 0, 1], [0, 1, 0], [-1, 0, 0]]
    stream.matrix(multiply(perspective(math.radians(60), 1.5, 0.05, 1000.0), view(turn, eye)),
                  0.05)
    stream.chunk(box_bits([eye[0] + 0.1, 0.017, 0.017], [0.003, 0.002, 0.001]), draw_count=1)

    # a chunk longer than a queue
    stream.matrix(orthographic(1.0), 0.5)
    stream.chunk(ndc_box(0.6, 0.7, 0.1, 0.2),
                 [state_flit(row, 0b1111, [row, row + 1, row + 2, row + 3])
                  for row in range(200, 232)], draw_count=70)
    stream.chunk(ndc_box(0.6, 0.7, 0.1, 0.2), draw_count=1)
    return stream


# DR-1

QUEUE_DEPTH = 64
BACKLOG = 16


def backlog_box(rng, old, new):
    """A box for one or two dies whose output header changes with the new matrix, the new
    map or both, so a chunk routed with either new value cannot pass for one routed with
    the old ones."""
    while True:
        box = quadrant_box(rng, rng.choice([1, 1, 2]))
        reference = route_summary(old[0], old[1], box)
        if all(route_summary(matrix, owner_map, box) != reference
               for matrix, owner_map in ((new[0], old[1]), (old[0], new[1]), new)):
            return box


def route_summary(matrix, owner_map, box):
    _, screen, die_mask = route(matrix_bits(matrix), bits_of(0.5), owner_map, box)
    return die_mask, screen.x0, screen.x1, screen.y0, screen.y1


def backlog():
    stream = Stream()
    rng = random.Random(11)
    old = (orthographic(1.0), quadrant_map())
    mirrored = orthographic(1.0)
    mirrored[0][0] = -1.0
    new = (mirrored, quadrant_map((3, 2, 1, 0)))
    stream.matrix(old[0], 0.5)
    stream.map(old[1])

    # The first chunk has more draw flits than its queue holds, so while the
    # outputs are held it stops the assembler, and the chunks behind it wait
    # inside the router until cmd stops.
    stream.chunk(backlog_box(rng, old, new), [state_flit(rng.randrange(ROWS), 0b1111, [99] * 4)],
                 draw_count=QUEUE_DEPTH + 6)
    for n in range(1, BACKLOG):
        stream.chunk(backlog_box(rng, old, new),
                     [state_flit(rng.randrange(ROWS), 0b1111, [n, n, n, n])], draw_count=1)

    # chunk 16 must still use the old matrix and map
    stream.chunk(backlog_box(rng, old, new), [state_flit(16, 0b0001, [16, 0, 0, 0])],
                 draw_count=1)
    stream.matrix(new[0], 0.5)
    stream.map(new[1])

    for n in range(6):
        stream.chunk(backlog_box(rng, new, old), [state_flit(17 + n, 0b0001, [n, 0, 0, 0])],
                     draw_count=1)
    return stream


# arithmetic

def short_value(rng):
    """A value with a short significand, so that products are exact."""
    return rng.choice([-1, 1]) * rng.choice([0.25, 0.375, 0.5, 0.75, 1.0, 1.25, 1.5, 2.0, 3.0])


def any_value(rng):
    """FP32 bits over the whole range, with full, empty and single-bit significands."""
    exponent = rng.choice([rng.randrange(1, 255), rng.randrange(110, 145), rng.randrange(1, 8),
                           rng.randrange(248, 255)])
    significand = rng.choice([rng.getrandbits(23), rng.getrandbits(23), 0x7FFFFF, 0,
                              1 << rng.randrange(23)])
    return (rng.getrandbits(1) << 31) | (exponent << 23) | significand


def carry_operand(rng, coefficient):
    """A 24-bit significand whose product with the odd coefficient has its low 22 bits
    all ones from a random bit up."""
    low = (1 << 22) - (1 << rng.randrange(8))
    operand = low * pow(coefficient, -1, 1 << 22) % (1 << 22)
    return operand | (rng.getrandbits(1) << 22) | (1 << 23)


def carry_out_pair(rng):
    """Two significands whose product has 24 ones above its rounding bit and a set rounding
    bit, so that rounding carries into the next power of two."""
    while True:
        coefficient = rng.randrange(1 << 23, 1 << 24)
        operand = ((1 << 47) - 1) // coefficient
        product = coefficient * operand
        if operand >= 1 << 23 and product >> 23 == 0xFFFFFF and product >> 22 & 1:
            return coefficient, operand


def edge_search(matrix, near, box, axis, edge, target, negative):
    """Center on the axis, of the given sign and the least magnitude, at which the
    fixed-point edge passes target: reaches it upward for a positive center, falls below
    it for a negative one. The edge moves with the magnitude, so the search runs on the
    FP32 bits."""
    sign = fp32.SIGN_BIT if negative else 0

    def passed(magnitude):
        trial = list(box)
        trial[axis] = sign | magnitude
        _, screen, _ = route(matrix, near, [0] * SUPERTILES ** 2, trial)
        fixed = screen.edges[2 * axis + edge]
        return fixed < target if negative else fixed >= target

    low, high = 0x3A800000, 0x42C80000
    assert not passed(low) and passed(high)
    while high - low > 1:
        middle = (low + high) // 2
        if passed(middle):
            high = middle
        else:
            low = middle
    return sign | high


def arithmetic():
    stream = Stream()
    rng = random.Random(41)
    near = bits_of(0.5)

    # Short significands make every product exact, so any error below the
    # rounding position shows in the bounds, which z_lo and z_hi carry.
    for _ in range(12):
        rows = [[short_value(rng) for _ in range(4)] for _ in range(4)]
        stream.matrix(rows, 0.5)
        for _ in range(4):
            center = [rng.randrange(-24, 25) / 8 for _ in range(3)]
            extent = [rng.randrange(0, 17) / 8 for _ in range(3)]
            stream.chunk(box_bits(center, extent))

    # whole-range values: overflow, flush to zero, long carries
    for _ in range(12):
        stream.matrix_words([any_value(rng) for _ in range(16)], any_value(rng) & 0x7FFFFFFF)
        for _ in range(4):
            stream.chunk([any_value(rng) for _ in range(6)])
    stream.matrix_words([0x3FFFFFFF] * 16, near)
    stream.chunk([0x3F800001] * 3 + [0x3F800001] * 3)

    # Products whose bits under the rounding position are ones from a low bit
    # up, so that a carry runs all the way into the rounding bit. The z row
    # has one such coefficient, so its bounds show the product itself.
    for n in range(24):
        column = n % 3
        coefficient = (rng.getrandbits(22) << 1) | 1 | (1 << 23)
        words = matrix_bits(orthographic(1.0))
        words[8:12] = [0, 0, 0, 0]
        words[8 + column] = (rng.getrandbits(1) << 31) | (127 << 23) | (coefficient & 0x7FFFFF)
        stream.matrix_words(words, near)
        for _ in range(2):
            box = box_bits([0.01, 0.01, 0.0], [0.001, 0.001, 0.0])
            for position in (column, 3 + column):
                operand = carry_operand(rng, coefficient)
                box[position] = ((rng.getrandbits(1) << 31) | (rng.randrange(120, 135) << 23)
                                 | (operand & 0x7FFFFF))
            stream.chunk(box)

    # products that round up into the next power of two
    for column in range(3):
        coefficient, operand = carry_out_pair(rng)
        words = matrix_bits(orthographic(1.0))
        words[8:12] = [0, 0, 0, 0]
        words[8 + column] = (127 << 23) | (coefficient & 0x7FFFFF)
        stream.matrix_words(words, near)
        box = box_bits([0.01, 0.01, 0.0], [0.001, 0.001, 0.0])
        box[column] = (126 << 23) | (operand & 0x7FFFFF)
        box[3 + column] = (124 << 23) | (operand & 0x7FFFFF)
        stream.chunk(box)

    # Each edge is placed on a supertile boundary, at the first value that
    # passes it and at the value before, so that the reciprocal of either w
    # bound must be exact to its last bit for the chunk to keep its tiles.
    # Powers of two give the reciprocal's special case, and a depth term
    # in the w row sets the two w bounds apart.
    for n in range(24):
        if n < 6:
            w, depth = 2.0 ** n, 0.0
        else:
            w, depth = rng.uniform(1.0, 60.0), rng.uniform(0.05, 0.3)
        rows = orthographic(1.0, w)
        rows[3][2] = depth
        words = matrix_bits(rows)
        stream.matrix(rows, 0.5)
        negative = n % 2 == 1
        tile = rng.randrange(1, 8) if negative else rng.randrange(9, 16)
        target = tile * SUPERTILE_SIZE - SCREEN_SCALE
        for axis, edge in ((0, 1), (0, 0), (1, 1), (1, 0)):
            box = box_bits([0.01 * w, 0.01 * w, 0.0], [0.001 * w * edge, 0.001 * w * edge, w])
            value = edge_search(words, near, box, axis, edge, target, negative)
            for trial in (value, value - 1):
                box[axis] = trial
                stream.chunk(list(box))
    return stream


# random traffic

def random_matrix(rng):
    choice = rng.random()
    if choice < 0.4:
        rows = orthographic(log_uniform(rng, 0.3, 3), rng.choice([1.0, 0.5, 2.0]))
        rows[0][3], rows[1][3] = rng.uniform(-0.5, 0.5), rng.uniform(-0.5, 0.5)
        return rows, 0.25, "orthographic"
    eye = [rng.uniform(-50, 50) for _ in range(3)]
    near = rng.choice([0.1, 1.0])
    rows = multiply(perspective(rng.uniform(0.5, 2), rng.uniform(0.75, 2), near, 500.0),
                    view(rotation(rng), eye))
    return rows, near, "perspective"


def random_box(rng, rows, kind):
    if kind == "orthographic":
        x, y = rng.uniform(-1.3, 1.3), rng.uniform(-1.3, 1.3)
        size = log_uniform(rng, 0.001, 0.8)
        return box_bits([x, y, rng.uniform(-1, 1)],
                        [size * rng.random(), size * rng.random(), size * rng.random()])

    # solve for a point in front of the camera from the view part of the matrix
    depth = rng.choice([log_uniform(rng, 0.5, 200), rng.uniform(-2, 3)])
    ndc = [rng.uniform(-1.2, 1.2), rng.uniform(-1.2, 1.2)]
    clip = [ndc[0] * depth, ndc[1] * depth, 0, depth]
    point = solve_point(rows, clip)
    size = depth * log_uniform(rng, 0.001, 0.5) if depth > 0 else log_uniform(rng, 0.01, 2)
    return box_bits(point, [size * rng.random() for _ in range(3)])


def solve_point(rows, clip):
    # x, y and w rows give three linear equations in the object point
    a = [rows[0][:3], rows[1][:3], rows[3][:3]]
    b = [clip[0] - rows[0][3], clip[1] - rows[1][3], clip[3] - rows[3][3]]
    determinant = det3(a)
    if abs(determinant) < 1e-12:
        return [0.0, 0.0, 0.0]
    point = []
    for j in range(3):
        replaced = [[b[r] if c == j else a[r][c] for c in range(3)] for r in range(3)]
        point.append(det3(replaced) / determinant)
    return point


def det3(a):
    return (a[0][0] * (a[1][1] * a[2][2] - a[1][2] * a[2][1])
            - a[0][1] * (a[1][0] * a[2][2] - a[1][2] * a[2][0])
            + a[0][2] * (a[1][0] * a[2][1] - a[1][1] * a[2][0]))


def random_traffic(chunk_count=300, seed=21):
    rng = random.Random(seed)
    stream = Stream()
    rows, near, kind = random_matrix(rng)
    stream.matrix(rows, near)
    stream.map(random_map(rng))
    hot_rows = [rng.randrange(ROWS) for _ in range(12)]
    word_values = [0, 1, 0xFFFFFFFF, 0x80000000] + [rng.getrandbits(32) for _ in range(4)]

    for _ in range(chunk_count):
        # configuration now and then, and packets that are discarded
        event = rng.random()
        if event < 0.04:
            rows, near, kind = random_matrix(rng)
            stream.matrix(rows, near)
        elif event < 0.07:
            stream.map(random_map(rng))
        elif event < 0.09:
            stream.discarded(rng.choice([0, 4, 5, 8, 15]), rng.getrandbits(252))

        state_count = rng.choice([0, 1, 1, 2, 2, 3, 4, 6, rng.randrange(8, 33)])
        state = []
        for _ in range(state_count):
            row = rng.choice(hot_rows) if rng.random() < 0.5 else rng.randrange(ROWS)
            words = [rng.choice(word_values) if rng.random() < 0.6 else rng.getrandbits(32)
                     for _ in range(4)]
            state.append(state_flit(row, rng.randrange(16), words, rng.getrandbits(116)))
        state_field = state_count
        if state_count == 32 and rng.random() < 0.5:
            state_field = rng.randrange(33, 64)

        draw_count = rng.choice([0, 1, 1, 1, 2, 3, 4, rng.randrange(5, 20)])
        draws = [rng.getrandbits(256) for _ in range(draw_count)]

        box = random_box(rng, rows, kind)
        if rng.random() < 0.02:
            box[rng.randrange(6)] = rng.choice([fp32.CANONICAL_NAN, fp32.INFINITY,
                                                0xFF800000, 0x00000003])
        stream.chunk(box, state, draws, state_field=state_field, tag=rng.getrandbits(32),
                     ignored=rng.getrandbits(202), bounds_ignored=rng.getrandbits(64))
    return stream


# workload

def workload(chunk_count=300, seed=31):
    rng = random.Random(seed)
    stream = Stream()
    stream.matrix(orthographic(1.0), 0.5)
    stream.map(quadrant_map())
    for n in range(chunk_count):
        spread = rng.random()
        dies = 1 if spread < 0.5 else 2 if spread < 0.92 else 4
        state = [state_flit(rng.randrange(ROWS), rng.randrange(1, 16),
                            [rng.getrandbits(32) for _ in range(4)])]
        stream.chunk(quadrant_box(rng, dies), state, draws=[rng.getrandbits(256)],
                     tag=n)
    return stream


CASES = {"directed": directed, "backlog": backlog, "arithmetic": arithmetic,
         "random": random_traffic, "workload": workload}


def run(stream, die_id):
    router = Router(die_id)
    router.feed_all(stream.flits)
    assert router.packet is None
    return router


def write_case(directory, name, stream):
    routers = [run(stream, die_id) for die_id in DIE_IDS]
    for router in routers[1:]:
        if router.output != routers[0].output:
            raise SystemExit("%s: output differs between die_id %d and %d"
                             % (name, DIE_IDS[0], router.die_id))

    case_directory = os.path.join(directory, name)
    os.makedirs(case_directory, exist_ok=True)
    write_hex(os.path.join(case_directory, "stimulus.hex"), stream.flits, 64)
    write_results(case_directory, routers[0], len(stream.flits))
    return routers[0]


def summary(name, stream, router):
    masks = [bin(record.die_mask).count("1") for record in router.chunks]
    spread = " ".join("%d:%d" % (k, masks.count(k)) for k in range(DIES + 1))
    return "%-9s %5d stimulus flits, %4d chunks, die flits %s, dies per chunk %s" % (
        name, len(stream.flits), len(router.chunks),
        " ".join("%5d" % len(flits) for flits in router.output), spread)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", default=CASES_DIRECTORY, help="tests/cases by default")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a scratch directory and fail if any file "
                             "differs from those in --out")
    arguments = parser.parse_args(argv)

    target = arguments.out
    scratch = tempfile.TemporaryDirectory() if arguments.check else None
    if scratch:
        target = scratch.name

    for name, builder in CASES.items():
        stream = builder()
        router = write_case(target, name, stream)
        print(summary(name, stream, router))

    if not scratch:
        return 0

    differences = []
    for name in CASES:
        generated = os.path.join(target, name)
        for file_name in sorted(os.listdir(generated)):
            committed = os.path.join(arguments.out, name, file_name)
            if not os.path.exists(committed) or not filecmp.cmp(
                    os.path.join(generated, file_name), committed, shallow=False):
                differences.append(os.path.join(name, file_name))
    scratch.cleanup()
    for path in differences:
        print("differs: " + path)
    print("make_cases: %d cases, %d files differ" % (len(CASES), len(differences)))
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
