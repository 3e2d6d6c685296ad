#!/usr/bin/env python3
"""Bit-exact reference model of Wimberley-DRR at flit level."""

import argparse
import os
import sys
from dataclasses import dataclass, field
from fractions import Fraction
from math import ceil, floor

import fp32

DIES = 4
ROWS = 256
WORDS_PER_ROW = 4
SUPERTILES = 16
MAX_STATE_FLITS = 32

# packet types
CHUNK = 1
MATRIX = 2
MAP = 3

SCREEN_SCALE = 1 << 16
EDGE_LIMIT = 1 << 20
PIXEL = 64
SUPERTILE_SIZE = 1 << 13


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


# bounds transform

@dataclass
class Bounds:
    center: list
    half_extent: list
    exponent: list
    guard: list
    lo: list
    hi: list
    all_class: bool


def center_guard(exponent):
    """Step 3 guard as FP32 bits: the larger of 3 * 2^(E - 150) and 2^-123."""
    if exponent >= 26:
        # 1.5 * 2^(E - 149)
        return ((exponent - 22) << 23) | 0x400000
    return 4 << 23


def transform(matrix, near, box, use_center_guard=True):
    """Steps 1 to 4 of the bounds transform and the all-class test.

    matrix holds 16 FP32 words, m[r][c] at 4 * r + c; box holds the six words of the
    bounds flit (center x, y, z, extent x, y, z).
    """
    center_in = box[0:3]
    extent_in = [fp32.absolute(value) for value in box[3:6]]
    result = Bounds([], [], [], [], [], [], False)

    for r in range(4):
        row = matrix[4 * r:4 * r + 4]

        # center, rounded to nearest
        c = row[3]
        exponent = fp32.biased_exponent(row[3])
        for j in range(3):
            product = fp32.multiply(row[j], center_in[j], fp32.NEAREST_EVEN)
            c = fp32.add(c, product, fp32.NEAREST_EVEN)
            exponent = max(exponent, fp32.biased_exponent(product), fp32.biased_exponent(c))

        # half-extent, rounded up
        h = 0
        for j in range(3):
            product = fp32.multiply(fp32.absolute(row[j]), extent_in[j], fp32.UPWARD)
            h = fp32.add(h, product, fp32.UPWARD)

        guard = center_guard(exponent) if use_center_guard else 0
        widened = fp32.add(h, guard, fp32.UPWARD)

        result.center.append(c)
        result.half_extent.append(h)
        result.exponent.append(exponent)
        result.guard.append(guard)
        result.lo.append(fp32.subtract(c, widened, fp32.DOWNWARD))
        result.hi.append(fp32.add(c, widened, fp32.UPWARD))

    not_finite = any(not fp32.is_finite(value) for value in result.lo + result.hi)
    in_front = fp32.greater(result.lo[3], 0) and fp32.greater(result.lo[3], near)
    result.all_class = not_finite or not in_front
    return result


# screen projection

@dataclass
class Screen:
    visible: bool
    x0: int
    x1: int
    y0: int
    y1: int
    edges: tuple = ()


def reciprocal(w):
    """Table-free reciprocal of a positive normal FP32 w, within 2^-14 of 1/w."""
    significand = (w & 0x7FFFFF) | 0x800000
    exponent = fp32.biased_exponent(w) - 127
    quotient = (1 << 31) // (significand >> 8)
    return Fraction(quotient) * Fraction(2) ** -(exponent + 16)


def _clamp(value, low, high):
    return max(low, min(high, value))


def _axis(low, high, reciprocal_of_low_w, reciprocal_of_high_w, guard_band):
    low_value = fp32.to_fraction(low)
    high_value = fp32.to_fraction(high)

    # each edge divided by the w bound that moves it outward
    if low_value >= 0:
        low_edge = low_value * reciprocal_of_high_w
    else:
        low_edge = low_value * reciprocal_of_low_w
    if high_value >= 0:
        high_edge = high_value * reciprocal_of_low_w
    else:
        high_edge = high_value * reciprocal_of_high_w

    low_fixed = _clamp(floor(low_edge * SCREEN_SCALE), -EDGE_LIMIT, EDGE_LIMIT) - guard_band
    high_fixed = _clamp(ceil(high_edge * SCREEN_SCALE), -EDGE_LIMIT, EDGE_LIMIT) + guard_band

    visible = high_fixed + SCREEN_SCALE >= 0 and low_fixed + SCREEN_SCALE < 2 * SCREEN_SCALE
    first = _clamp((low_fixed + SCREEN_SCALE) // SUPERTILE_SIZE, 0, SUPERTILES - 1)
    last = _clamp((high_fixed + SCREEN_SCALE) // SUPERTILE_SIZE, 0, SUPERTILES - 1)
    return visible, first, last, (low_fixed, high_fixed)


def project(bounds, use_guard_band=True):
    """Screen box of a chunk that is not of the all class."""
    if bounds.all_class:
        return Screen(False, 0, SUPERTILES - 1, 0, SUPERTILES - 1)
    guard_band = PIXEL if use_guard_band else 0
    reciprocal_of_low_w = reciprocal(bounds.lo[3])
    reciprocal_of_high_w = reciprocal(bounds.hi[3])
    visible_x, x0, x1, edges_x = _axis(bounds.lo[0], bounds.hi[0], reciprocal_of_low_w,
                                       reciprocal_of_high_w, guard_band)
    visible_y, y0, y1, edges_y = _axis(bounds.lo[1], bounds.hi[1], reciprocal_of_low_w,
                                       reciprocal_of_high_w, guard_band)
    return Screen(visible_x and visible_y, x0, x1, y0, y1, edges_x + edges_y)


# ownership test

def owners(screen, bounds, owner_map):
    """Destination mask by die number (bit n for die n)."""
    if bounds.all_class:
        return (1 << DIES) - 1
    if not screen.visible:
        return 0
    mask = 0
    for ty in range(screen.y0, screen.y1 + 1):
        for tx in range(screen.x0, screen.x1 + 1):
            mask |= 1 << owner_map[SUPERTILES * ty + tx]
    return mask


def die_mask_to_queue_mask(die_mask, die_id):
    return sum(1 << k for k in range(DIES) if die_mask >> ((die_id + k) % DIES) & 1)


def route(matrix, near, owner_map, box, use_center_guard=True, use_guard_band=True):
    bounds = transform(matrix, near, box, use_center_guard)
    screen = project(bounds, use_guard_band)
    return bounds, screen, owners(screen, bounds, owner_map)


# flit formats

def output_header(full, all_class, seq, delta_count, draw_count, tag, screen, z_lo, z_hi):
    word = 1
    word |= int(full) << 4
    word |= int(all_class) << 5
    word |= seq << 6
    word |= delta_count << 14
    word |= draw_count << 23
    word |= tag << 64
    word |= screen.x0 << 96
    word |= screen.x1 << 100
    word |= screen.y0 << 104
    word |= screen.y1 << 108
    word |= z_lo << 128
    word |= z_hi << 160
    return word


def delta_flit(row, mask, words):
    word = row | (mask << 8)
    for k in range(WORDS_PER_ROW):
        word |= words[k] << (128 + 32 * k)
    return word


def chunk_header(state_count, draw_count, tag, ignored=0):
    """ignored is placed in bits [31:22] and [255:64], which the router must not read."""
    word = CHUNK | (state_count << 4) | (draw_count << 10) | (tag << 32)
    word |= (ignored & 0x3FF) << 22
    word |= ((ignored >> 10) & ((1 << 192) - 1)) << 64
    return word


def bounds_flit(box, ignored=0):
    word = 0
    for i, value in enumerate(box):
        word |= value << (32 * i)
    return word | ((ignored & ((1 << 64) - 1)) << 192)


def state_flit(row, mask, words, ignored=0):
    word = row | (mask << 8) | ((ignored & ((1 << 116) - 1)) << 12)
    for k in range(WORDS_PER_ROW):
        word |= words[k] << (128 + 32 * k)
    return word


def matrix_packet(matrix, near):
    flits = [MATRIX | (near << 32), 0, 0]
    for r in range(4):
        for c in range(4):
            flits[1 + r // 2] |= matrix[4 * r + c] << (32 * (4 * (r % 2) + c))
    return flits


def map_packet(owner_map):
    flits = [MAP, 0, 0]
    for i in range(SUPERTILES * SUPERTILES):
        flits[1 + i // 128] |= owner_map[i] << (2 * (i % 128))
    return flits


@dataclass
class ChunkRecord:
    seq: int
    header_index: int
    tag: int
    draw_count: int
    state_count: int
    die_mask: int
    queue_mask: int
    all_class: bool
    visible: bool
    screen: Screen
    bounds: Bounds
    delta_count: list = field(default_factory=lambda: [0] * DIES)
    full: list = field(default_factory=lambda: [False] * DIES)

    def pack(self):
        word = self.seq
        word |= self.die_mask << 8
        word |= int(self.all_class) << 12
        word |= int(self.visible) << 13
        word |= self.screen.x0 << 16
        word |= self.screen.x1 << 20
        word |= self.screen.y0 << 24
        word |= self.screen.y1 << 28
        word |= self.tag << 32
        word |= self.bounds.lo[2] << 64
        word |= self.bounds.hi[2] << 96
        word |= self.draw_count << 128
        word |= (self.header_index & 0xFFFF) << 144
        for die in range(DIES):
            word |= self.delta_count[die] << (160 + 16 * die)
            word |= int(self.full[die]) << (224 + die)
        return word

    def text(self):
        dies = "".join(str(die) if self.die_mask >> die & 1 else "." for die in range(DIES))
        deltas = " ".join("%3d%s" % (self.delta_count[die], "f" if self.full[die] else " ")
                          for die in range(DIES))
        return "%3d %6d  %s  %d  %d  %2d-%-2d %2d-%-2d  %08x %08x  %s %4d  %08x" % (
            self.seq, self.header_index, dies, self.all_class, self.visible,
            self.screen.x0, self.screen.x1, self.screen.y0, self.screen.y1,
            self.bounds.lo[2], self.bounds.hi[2], deltas, self.draw_count, self.tag)


CHUNK_TEXT_TITLE = "seq  index  dies  all vis  x0-x1 y0-y1  z_lo     z_hi      " \
                   "n_delta (die 0 to 3, f = full)  D  tag"


# the block

class Router:
    """One router instance with a given die_id, fed command flits in stream order."""

    def __init__(self, die_id=0, use_center_guard=True, use_guard_band=True):
        self.die_id = die_id
        self.use_center_guard = use_center_guard
        self.use_guard_band = use_guard_band

        # configuration
        self.matrix = [0] * 16
        self.near = 0
        self.owner_map = [0] * (SUPERTILES * SUPERTILES)

        # state, and per die number its shadow and dirty rows
        self.state = [[0] * WORDS_PER_ROW for _ in range(ROWS)]
        self.shadow = [[[0] * WORDS_PER_ROW for _ in range(ROWS)] for _ in range(DIES)]
        self.shadow_valid = [True] * DIES
        self.dirty = [[False] * ROWS for _ in range(DIES)]

        self.link_up = True
        self.next_seq = 0
        self.flit_index = 0
        self.packet = None
        self.output = [[] for _ in range(DIES)]
        self.chunks = []

    # parser

    def feed(self, flit):
        index = self.flit_index
        self.flit_index += 1

        if self.packet is None:
            packet_type = bits(flit, 0, 4)
            if packet_type == CHUNK:
                state_count = min(bits(flit, 4, 6), MAX_STATE_FLITS)
                draw_count = bits(flit, 10, 12)
                self.packet = (CHUNK, flit, index, 1 + state_count + draw_count, [])
            elif packet_type in (MATRIX, MAP):
                self.packet = (packet_type, flit, index, 2, [])
            return

        packet_type, header, header_index, length, body = self.packet
        body.append(flit)
        if len(body) < length:
            return
        self.packet = None

        if packet_type == CHUNK:
            self.chunk(header, header_index, body)
        elif packet_type == MATRIX:
            self.load_matrix(header, body)
        else:
            self.load_map(body)

    def feed_all(self, flits):
        for flit in flits:
            self.feed(flit)

    # configuration

    def load_matrix(self, header, body):
        self.near = bits(header, 32, 32)
        for r in range(4):
            for c in range(4):
                self.matrix[4 * r + c] = bits(body[r // 2], 32 * (4 * (r % 2) + c), 32)

    def load_map(self, body):
        for i in range(SUPERTILES * SUPERTILES):
            self.owner_map[i] = bits(body[i // 128], 2 * (i % 128), 2)

    # link events, for tests that reset the d2d domain at a chunk boundary

    def link_down(self):
        self.link_up = False
        for die in range(DIES):
            if die != self.die_id:
                self.shadow_valid[die] = False

    def link_restore(self):
        self.link_up = True

    # chunks

    def write_state(self, flit):
        row = bits(flit, 0, 8)
        mask = bits(flit, 8, 4)
        for k in range(WORDS_PER_ROW):
            if not mask >> k & 1:
                continue
            word = bits(flit, 128 + 32 * k, 32)
            if self.state[row][k] != word:
                self.state[row][k] = word
                for die in range(DIES):
                    self.dirty[die][row] = True

    def walk(self, die):
        """Delta flits for one die, updating its shadow and clearing its flags."""
        full = not self.shadow_valid[die]
        flits = []
        for row in range(ROWS):
            if not (full or self.dirty[die][row]):
                continue
            current = self.state[row]
            if full:
                mask = (1 << WORDS_PER_ROW) - 1
            else:
                mask = sum(1 << k for k in range(WORDS_PER_ROW)
                           if current[k] != self.shadow[die][row][k])
            flits.append(delta_flit(row, mask, current))
            self.shadow[die][row] = list(current)
            self.dirty[die][row] = False
        self.shadow_valid[die] = True
        return full, flits

    def chunk(self, header, header_index, body):
        state_count = min(bits(header, 4, 6), MAX_STATE_FLITS)
        draw_count = bits(header, 10, 12)
        tag = bits(header, 32, 32)
        box = [bits(body[0], 32 * i, 32) for i in range(6)]
        state_flits = body[1:1 + state_count]
        draw_flits = body[1 + state_count:]

        for flit in state_flits:
            self.write_state(flit)

        bounds, screen, die_mask = route(self.matrix, self.near, self.owner_map, box,
                                         self.use_center_guard, self.use_guard_band)
        if not self.link_up:
            die_mask &= 1 << self.die_id

        seq = self.next_seq % 256
        self.next_seq += 1
        record = ChunkRecord(seq, header_index, tag, draw_count, state_count, die_mask,
                             die_mask_to_queue_mask(die_mask, self.die_id), bounds.all_class,
                             screen.visible, screen, bounds)

        for die in range(DIES):
            if not die_mask >> die & 1:
                continue
            full, deltas = self.walk(die)
            record.delta_count[die] = len(deltas)
            record.full[die] = full
            self.output[die].append(output_header(full, bounds.all_class, seq, len(deltas),
                                                  draw_count, tag, screen, bounds.lo[2],
                                                  bounds.hi[2]))
            self.output[die].extend(deltas)
            self.output[die].extend(draw_flits)

        self.chunks.append(record)
        return record


# files

GENERATED_LINE = "// generated by model/make_cases.py from model/wdrr_model.py, do not edit"


def read_hex(path):
    words = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.split("//")[0].strip()
            if not text:
                continue
            if text.startswith("@"):
                raise ValueError("%s:%d: addresses are not supported" % (path, number))
            words.append(int(text, 16))
    return words


def write_hex(path, words, digits, comment=GENERATED_LINE):
    with open(path, "w") as stream:
        stream.write(comment + "\n")
        for word in words:
            stream.write("%0*x\n" % (digits, word))


def write_results(directory, router, stimulus_count, comment=GENERATED_LINE):
    os.makedirs(directory, exist_ok=True)
    for die in range(DIES):
        write_hex(os.path.join(directory, "die%d.hex" % die), router.output[die], 64, comment)
    write_hex(os.path.join(directory, "chunks.hex"), [c.pack() for c in router.chunks], 64,
              comment)
    counts = [stimulus_count] + [len(router.output[die]) for die in range(DIES)]
    counts.append(len(router.chunks))
    write_hex(os.path.join(directory, "counts.hex"), counts, 8, comment)
    with open(os.path.join(directory, "chunks.txt"), "w") as stream:
        stream.write(comment.replace("//", "#", 1) + "\n")
        stream.write("# " + CHUNK_TEXT_TITLE + "\n")
        for record in router.chunks:
            stream.write(record.text() + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run the Wimberley-DRR reference model on a command stream.")
    parser.add_argument("stimulus", help="command flits, one 256-bit hex word per line")
    parser.add_argument("--die-id", type=int, default=0, choices=range(DIES))
    parser.add_argument("--out", help="write die0.hex to die3.hex, chunks.hex, counts.hex "
                                      "and chunks.txt into this directory")
    parser.add_argument("--trace", action="store_true", help="print one line per chunk")
    arguments = parser.parse_args(argv)

    stimulus = read_hex(arguments.stimulus)
    router = Router(arguments.die_id)
    router.feed_all(stimulus)
    if router.packet is not None:
        print("warning: the stream ends inside a packet, which is left out", file=sys.stderr)

    if arguments.trace:
        print(CHUNK_TEXT_TITLE)
        for record in router.chunks:
            print(record.text())
    if arguments.out:
        write_results(arguments.out, router, len(stimulus),
                      "// written by model/wdrr_model.py from " + arguments.stimulus)
    print("%d flits, %d chunks, flits per die %s" % (
        len(stimulus), len(router.chunks), " ".join(str(len(o)) for o in router.output)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
