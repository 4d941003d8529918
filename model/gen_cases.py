#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench case files for every bench run
# ============================================================================

import argparse
import os
import random
import struct
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, REPOSITORY)

from model.spmv_model import (  # noqa: E402
    BANK_P, BANK_Q, BANK_R, BANK_X, KIND_CMD, LANES, LANE_ROWS, NZ_CAPACITY, OP_AXPY, OP_DOT, OP_SCALE, OP_SEND,
    RING_BROADCAST, RING_CONTROL, RING_ID, RING_READ, RING_RESPONSE, RING_STATUS, RING_STATUS_CLEAR, RING_WRITE,
    SETTLE_CYCLES, STIM_CHAIN, STIM_CHAIN_TIMED, STIM_CHECK_IDLE, STIM_CORE_RESET, STIM_CREDIT_MODE, STIM_ELEM,
    STIM_ELEM_RAW, STIM_END, STIM_IDLE, STIM_LOOPBACK, STIM_MARK, STIM_RING, STIM_RING_RESET, STIM_WAIT_CHAIN,
    STIM_WAIT_OUT, STIM_WAIT_RING, TILE_ROWS, Stimulus,
    axpy_element, clear_element, cmd_element, col_element, dot_element, element, fence_element, load_element,
    nz_element, ring_frame, scale_element, send_element, stim_word, vrd_element, vwr_element, x_element,
)

DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

POS_INF = 0x7F800000
NEG_INF = 0xFF800000
QNAN = 0x7FC00000
MAX_FINITE = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
NEG_ZERO = 0x80000000

# Latencies of an idle tile from elem_in to the first output (Beaune-SPMV Specification, section 2.6)
FENCE_CYCLES       = 6
VRD_BANK_CYCLES    = 9
VRD_Q_CYCLES       = 20
X_FENCE_CYCLES     = 22
DOT_CYCLES         = 296
CLEAR_FENCE_CYCLES = 270
SCALE_FENCE_CYCLES = 276
AXPY_FENCE_CYCLES  = 531


def f32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_value(rng, low=-6, high=6):
    return (rng.getrandbits(1) << 31) | ((127 + rng.randint(low, high)) << 23) | rng.getrandbits(23)


def power_of_two(exponent, rng=None):
    mantissa = rng.getrandbits(23) if rng else 0
    sign = rng.getrandbits(1) if rng else 0
    return (sign << 31) | ((127 + exponent) << 23) | mantissa


def pack(sign, exponent, significand):
    # significand in [2^23, 2^24) stands for significand * 2^(exponent - 23)
    biased = max(1, min(254, exponent + 127))
    return (sign << 31) | (biased << 23) | (significand & 0x7FFFFF)


def random_normal(rng, low, high):
    low = max(-126, min(127, low))
    high = max(low, min(127, high))
    return random_value(rng, low, high)


def exponent_of(bits):
    return ((bits >> 23) & 0xFF) - 127


def is_normal(bits):
    return 0 < (bits >> 23) & 0xFF < 0xFF


def nudge(bits, ulps):
    # a few units in the last place away, same sign
    magnitude = max(0x00800000, min(0x7F7FFFFF, (bits & 0x7FFFFFFF) + ulps))
    return (bits & 0x80000000) | magnitude


# ============================================================================
# Sparse block in lane storage order
# ============================================================================

class Block:
    def __init__(self):
        self.storage = [[] for _ in range(LANES)]
        self.columns = {}

    def add(self, lane, column, entries):
        start = len(self.storage[lane])
        for k, (row, value) in enumerate(entries):
            self.storage[lane].append((row, value, int(k == len(entries) - 1)))
        if len(self.storage[lane]) > NZ_CAPACITY:
            raise ValueError("lane %d holds more than %d nonzeros" % (lane, NZ_CAPACITY))
        self.columns[(lane, column)] = (start % NZ_CAPACITY, len(entries))


def random_block(rng, count, columns, lane_rows, low=-6, high=6):
    while True:
        positions = rng.sample(range(columns * 4 * lane_rows), count)
        lane_counts = [0] * LANES
        for position in positions:
            lane_counts[(position // columns) % LANES] += 1
        if max(lane_counts) <= NZ_CAPACITY:
            break

    # column-major per lane, rows increasing within a column
    entries = {}
    for position in positions:
        row, column = divmod(position, columns)
        entries.setdefault((row % LANES, column), []).append(row // LANES)
    block = Block()
    for column in range(columns):
        for lane in range(LANES):
            rows = sorted(entries.get((lane, column), []))
            block.add(lane, column, [(row, random_value(rng, low, high)) for row in rows])
    return block


# ============================================================================
# Case builder (stimulus words replayed through the model as they are made)
# ============================================================================

class Case:
    def __init__(self, name, seed):
        self.name = name
        self.rng = random.Random(seed)
        self.stimulus = Stimulus()
        self.words = []

    @property
    def tile(self):
        return self.stimulus.tile

    def op(self, word):
        self.words.append(word)
        self.stimulus.apply(word)

    # elements
    def elem(self, word):
        self.op(stim_word(STIM_ELEM, word))

    def raw(self, word):
        self.op(stim_word(STIM_ELEM_RAW, word))

    def x(self, column, value, ignored=0):
        self.elem(x_element(column, value, ignored))

    def vwr(self, bank, index, value, ignored=0):
        self.elem(vwr_element(bank, index, value, ignored))

    def vrd(self, bank, index, ignored=0, data=0):
        self.elem(vrd_element(bank, index, ignored, data))

    def clear(self):
        self.elem(clear_element())

    def load(self):
        self.elem(load_element())

    def axpy(self, scalar, a, b, destination, clear=0):
        self.elem(axpy_element(scalar, a, b, destination, clear))

    def scale(self, scalar, a, destination, clear=0, ignored=0):
        self.elem(scale_element(scalar, a, destination, clear, ignored))

    def send(self, bank):
        self.elem(send_element(bank))

    def dot(self, tag, a, b, count=None, clear=0):
        if count is None:
            count = self.tile.counted
        self.elem(dot_element(tag, a, b, count, clear))

    def fence(self, count=None, operands=0):
        if count is None:
            count = self.tile.counted
        self.elem(fence_element(count, operands))

    # other ports
    def chain(self, tag, value, timed=False):
        self.op(stim_word(STIM_CHAIN_TIMED if timed else STIM_CHAIN, (tag << 32) | value))

    def ring(self, op, hop, address, data, gap=0, count=4, in_reset=0):
        self.op(stim_word(STIM_RING, (in_reset << 44) | ((count & 3) << 40) | (gap << 32)
                          | ring_frame(op, hop, address, data)))

    def ring_access(self, op, address, data=0, gap=0):
        self.ring(op, 0, address, data, gap)
        self.wait_ring()

    # waits and bench controls
    def wait_out(self, count=None):
        self.op(stim_word(STIM_WAIT_OUT, len(self.tile.out) if count is None else count))

    def wait_chain(self, count=None):
        self.op(stim_word(STIM_WAIT_CHAIN, len(self.tile.chain) if count is None else count))

    def wait_ring(self, count=None):
        self.op(stim_word(STIM_WAIT_RING, len(self.tile.ring) if count is None else count))

    def idle(self, cycles):
        self.op(stim_word(STIM_IDLE, cycles))

    def mark(self, number, count=0, latency=0):
        # A timed element must find the tile idle and the elem_in pins free of the element before it.
        # With a latency, count is the number of elements sent back to back ahead of the timed one.
        if latency and self.words[-1] >> 60 not in (STIM_IDLE, STIM_WAIT_OUT, STIM_WAIT_CHAIN):
            raise ValueError("MARK %d times an element that does not follow an idle time or a wait" % number)
        self.op(stim_word(STIM_MARK, (latency << 32) | (count << 16) | number))

    def core_reset(self, cycles, offset=0, ring_edge=0, skew=0):
        self.op(stim_word(STIM_CORE_RESET, ((skew & 0xF) << 36) | (ring_edge << 32) | (offset << 16) | cycles))

    def ring_reset(self, cycles, offset=0, background=0):
        self.op(stim_word(STIM_RING_RESET, (background << 40) | (offset << 16) | cycles))

    def credit_mode(self, slots=8, hold=0, release=0):
        self.op(stim_word(STIM_CREDIT_MODE, (release << 9) | (hold << 8) | slots))

    def loopback(self, entries):
        self.op(stim_word(STIM_LOOPBACK, entries))

    def check_idle(self):
        self.op(stim_word(STIM_CHECK_IDLE))

    def end(self):
        self.op(stim_word(STIM_END))

    # composite steps
    def load_block(self, block, columns):
        self.load()
        for n in range(max(len(entries) for entries in block.storage)):
            for lane in range(LANES):
                if n < len(block.storage[lane]):
                    row, value, end = block.storage[lane][n]
                    self.elem(nz_element(lane, row, value, end))
        for column in columns:
            for lane in range(LANES):
                start, length = block.columns.get((lane, column), (0, 0))
                self.elem(col_element(lane, column, start, length))

        # the model must hold the block as planned
        for lane in range(LANES):
            for n, (row, value, end) in enumerate(block.storage[lane]):
                assert self.tile.nonzero[lane][n] == (value, row, end)

    def fill_bank(self, bank, values):
        for index, value in enumerate(values):
            self.vwr(bank, index, value)

    def settle(self):
        self.idle(SETTLE_CYCLES)

    def dot_done(self, bank=BANK_X):
        # a VRD waits for the DOT ahead of it, and its local total reaches the chain adder soon after
        self.vrd(bank, 0)
        self.wait_out()
        self.idle(100)

    def probe_head(self, tag, upstream):
        # one chain result either way: the local total alone at a head, the pair sum elsewhere
        chained = len(self.tile.chain)
        self.dot(tag, BANK_Q, BANK_Q)
        if len(self.tile.chain) > chained:
            local = self.tile.chain[-1] & 0xFFFFFFFF
        else:
            local = self.tile.local_total_waiting(tag)

        # a partial of the local total's size, so that the two outcomes differ
        if local & 0x7FFFFFFF and (local >> 23) & 0xFF not in (0, 0xFF):
            upstream = local
        self.dot_done(BANK_Q)
        self.chain(tag, upstream)
        self.wait_chain()
        self.idle(50)


# ============================================================================
# Runs
# ============================================================================

def run_workload():
    case = Case("workload", 0x5701)
    rng = case.rng
    block = random_block(rng, 1800, 256, LANE_ROWS)

    case.load_block(block, range(256))
    case.clear()
    case.fence(0)
    case.wait_out()

    # measured stream
    case.mark(1)
    for _ in range(4):
        for column in range(256):
            case.x(column, random_value(rng))
    case.fence(1024)
    case.wait_out()
    case.mark(2)

    for row in range(TILE_ROWS):
        case.vrd(BANK_Q, row)
    case.wait_out()

    lane_passes(case, block)
    case.end()
    return case


# ============================================================================
# Lane work beyond SpMV (workload run)
# ============================================================================

NEAR_ONE = 0x3F800001


def cancellation_pair(rng, lane_row):
    # With s = 1 + 2^-23 the exact product s*a holds 48 significant bits, and b removes its upper
    # part, so the leading one of fma(s, a, b) falls at every depth of the FMA window in every lane.
    top = 1 << 23
    depth = lane_row % 47
    style = (lane_row // 47) % 6
    if depth <= 22 or style == 4:
        difference = 0
        low = rng.randrange(1 << depth, 1 << (depth + 1)) if depth <= 22 else rng.randrange(top)
    else:
        difference = 1 << (depth - 23)
        if style in (2, 3):
            difference = -difference
        if max(0, difference - 1) > min(top - 1, top - 2 + difference):
            difference = -difference
        low = rng.randint(max(0, difference - 1), min(top - 1, top - 2 + difference))
    sign = rng.getrandbits(1)
    exponent = rng.randint(-40, 40)
    a = pack(sign, exponent, top + low)
    b = pack(sign ^ (style != 5), exponent, top + low + 1 - difference)
    return a, b


def rounding_pair(rng, lane_row):
    # b against a at every alignment distance, exact ties, near ties, exact zeros and far operands
    kind = lane_row % 8
    sign = rng.getrandbits(1)
    other = rng.getrandbits(1)
    exponent = rng.randint(-60, 60)
    significand = (1 << 23) | rng.getrandbits(23)
    if kind == 0:
        distance = (lane_row // 8) % 64 - 12
        b_exponent, b_significand = exponent - distance, (1 << 23) | rng.getrandbits(23)
    elif kind == 1:
        b_exponent, b_significand = exponent - 24, 1 << 23
    elif kind == 2:
        b_exponent, b_significand = exponent - 24, (1 << 23) | (1 << rng.randrange(23))
    elif kind == 3:
        b_exponent, b_significand, other = exponent, significand, sign ^ 1
    elif kind == 4:
        delta = rng.randint(1, 1 << rng.randrange(23))
        b_significand = max(1 << 23, min((2 << 23) - 1, significand ^ delta))
        b_exponent, other = exponent, sign ^ 1
    elif kind == 5:
        b_exponent, b_significand = exponent - 25 - rng.randrange(2), (1 << 23) | (rng.getrandbits(1) << 22)
    elif kind == 6:
        distance = rng.choice([-70, -30, 26, 48, 60, 75, 98, 99, 100, 101, 140])
        exponent = rng.randint(max(-126, -126 + distance), min(127, 127 + distance))
        b_exponent, b_significand = exponent - distance, (1 << 23) | rng.getrandbits(23)
    else:
        exponent = -126 + rng.randrange(3)
        b_exponent, b_significand, other = exponent, significand - rng.randint(-3, 3), sign ^ rng.getrandbits(1)
    return pack(sign, exponent, significand), pack(other, b_exponent, b_significand)


def dot_values(rng, number):
    # 16 values, [lane][partial], each the only nonzero of its partial in a DOT against 1.0
    style = number % 6
    base = rng.randint(-90, 90)
    values = [[random_normal(rng, base - 40, base) for _ in range(4)] for _ in range(LANES)]
    if style == 0:
        for lane in range(LANES):
            for j in range(4):
                if rng.randrange(8) == 0:
                    values[lane][j] = rng.choice([0, NEG_ZERO])
    elif style == 1:
        offsets = [rng.choice([0, 8, 23, 24, 25, 31, 32, 33, 40, 60]) for _ in range(LANES)]
        values = [[random_normal(rng, base - offsets[lane] - 3, base - offsets[lane]) for _ in range(4)]
                  for lane in range(LANES)]
    elif style == 2:
        for lane in (1, 3):
            values[lane] = [value ^ 0x80000000 for value in values[lane - 1]]
            values[lane][rng.randrange(4)] = nudge(values[lane][0], rng.randint(-9, 9))
    elif style == 3:
        for lane in range(LANES):
            for j in (1, 3):
                values[lane][j] = nudge(values[lane][j - 1] ^ 0x80000000, rng.randint(-20, 20))
    elif style == 4:
        for lane in range(LANES):
            for j in (1, 3):
                head = values[lane][j - 1]
                values[lane][j] = pack(rng.getrandbits(1), exponent_of(head) - 24, 1 << 23)
    else:
        high = rng.getrandbits(1)
        for lane in range(LANES):
            for j in range(4):
                exponent = rng.randint(120, 127) if high else rng.randint(-126, -118)
                values[lane][j] = pack(rng.getrandbits(1), exponent, (1 << 23) | rng.getrandbits(23))
    return values


def zero_values(pattern):
    # two partials whose sum underflows to -0 (pair bit 1) or to +0 (pair bit 0), low and high pair
    # of each lane, so the merges and the adder tree meet signed zeros
    low, high = pack(1, -126, 0xC00000), pack(0, -126, 0x800000)
    values = []
    for lane in range(LANES):
        values.append([])
        for negative in pattern[lane]:
            flip = 0 if negative else 0x80000000
            values[lane] += [low ^ flip, high ^ flip]
    return values


ZERO_PATTERNS = [
    ((1, 1), (1, 1), (0, 0), (0, 0)),
    ((0, 0), (0, 0), (1, 1), (1, 1)),
    ((1, 1), (0, 0), (1, 1), (0, 0)),
    ((0, 0), (1, 1), (0, 0), (1, 1)),
    ((1, 0), (0, 1), (1, 1), (1, 0)),
    ((1, 1), (1, 1), (1, 1), (1, 1)),
]


def upstream_for(rng, number, local):
    # partials that cancel the local total, lie far from it or halve its last place
    kind = number % 5
    if not is_normal(local) or kind == 0:
        return random_normal(rng, -20, 20) if not is_normal(local) else \
            random_normal(rng, exponent_of(local) - 40, min(127, exponent_of(local) + 40))
    if kind == 1:
        return nudge(local ^ 0x80000000, rng.randint(-300, 300))
    if kind == 2:
        return rng.choice([0, NEG_ZERO])
    if kind == 3:
        distance = rng.choice([-70, -40, -33, -32, 32, 33, 40, 70])
        return pack(rng.getrandbits(1), max(-126, min(127, exponent_of(local) - distance)),
                    (1 << 23) | rng.getrandbits(23))
    return pack(rng.getrandbits(1), exponent_of(local) - 24, 1 << 23)


def lane_passes(case, block):
    rng = case.rng
    tile = case.tile

    def fill_pairs(maker):
        pairs = [maker(rng, row // LANES) for row in range(TILE_ROWS)]
        case.fill_bank(BANK_R, [a for a, _ in pairs])
        case.fill_bank(BANK_P, [b for _, b in pairs])

    # FMA normalization at every depth, then rounding and alignment
    fill_pairs(cancellation_pair)
    case.axpy(NEAR_ONE, BANK_R, BANK_P, BANK_X)
    case.send(BANK_X)
    fill_pairs(rounding_pair)
    case.axpy(f32(1.0), BANK_R, BANK_P, BANK_X)
    case.send(BANK_X)
    case.wait_out()

    # passes and DOTs that read q, the last one clearing it
    def reduce(tag, a, b, clear=0):
        case.dot(tag, a, b, clear=clear)
        case.chain(tag, upstream_for(rng, tag, tile.local_total_waiting(tag)))
        case.wait_chain()

    reduce(1, BANK_Q, BANK_R)
    reduce(2, BANK_P, BANK_Q)
    case.scale(f32(0.5), BANK_Q, BANK_P)
    case.axpy(f32(-1.5), BANK_P, BANK_Q, BANK_R)
    case.axpy(f32(0.75), BANK_Q, BANK_X, BANK_X, clear=1)
    for row in rng.sample(range(TILE_ROWS), 16):
        for bank in (BANK_Q, BANK_X, BANK_R, BANK_P):
            case.vrd(bank, row)
    for column in range(0, 256, 3):
        case.x(column, random_value(rng))
    reduce(3, BANK_Q, BANK_Q, clear=1)
    for row in rng.sample(range(TILE_ROWS), 16):
        case.vrd(BANK_Q, row)
    case.scale(f32(-2.0), BANK_R, BANK_R)
    case.axpy(f32(0.25), BANK_P, BANK_R, BANK_P)
    case.send(BANK_P)
    case.wait_out()

    # adder tree and chain adder: x holds one nonzero per partial, r holds 1.0 there
    case.scale(0, BANK_R, BANK_X)
    case.scale(0, BANK_R, BANK_R)
    for row in range(16):
        case.vwr(BANK_R, row, f32(1.0))
    for number in range(60):
        values = dot_values(rng, number)
        for lane in range(LANES):
            for j in range(4):
                case.vwr(BANK_X, 4 * j + lane, values[lane][j])
        tag = number % 16
        case.dot(tag, BANK_X, BANK_R)
        case.chain(tag, upstream_for(rng, number, tile.local_total_waiting(tag)))
        case.wait_chain()

    # signed zeros, with a -0 partial so that the sign of the local total shows
    for number, pattern in enumerate(ZERO_PATTERNS + ZERO_PATTERNS[-1:]):
        values = zero_values(pattern)
        for lane in range(LANES):
            for j in range(4):
                case.vwr(BANK_X, 4 * j + lane, values[lane][j])
        case.dot(number, BANK_X, BANK_R)
        case.chain(number, 0 if number == len(ZERO_PATTERNS) else NEG_ZERO)
        case.wait_chain()

    # special operands against every special addend, then special scalars
    specials = [0, NEG_ZERO, POS_INF, NEG_INF, QNAN, 0x7F800001, 0xFFC12345, 0x00000123, 0x80000001,
                MAX_FINITE, MIN_NORMAL, f32(1.0), f32(-1.0)]
    for index in range(len(specials) ** 2):
        case.vwr(BANK_R, index, specials[index // len(specials)])
        case.vwr(BANK_P, index, specials[index % len(specials)])
    case.axpy(f32(1.5), BANK_R, BANK_P, BANK_X)
    case.send(BANK_X)
    for scalar in (QNAN, POS_INF, NEG_INF, NEG_ZERO, 0x00000123, MAX_FINITE):
        case.axpy(scalar, BANK_R, BANK_P, BANK_X)
        for k in range(len(specials)):
            case.vrd(BANK_X, len(specials) * k + rng.choice([0, 2, 11]))
    case.wait_out()

    # VRD of q right behind an X of its row, then X elements of special values
    case.clear()
    columns = [column for column in range(256)
               if any(block.columns[(lane, column)][1] for lane in range(LANES))]
    for column in rng.sample(columns, 24):
        lane = rng.choice([lane for lane in range(LANES) if block.columns[(lane, column)][1]])
        start, length = block.columns[(lane, column)]
        row = block.storage[lane][start + length - 1][0]
        case.x(column, random_value(rng))
        case.vrd(BANK_Q, 4 * row + lane)
    touched = set()
    for column, value in zip(rng.sample(columns, 6), (QNAN, POS_INF, 0x00000123, NEG_ZERO, 0x7F800001, 0)):
        case.x(column, value)
        for lane in range(LANES):
            start, length = block.columns[(lane, column)]
            touched |= {4 * block.storage[lane][n][0] + lane for n in range(start, start + length)}
    for row in sorted(touched):
        case.vrd(BANK_Q, row)
    case.fence()
    case.wait_out()

    # 64 X elements at once on the longest column, more than a staging queue holds
    _, column = max(block.columns, key=lambda key: block.columns[key][1])
    for _ in range(64):
        case.x(column, random_value(rng, -2, 2))
    case.fence()
    case.wait_out()
    for lane in range(LANES):
        start, length = block.columns[(lane, column)]
        for n in range(start, start + length):
            case.vrd(BANK_Q, 4 * block.storage[lane][n][0] + lane)
    case.wait_out()

    # DOT ahead of its last X elements, and X elements of the next pass behind it
    for column in range(200):
        case.x(column, random_value(rng))
    case.dot(4, BANK_Q, BANK_Q, 256, clear=1)
    for column in range(200, 256):
        case.x(column, random_value(rng))
    for column in range(64):
        case.x(column, random_value(rng))
    case.chain(4, random_value(rng, 10, 20))
    case.wait_chain()
    case.fence()
    case.wait_out()
    for row in range(0, TILE_ROWS, 5):
        case.vrd(BANK_Q, row)
    case.wait_out()

    # LOAD of a second block with long columns, one of them the whole store, and q sent through x
    long_block = Block()
    for lane in range(LANES):
        lengths = [17, 34, 68, 136, 257]
        rng.shuffle(lengths)
        for column, length in enumerate(lengths):
            long_block.add(lane, column, [(rng.randrange(LANE_ROWS), random_value(rng)) for _ in range(length)])
        long_block.columns[(lane, 5)] = (0, NZ_CAPACITY)
    case.load_block(long_block, range(6))
    case.clear()
    for column in range(6):
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()
    case.scale(f32(1.0), BANK_Q, BANK_X)
    case.send(BANK_X)
    case.wait_out()

    # core reset in the middle of a DOT, then a DOT from fresh partials
    case.scale(0, BANK_Q, BANK_R)
    case.scale(0, BANK_Q, BANK_X)
    for row in range(16):
        case.vwr(BANK_R, row, f32(1.0))
        case.vwr(BANK_X, row, random_value(rng))
    case.settle()
    case.dot(5, BANK_X, BANK_R)
    case.idle(40)
    case.core_reset(4)
    case.idle(300)
    reduce(6, BANK_X, BANK_R)
    case.fence()
    case.wait_out()

    # the reset returned every load pointer to 0, so 512 nonzeros fit in a lane and the next one
    # overflows, one lane at a time because the lanes share the status bit
    for lane in range(LANES):
        for n in range(NZ_CAPACITY + 1):
            case.elem(nz_element(lane, rng.randrange(LANE_ROWS), random_value(rng)))
        case.fence()
        case.wait_out()
        assert tile.out[-1] & 0x1F == 0x02
        case.ring_access(RING_WRITE, RING_STATUS_CLEAR, 0x02)
        case.idle(200)


def loop_block(rng):
    block = Block()
    for lane in range(LANES):
        def values(rows):
            return [(row, random_value(rng)) for row in rows]

        # loop figure: one row in every X, then one distinct row in each X
        block.add(lane, 0, values([0]))
        for column in range(LOOP_DISTINCT, LOOP_DISTINCT + LOOP_COUNT):
            block.add(lane, column, values([column - LOOP_DISTINCT + 128]))

        # one row many times in one column
        block.add(lane, 1, values([1] * 24))

        # two rows of one sum word
        block.add(lane, 2, values([2, 3] * 8))
        block.add(lane, 3, values([4, 5, 4, 5, 6, 7, 6, 7]))
        block.add(lane, 4, values([8, 8, 9]))

        # repeated row at distance 1 to 8 nonzeros
        for distance in range(1, 9):
            others = rng.sample(range(40, 48), distance - 1)
            block.add(lane, 4 + distance, values([24 + distance] + others + [24 + distance]))

        block.add(lane, 13, values([rng.randrange(48) for _ in range(10)]))

        # the same row at the end of one column and the start of the next
        block.add(lane, 14, values([11, 12, 20]))
        block.add(lane, 15, values([20, 21, 20]))

        # empty in every lane, in some lanes, and at the end of a pass in one lane
        empty = {16: range(4), 17: range(4), 18: (0, 3), 29: (1, 3), 30: (0,), 31: (2,)}
        for column in range(16, 32):
            if lane in empty.get(column, ()):
                continue
            if column in empty:
                count = rng.randint(1, 6)
            else:
                count = rng.randint(0, 6)
            block.add(lane, column, values([rng.randrange(48) for _ in range(count)]))
    return block


LOOP_COUNT = 64
LOOP_DISTINCT = 64


def run_loop():
    case = Case("loop", 0x5702)
    rng = case.rng
    block = loop_block(rng)
    case.load_block(block, list(range(32)) + list(range(LOOP_DISTINCT, LOOP_DISTINCT + LOOP_COUNT)))
    case.clear()
    case.fence(0)
    case.wait_out()

    # accumulate loop: X elements on one row, then the same number on distinct rows
    case.mark(1, LOOP_COUNT)
    for _ in range(LOOP_COUNT):
        case.x(0, random_value(rng))
    case.fence()
    case.wait_out()
    case.mark(2)
    case.mark(3, LOOP_COUNT)
    for column in range(LOOP_DISTINCT, LOOP_DISTINCT + LOOP_COUNT):
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()
    case.mark(4)

    # one row 24 times in one column
    case.x(1, random_value(rng))
    case.fence()
    case.wait_out()

    # pass whose last column is empty in lane 2
    for column in range(32):
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()

    # pass whose last column is empty in lane 0
    columns = list(range(32))
    columns.remove(30)
    rng.shuffle(columns)
    for column in columns + [30]:
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()

    # back-to-back X elements on one column and across the shared row
    for column in [2, 2, 2, 14, 15, 14, 15, 4, 4, 1, 0, 0, 31, 31, 30]:
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()

    for row in list(range(4 * 48)) + list(range(4 * 128, 4 * (128 + LOOP_COUNT))):
        case.vrd(BANK_Q, row)
    case.wait_out()
    case.end()
    return case


def run_chain():
    case = Case("chain", 0x5703)
    rng = case.rng
    case.fill_bank(BANK_X, [random_value(rng, -3, 3) for _ in range(TILE_ROWS)])
    case.scale(f32(0.75), BANK_X, BANK_R)
    case.axpy(f32(-1.25), BANK_X, BANK_R, BANK_P)

    def upstream():
        return random_value(rng, 4, 8)

    # chain hop with the local total present
    case.dot(1, BANK_X, BANK_R)
    case.dot_done()
    case.chain(1, upstream(), timed=True)
    case.wait_chain()

    case.dot(15, BANK_P, BANK_P)
    case.dot_done()
    case.chain(15, upstream())
    case.wait_chain()

    # partial before the local total
    case.chain(2, upstream())
    case.idle(20)
    case.dot(2, BANK_R, BANK_P)
    case.wait_chain()

    # partial while the tile is idle
    case.idle(1000)
    case.chain(3, upstream())
    case.idle(1000)
    case.dot(3, BANK_X, BANK_P)
    case.wait_chain()

    # several slots held at once
    case.chain(7, upstream())
    case.chain(8, upstream())
    case.chain(9, upstream())
    case.dot(9, BANK_X, BANK_X)
    case.dot(8, BANK_R, BANK_R)
    case.dot(7, BANK_P, BANK_R)
    case.wait_chain()
    case.dot(10, BANK_X, BANK_R)
    case.dot(11, BANK_P, BANK_X)
    case.dot_done()
    case.chain(11, upstream())
    case.wait_chain()
    case.chain(10, upstream())
    case.wait_chain()

    # local total reused before it was forwarded
    case.dot(4, BANK_X, BANK_X)
    case.dot_done()
    case.dot(4, BANK_P, BANK_P)
    case.dot_done()
    case.chain(4, upstream())
    case.wait_chain()

    # upstream partial reused
    case.chain(5, upstream())
    case.idle(10)
    case.chain(5, upstream())
    case.idle(10)
    case.dot(5, BANK_R, BANK_R)
    case.wait_chain()

    # status through the fence and the ring
    case.fence()
    case.wait_out()
    case.idle(100)
    case.ring_access(RING_READ, RING_STATUS)
    case.ring_access(RING_WRITE, RING_STATUS_CLEAR, 0x04)
    case.idle(200)
    case.ring_access(RING_READ, RING_STATUS)
    case.ring_access(RING_WRITE, RING_STATUS_CLEAR, 0x08)
    case.idle(200)
    case.fence()
    case.wait_out()

    # chain head
    case.ring_access(RING_WRITE, RING_CONTROL, 1)
    case.idle(200)
    case.dot(6, BANK_X, BANK_R)
    case.wait_chain()
    case.chain(6, upstream())
    case.idle(50)
    case.fence()
    case.wait_out()
    case.chain(13, upstream())
    case.idle(20)
    case.dot(13, BANK_R, BANK_P)
    case.wait_chain()

    # back to a middle tile, slots untouched by the head
    case.ring_access(RING_WRITE, RING_CONTROL, 0)
    case.idle(200)
    case.dot(0, BANK_X, BANK_P)
    case.dot_done()
    case.chain(0, upstream())
    case.wait_chain()
    case.chain(13, upstream())
    case.idle(20)
    case.dot(13, BANK_P, BANK_P)
    case.wait_chain()

    # a local total held under the tag of the last upstream partial, while another total arrives
    case.dot(14, BANK_X, BANK_R)
    case.dot_done()
    case.chain(14, upstream())
    case.wait_chain()
    case.dot(14, BANK_P, BANK_X)
    case.dot_done()
    case.dot(12, BANK_R, BANK_X)
    case.dot_done()
    case.chain(14, upstream())
    case.wait_chain()
    case.chain(12, upstream())
    case.wait_chain()
    case.fence()
    case.wait_out()
    case.end()
    return case


def run_cg():
    case = Case("cg", 0x5704)
    rng = case.rng
    tile = case.tile
    columns = 64
    block = random_block(rng, 320, columns, LANE_ROWS, -3, 0)
    case.load_block(block, range(columns))

    # x0, r0 and p0 = r0
    residual = [random_value(rng, -2, 2) for _ in range(TILE_ROWS)]
    case.fill_bank(BANK_X, [random_value(rng, -4, 0) for _ in range(TILE_ROWS)])
    case.fill_bank(BANK_R, residual)
    case.fill_bank(BANK_P, residual)

    def reduce(tag, a, b, count=0, before=None, total=None):
        # upstream partial from the tiles above, so that the chain total is positive
        case.dot(tag, a, b, count)
        for column in before or []:
            case.x(column, tile.bank[BANK_P][column])
        local = value_of(tile.local_total_waiting(tag))
        case.chain(tag, f32(abs(local) * 3.0 + 1.0 if total is None else total - local))
        case.wait_chain()
        return value_of(tile.chain[-1] & 0xFFFFFFFF)

    # r.r
    residual_norm = reduce(2, BANK_R, BANK_R)

    # q = A p, its DOT p.q ahead of the last 16 X elements, the whole p.q near 1.25 r.r
    case.clear()
    for column in range(48):
        case.x(column, tile.bank[BANK_P][column])
    curvature = reduce(3, BANK_P, BANK_Q, 64, range(48, 64), 1.25 * residual_norm)

    alpha = f32(residual_norm / curvature)
    case.axpy(alpha, BANK_P, BANK_X, BANK_X)
    case.axpy(alpha ^ 0x80000000, BANK_Q, BANK_R, BANK_R, clear=1)

    # r.r of the new residual, then p = r + beta p
    new_norm = reduce(4, BANK_R, BANK_R)
    beta = f32(new_norm / residual_norm)
    case.scale(beta, BANK_P, BANK_P)
    case.axpy(f32(1.0), BANK_R, BANK_P, BANK_P)

    # next SpMV into the q that the residual update cleared
    for column in range(columns):
        case.x(column, tile.bank[BANK_P][column])
    case.fence()
    case.wait_out()

    for bank in (BANK_X, BANK_R, BANK_P, BANK_Q):
        for index in sorted(rng.sample(range(TILE_ROWS), 64)):
            case.vrd(bank, index)
    case.wait_out()
    case.send(BANK_P)
    case.wait_out()
    case.end()
    return case


SPECIALS = [
    (240, POS_INF), (240, NEG_INF), (241, POS_INF), (241, f32(1.0)),
    (242, QNAN), (242, f32(1.0)), (243, 0x00000001), (243, NEG_ZERO),
    (244, MAX_FINITE), (244, MAX_FINITE), (245, MIN_NORMAL), (245, MIN_NORMAL | 0x80000000),
    (246, 0xFFFFFFFF), (246, 0x7F800001), (247, 0xFF7FFFFF), (247, 0x00000000),
]


def run_limits():
    case = Case("limits", 0x5705)
    rng = case.rng
    tile = case.tile
    case.fence()
    case.wait_out()

    # nonzero store at capacity in every lane
    storage = []
    for lane in range(LANES):
        entries = [(rng.randrange(240), random_value(rng)) for _ in range(480)]
        entries += [SPECIALS[(k + 3 * lane) % 16] for k in range(16)]
        entries += [(248 + k // 2, power_of_two(100, rng)) for k in range(8)]
        entries += [(252 + k // 2, power_of_two(-100, rng)) for k in range(8)]
        storage.append(entries)
    case.load()
    for n in range(NZ_CAPACITY):
        for lane in range(LANES):
            row, value = storage[lane][n]
            case.elem(nz_element(lane, row, value, rng.getrandbits(1), rng.getrandbits(2)))

    # over capacity
    for lane in (0, 1, 2, 3, 0):
        case.elem(nz_element(lane, 0, f32(1000.0 + lane), 1))
    case.fence()
    case.wait_out()

    # columns over the full store, its end, the specials and the extremes
    for lane in range(LANES):
        entries = {0: (0, 512), 1: (0, 0), 2: (500, 12), 3: (480, 16), 4: (496, 16), 14: (0, 3), 15: (479, 1)}
        for column in range(5, 14):
            length = rng.randint(1, 40)
            entries[column] = (rng.randint(0, 480 - length), length)
        for column, (start, length) in sorted(entries.items()):
            case.elem(col_element(lane, column, start, length, rng.getrandbits(3), rng.getrandbits(13)))
    case.clear()

    # products that underflow, overflow, or carry special values
    case.x(4, power_of_two(-70), rng.getrandbits(5))

    # DOT of large finite sums, then of sums gone to infinity
    case.dot(8, BANK_Q, BANK_Q)
    case.chain(8, f32(-3.0))
    case.wait_chain()
    case.x(4, power_of_two(40))
    case.dot(9, BANK_Q, BANK_Q)
    case.chain(9, f32(5.0))
    case.wait_chain()

    x_values = [
        (4, power_of_two(60)), (3, f32(1.0)),
        (5, POS_INF), (6, 0xFFC12345), (7, 0x00000123), (8, NEG_ZERO), (9, 0x80000001),
        (10, MAX_FINITE), (11, MIN_NORMAL), (12, f32(-2.5)), (13, 0x7F800001),
        (2, f32(1.75)), (1, f32(3.0)), (15, NEG_INF), (14, f32(1.0)), (0, f32(0.5)),
    ]
    for column, value in x_values:
        case.x(column, value, rng.getrandbits(5))
    case.fence()
    case.wait_out()
    for lane_row in list(range(240, 256)) + rng.sample(range(240), 8):
        for lane in range(LANES):
            case.vrd(BANK_Q, 4 * lane_row + lane)
    case.wait_out()
    case.scale(f32(1.0), BANK_Q, BANK_X)

    # LOAD restarts the pointer and the first nonzero is replaced
    case.load()
    case.elem(nz_element(0, 7, f32(-3.25), 0))
    case.x(14, f32(1.0))
    case.fence()
    case.wait_out()
    for lane_row in sorted({row for lane in range(LANES) for row, _ in storage[lane][0:3]} | {7}):
        for lane in range(LANES):
            case.vrd(BANK_Q, 4 * lane_row + lane)
    case.wait_out()
    case.idle(100)
    case.ring_access(RING_READ, RING_STATUS)
    case.ring_access(RING_WRITE, RING_STATUS_CLEAR, 0x1F)
    case.idle(200)

    # passes with special scalars and operands
    case.scale(f32(0.5), BANK_X, BANK_R)
    special_rows = [0, 1, 2, 3, 100, 205, 310, 415, 520, 625, 730, 835, 940, 1021, 1022, 1023]
    special_values = [POS_INF, NEG_INF, QNAN, 0x7F800001, 0x00000001, 0x807FFFFF, NEG_ZERO, 0,
                      MAX_FINITE, 0xFF7FFFFF, MIN_NORMAL, 0x80800000, f32(1.0), power_of_two(-126, rng),
                      power_of_two(127, rng), 0xFFC00000]
    for index, value in zip(special_rows, special_values):
        case.vwr(BANK_R, index, value)
    case.axpy(power_of_two(100), BANK_R, BANK_X, BANK_P)
    case.dot(5, BANK_R, BANK_X)
    case.chain(5, f32(1.0))
    case.wait_chain()
    case.scale(0x00000005, BANK_X, BANK_R)
    for index in special_rows + [4, 5, 6, 7]:
        case.vrd(BANK_R, index)
    case.axpy(MAX_FINITE, BANK_R, BANK_P, BANK_P)
    case.dot(6, BANK_P, BANK_P)
    case.chain(6, f32(2.0))
    case.wait_chain()
    case.scale(NEG_ZERO, BANK_X, BANK_R)
    for index in special_rows:
        case.vrd(BANK_R, index)
    case.send(BANK_P)
    case.scale(QNAN, BANK_X, BANK_R)
    case.vrd(BANK_R, 0)
    case.scale(POS_INF, BANK_X, BANK_R)
    for index in special_rows + rng.sample(range(TILE_ROWS), 16):
        case.vrd(BANK_R, index)
    case.wait_out()

    # unused kinds, opcodes and field values
    before = [tile.bank[bank][5] for bank in (BANK_X, BANK_R, BANK_P)]
    case.elem(element((6 << 13) | rng.getrandbits(13), rng.getrandbits(32)))
    case.elem(element((7 << 13) | rng.getrandbits(13), rng.getrandbits(32)))
    case.elem(element((6 << 13), 0))
    case.elem(element((7 << 13) | 0x1FFF, 0xFFFFFFFF))
    for opcode in (0, 8, 9, 12, 15):
        case.elem(cmd_element(opcode, rng.getrandbits(8), rng.getrandbits(32)))
    case.vwr(3, 5, f32(99.0))
    case.elem(axpy_element(f32(1.0), BANK_X, BANK_R, 3))
    case.elem(scale_element(f32(1.0), BANK_X, 3))
    case.elem(send_element(3))
    case.fence(0, 0xA5)
    case.wait_out()
    case.idle(100)
    case.ring_access(RING_READ, RING_STATUS)
    for bank in (BANK_X, BANK_R, BANK_P):
        case.vrd(bank, 5, 1, rng.getrandbits(32))
    case.wait_out()
    assert [tile.bank[bank][5] for bank in (BANK_X, BANK_R, BANK_P)] == before
    case.ring_access(RING_WRITE, RING_STATUS_CLEAR, 0x01)
    case.idle(200)

    # ignored operand and data bits on valid commands
    case.elem(cmd_element(1, 0xFF, 0xFFFFFFFF))
    case.elem(dot_element(12, BANK_Q, BANK_X, 0, 0, 0x7FFF))
    case.chain(12, f32(-1.0))
    case.wait_chain()
    case.elem(fence_element(0, 0x3C, 0xFFFF))
    case.wait_out()

    # element without a credit, while the SEND is held by router credits
    case.credit_mode(hold=1)
    case.elem(send_element(BANK_X, 0x3F))
    for index in range(8):
        case.vrd(BANK_X, 3 + 4 * index)
    case.raw(vwr_element(BANK_X, 3, f32(77.0)))
    case.credit_mode(release=1)
    case.wait_out()
    case.vrd(BANK_X, 3)
    case.fence()
    case.wait_out()
    case.end()
    return case


def small_block(rng, columns, lane_rows, count):
    block = Block()
    for column in range(columns):
        for lane in range(LANES):
            rows = sorted(rng.sample(range(lane_rows), rng.randint(0, count)))
            block.add(lane, column, [(row, random_value(rng)) for row in rows])
    return block


def run_order():
    case = Case("order", 0x5706)
    rng = case.rng
    tile = case.tile
    block = small_block(rng, 64, 32, 2)

    # spare nonzeros for the column replaced while queued
    spare = {}
    for lane in range(LANES):
        spare[lane] = len(block.storage[lane])
        block.storage[lane] += [(row, random_value(rng), 0) for row in (30, 31, 5)]
    case.load_block(block, range(64))
    case.clear()
    case.fence(0)
    case.wait_out()

    def spmv_pass(columns=range(64)):
        for column in columns:
            case.x(column, random_value(rng))

    def read_q():
        for row in range(4 * 32):
            case.vrd(BANK_Q, row)
        case.wait_out()

    # CLEAR followed at once by X elements
    spmv_pass()
    case.fence()
    case.wait_out()
    case.clear()
    spmv_pass()
    case.fence()
    case.wait_out()
    read_q()

    # X elements right behind vector passes that read and clear q
    case.axpy(f32(2.0), BANK_Q, BANK_Q, BANK_R, clear=1)
    spmv_pass()
    case.scale(f32(1.0), BANK_Q, BANK_X)
    spmv_pass(range(32))
    case.fence()
    case.wait_out()
    read_q()
    for bank in (BANK_R, BANK_X):
        for row in range(4 * 32):
            case.vrd(bank, row)
    case.wait_out()

    # VRD of q right behind an X of the same row
    for column in rng.sample(range(64), 12):
        lanes = [lane for lane in range(LANES) if block.columns[(lane, column)][1]]
        if not lanes:
            continue
        lane = rng.choice(lanes)
        start, length = block.columns[(lane, column)]
        row = block.storage[lane][start + length - 1][0]
        case.x(column, random_value(rng))
        case.vrd(BANK_Q, 4 * row + lane)
    case.fence()
    case.wait_out()

    # DOT ahead of its last X elements, then the next pass behind it
    case.clear()
    spmv_pass(range(40))
    case.dot(3, BANK_Q, BANK_Q, 64, clear=1)
    spmv_pass(range(40, 64))
    spmv_pass(range(16))
    case.chain(3, random_value(rng, 2, 4))
    case.wait_chain()
    case.fence()
    case.wait_out()
    read_q()

    # FENCE ahead of its last X elements
    spmv_pass(range(10))
    case.fence(64)
    spmv_pass(range(10, 64))
    case.wait_out()
    read_q()

    # FENCE of count 0 behind 150 X elements, which then count for the next closer
    spmv_pass()
    spmv_pass()
    spmv_pass(range(22))
    case.fence(0)
    case.wait_out()
    case.fence(150)
    case.wait_out()
    read_q()

    # COL for a queued column, then NZ loaded behind a walk
    column = 5
    case.clear()
    for _ in range(3):
        case.x(column, random_value(rng))
    for lane in range(LANES):
        case.elem(col_element(lane, column, spare[lane], 3))
    case.x(column, random_value(rng))
    case.elem(col_element(1, column, 0, 0))
    case.x(column, random_value(rng))
    case.x(6, random_value(rng))
    for lane in range(LANES):
        case.elem(nz_element(lane, 9, random_value(rng), 1))
        case.elem(col_element(lane, 6, 0, 0))
        case.elem(col_element(lane, 7, len(block.storage[lane]), 1))
    case.x(7, random_value(rng))
    case.fence()
    case.wait_out()
    read_q()

    # back-to-back VWR to one word and to one element, VRD after VWR
    for index in (8, 9, 10, 11):
        case.vwr(BANK_P, index, random_value(rng))
    case.vwr(BANK_P, 12, random_value(rng))
    case.vwr(BANK_P, 12, random_value(rng))
    for index in range(8, 13):
        case.vrd(BANK_P, index)
    case.vwr(BANK_P, 13, random_value(rng))
    case.vrd(BANK_P, 13)
    case.vwr(BANK_P, 13, random_value(rng))
    case.vrd(BANK_P, 13)
    case.vwr(BANK_R, 40, random_value(rng))
    case.vwr(BANK_R, 41, random_value(rng))
    case.axpy(f32(-0.5), BANK_R, BANK_X, BANK_P)
    for index in (40, 41, 42, 12):
        case.vrd(BANK_P, index)
    case.wait_out()
    assert tile.closer is None
    case.end()
    return case


def run_clear():
    case = Case("clear", 0x570C)
    rng = case.rng
    block = random_block(rng, 1800, 256, LANE_ROWS)

    # chain head, so that every DOT total leaves at once
    case.ring_access(RING_WRITE, RING_CONTROL, 1)
    case.load_block(block, range(256))
    for bank in (BANK_X, BANK_R, BANK_P):
        case.fill_bank(bank, [random_value(rng) for _ in range(TILE_ROWS)])

    def product():
        case.clear()
        for _ in range(60):
            case.x(rng.randrange(256), random_value(rng))
        case.fence(60)
        case.wait_out()

    def read_back(step):
        for row in range(0, TILE_ROWS, step):
            case.vrd(BANK_Q, row)
        for row in rng.sample(range(TILE_ROWS), 8):
            case.vrd(BANK_P, row)
            case.vrd(BANK_R, row)
        case.wait_out()

    # clear flag on passes that read no q: q keeps its products
    product()
    case.axpy(f32(1.0), BANK_X, BANK_R, BANK_P, clear=1)
    read_back(3)
    product()
    case.scale(f32(1.0), BANK_R, BANK_P, clear=1)
    read_back(3)
    product()
    case.dot(1, BANK_X, BANK_R, 0, clear=1)
    case.wait_chain()
    read_back(3)

    # q in the unused b field of SCALE, other banks, and two passes in a row
    product()
    case.scale(f32(-0.5), BANK_X, BANK_R, clear=1, ignored=0x3)
    case.axpy(f32(2.0), BANK_P, BANK_X, BANK_R, clear=1)
    case.dot(2, BANK_R, BANK_P, 0, clear=1)
    case.wait_chain()
    read_back(5)

    # passes that read q without the flag keep it, and with the flag clear it
    product()
    case.axpy(f32(0.5), BANK_X, BANK_Q, BANK_P)
    case.dot(3, BANK_Q, BANK_Q, 0)
    case.wait_chain()
    read_back(5)
    case.axpy(f32(1.0), BANK_Q, BANK_X, BANK_P, clear=1)
    read_back(5)
    product()
    case.scale(f32(1.0), BANK_Q, BANK_R, clear=1)
    read_back(7)
    product()
    case.dot(4, BANK_X, BANK_Q, 0, clear=1)
    case.wait_chain()
    read_back(7)
    case.fence(0)
    case.wait_out()
    case.end()
    return case


def run_loopback():
    case = Case("loopback", 0x5707)
    rng = case.rng
    block = random_block(rng, 400, 256, LANE_ROWS)
    case.load_block(block, range(256))
    case.fill_bank(BANK_P, [random_value(rng, -3, 3) for _ in range(TILE_ROWS)])
    case.clear()
    case.fence(0)
    case.wait_out()

    case.loopback(2)
    case.send(BANK_P)
    case.fence(1024)
    case.wait_out()
    case.loopback(0)

    rows = sorted({4 * row + lane for lane in range(LANES) for row, _, _ in block.storage[lane]})
    for row in rows[:256]:
        case.vrd(BANK_Q, row)
    case.wait_out()
    case.end()
    return case


def run_idle():
    case = Case("idle", 0x5708)
    rng = case.rng
    block = small_block(rng, 32, 16, 3)
    case.load_block(block, range(32))
    case.clear()
    case.fence(0)
    case.wait_out()

    # X elements far apart, so every lane goes idle between them
    for column in [rng.randrange(32) for _ in range(16)]:
        case.x(column, random_value(rng))
        case.idle(60)
    case.mark(10, latency=FENCE_CYCLES)
    case.fence()
    case.wait_out()

    # more isolated reads than router buffer slots, each timed
    case.vwr(BANK_X, 17, random_value(rng))
    case.idle(80)
    for k in range(12):
        case.mark(11 + k, latency=VRD_Q_CYCLES)
        case.vrd(BANK_Q, rng.randrange(64))
        case.idle(80)
    for k in range(4):
        case.mark(23 + k, latency=VRD_BANK_CYCLES)
        case.vrd(BANK_X, 17)
        case.idle(80)
    case.wait_out()

    # router credits held: eight replies take the tile's credits, four fill its result queue, and two
    # more wait in the ingress queue for room
    case.credit_mode(hold=1)
    for k in range(14):
        if k % 3:
            case.vrd(BANK_Q, rng.randrange(64))
        else:
            case.vrd(BANK_X, 17)
    case.idle(100)
    case.credit_mode(release=1)
    case.wait_out()

    # upstream partial into an idle tile, then a timed DOT that completes it
    case.idle(600)
    case.chain(9, random_value(rng, 2, 4))
    case.idle(600)
    case.mark(27, latency=DOT_CYCLES)
    case.dot(9, BANK_Q, BANK_Q)
    case.wait_chain()

    # ring frame into an idle tile
    case.idle(600)
    case.ring_access(RING_READ, RING_ID)

    for row in range(64):
        case.vrd(BANK_Q, row)
    case.wait_out()
    case.idle(200)

    # an X with its FENCE right behind it, timed for columns whose longest lane holds 1, 2 and 3 nonzeros
    for longest in (1, 2, 3):
        column = next(column for column in range(32)
                      if max(block.columns[(lane, column)][1] for lane in range(LANES)) == longest)
        case.mark(27 + longest, latency=X_FENCE_CYCLES + longest)
        case.x(column, random_value(rng))
        case.fence(1)
        case.wait_out()
        case.idle(100)

    # a FENCE of count 0 in the cycle after a CLEAR, a SCALE and an AXPY into its own b, timed from
    # the FENCE, whose reply waits for the whole command
    case.mark(31, count=1, latency=CLEAR_FENCE_CYCLES)
    case.clear()
    case.fence(0)
    case.wait_out()
    case.idle(100)
    case.mark(32, count=1, latency=SCALE_FENCE_CYCLES)
    case.scale(f32(1.0), BANK_Q, BANK_R)
    case.fence(0)
    case.wait_out()
    case.idle(100)
    case.mark(33, count=1, latency=AXPY_FENCE_CYCLES)
    case.axpy(f32(2.0), BANK_Q, BANK_R, BANK_R)
    case.fence(0)
    case.wait_out()
    case.idle(100)
    case.check_idle()
    case.end()
    return case


def run_core_reset():
    case = Case("core_reset", 0x5709)
    rng = case.rng
    case.ring_access(RING_WRITE, RING_CONTROL, 1)
    case.load_block(small_block(rng, 32, 16, 3), range(32))
    case.clear()
    for column in range(32):
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()
    case.elem(element(6 << 13, 0))
    case.fence()
    case.wait_out()
    case.settle()

    # router holding tile elements across the reset
    case.credit_mode(hold=1)
    for row in range(6):
        case.vrd(BANK_Q, row)
    case.wait_out()
    case.core_reset(8)
    case.credit_mode(release=1)
    for row in range(6, 30):
        case.vrd(BANK_Q, row)
    case.fence()
    case.wait_out()
    case.settle()

    # X element first after an idle reset, and the head copy resent
    case.core_reset(4)
    case.x(3, random_value(rng))
    case.fence()
    case.wait_out()
    for row in range(64):
        case.vrd(BANK_Q, row)
    case.wait_out()
    case.idle(300)
    case.dot(2, BANK_Q, BANK_Q)
    case.chain(2, random_value(rng, 2, 4))
    case.wait_chain()
    case.settle()

    # mid-traffic reset: the sums and vector words in flight are rewritten after it
    for column in range(32):
        case.x(column, random_value(rng))
    case.axpy(f32(0.5), BANK_Q, BANK_Q, BANK_R)
    for index in range(16):
        case.vwr(BANK_X, index, random_value(rng))
    case.core_reset(4)
    case.clear()
    for column in range(32):
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()
    for index in range(16):
        case.vwr(BANK_X, index, random_value(rng))
    for index in range(16):
        case.vrd(BANK_X, index)
    for row in range(64):
        case.vrd(BANK_Q, row)
    case.wait_out()
    case.settle()

    # minimum pulses with the router released one cycle early and late, traffic at once
    for skew, offset in ((-1, 0), (1, 0), (-1, 588), (1, 882)):
        case.core_reset(4, offset, skew=skew)
        case.x(rng.randrange(32), random_value(rng))
        case.vrd(BANK_Q, rng.randrange(64))
        case.fence()
        case.wait_out()
        case.settle()

    # pulse between two ring edges: the ring node still resends CONTROL
    case.core_reset(4, 200, ring_edge=1)
    case.idle(300)
    case.probe_head(11, random_value(rng, 2, 4))
    case.vrd(BANK_Q, 5)
    case.fence()
    case.wait_out()
    case.end()
    return case


def run_ring_reset():
    case = Case("ring_reset", 0x570A)
    rng = case.rng
    case.load_block(small_block(rng, 32, 16, 3), range(32))
    case.clear()
    case.fence(0)
    case.wait_out()

    def upstream():
        return random_value(rng, 2, 4)

    # ring reset under core traffic after one CONTROL write
    case.ring_access(RING_WRITE, RING_CONTROL, 1)
    case.elem(element(7 << 13, 0))
    for column in range(16):
        case.x(column, random_value(rng))
    case.ring_reset(4, background=1)
    for column in range(16, 32):
        case.x(column, random_value(rng))
    case.axpy(f32(1.5), BANK_Q, BANK_Q, BANK_R)
    for column in range(32):
        case.x(column, random_value(rng))
    case.fence()
    case.wait_out()
    for row in range(64):
        case.vrd(BANK_Q, row)
        case.vrd(BANK_R, row)
    case.wait_out()
    case.idle(300)
    case.ring_access(RING_READ, RING_ID)
    case.ring_access(RING_READ, RING_CONTROL)
    case.probe_head(1, upstream())
    case.ring_access(RING_READ, RING_STATUS)

    # frame cut short by a ring reset, then a frame at once
    case.ring(RING_WRITE, 0, RING_CONTROL, 1, count=2)
    case.idle(50)
    case.ring_reset(4)
    case.ring_access(RING_READ, RING_CONTROL)

    # ring reset ending inside a frame: its first bytes arrive in reset and its tail is dropped
    for in_reset in (1, 2, 3):
        case.ring_reset(4, background=1)
        case.ring(RING_WRITE, 1, RING_CONTROL, 1, in_reset=in_reset)
        case.ring(RING_READ, 0, RING_ID, 0)
        case.idle(20)
        case.ring(RING_READ, 0, RING_ID, 0)
        case.wait_ring()
    case.ring_reset(4, 3100, background=1)
    case.ring(RING_WRITE, 0, RING_CONTROL, 1, in_reset=2)
    case.ring(RING_READ, 0, RING_CONTROL, 0)
    case.wait_ring()

    # frames cut after 1, 2 and 3 bytes by a reset upstream, then whole frames at the shortest spacing
    case.ring_access(RING_WRITE, RING_CONTROL, 1)
    for count in (1, 2, 3):
        case.ring(RING_READ, 0, RING_ID, 0, count=count)
        for _ in range(4):
            case.ring(RING_READ, 0, RING_ID, 0)
        case.ring(RING_WRITE, 1, RING_CONTROL, 1)
        case.wait_ring()
        case.ring_access(RING_READ, RING_CONTROL)
    case.idle(300)
    case.probe_head(12, upstream())

    # even and odd numbers of writes ahead of a ring reset
    for values in ((1, 1), (1, 0, 1)):
        for value in values:
            case.ring_access(RING_WRITE, RING_CONTROL, value)
        case.idle(100)
        case.ring_reset(4, 1700)
        case.ring_access(RING_READ, RING_CONTROL)
        case.idle(300)
        case.probe_head(len(values), upstream())

    # core reset after odd and even numbers of writes: the ring node resends CONTROL
    for values in ((1,), (0, 1), (0,), (1, 1, 1)):
        for value in values:
            case.ring_access(RING_WRITE, RING_CONTROL, value)
        case.settle()
        case.core_reset(4)
        case.idle(300)
        case.probe_head(4 + len(values), upstream())
        case.ring_access(RING_READ, RING_CONTROL)
        case.settle()

    case.ring_access(RING_READ, RING_STATUS)
    case.fence()
    case.wait_out()
    case.end()
    return case


def run_ring():
    case = Case("ring", 0x570B)
    rng = case.rng

    # own registers
    case.ring_access(RING_READ, RING_ID)
    case.ring_access(RING_WRITE, RING_CONTROL, 1)
    case.ring_access(RING_READ, RING_CONTROL)
    case.ring_access(RING_WRITE, RING_CONTROL, 0xFE)
    case.ring_access(RING_READ, RING_CONTROL)
    case.ring_access(RING_WRITE, RING_CONTROL, 0xFF)
    case.ring_access(RING_WRITE, RING_ID, 0x77)
    case.ring_access(RING_READ, RING_STATUS)
    case.ring_access(RING_READ, RING_STATUS_CLEAR)
    for address in (0x04, 0x10, 0x80, 0xFF):
        case.ring_access(RING_WRITE, address, rng.getrandbits(8))
        case.ring_access(RING_READ, address)

    # a frame with gaps between its bytes is dropped, and the whole frame after it is taken
    case.ring(RING_WRITE, 0, RING_CONTROL, 0, gap=3)
    case.ring_access(RING_READ, RING_CONTROL)

    # forwarded with the hop count decremented, not applied here
    for op, hop in ((RING_WRITE, 1), (RING_READ, 2), (RING_WRITE, 0x100), (RING_READ, 0x3FFF),
                    (RING_WRITE, 0x2A5), (RING_READ, 0x80)):
        case.ring(op, hop, RING_CONTROL, 0)
    case.wait_ring()
    case.ring_access(RING_READ, RING_CONTROL)

    # responses pass through unchanged
    for hop in (0, 7, 0x3FFF):
        case.ring(RING_RESPONSE, hop, RING_CONTROL, 0)
    case.ring(RING_RESPONSE, 0, RING_STATUS_CLEAR, 0x1F)
    case.wait_ring()
    case.ring_access(RING_READ, RING_CONTROL)

    # a partial at a chain head is dropped
    case.clear()
    case.chain(4, f32(2.5))
    case.idle(50)

    # status read and clear
    case.elem(element(6 << 13, 0))
    case.idle(100)
    case.ring_access(RING_READ, RING_STATUS)
    case.ring_access(RING_WRITE, RING_STATUS, 0xFF)
    case.ring_access(RING_WRITE, RING_STATUS_CLEAR, 0x08)
    case.idle(200)
    case.ring_access(RING_READ, RING_STATUS)
    case.fence()
    case.wait_out()
    case.ring(RING_BROADCAST, 0x1234, RING_STATUS_CLEAR, 0x01)
    case.wait_ring()
    case.idle(200)
    case.ring_access(RING_READ, RING_STATUS)
    case.fence()
    case.wait_out()

    # broadcast write of CONTROL, then the core as a middle tile and as a head
    case.ring(RING_BROADCAST, 0x0005, RING_CONTROL, 0)
    case.wait_ring()
    case.ring_access(RING_READ, RING_CONTROL)
    case.idle(200)
    case.probe_head(6, f32(-1.5))
    case.ring(RING_BROADCAST, 0, RING_CONTROL, 1)
    case.wait_ring()
    case.idle(200)
    case.probe_head(7, f32(3.0))
    case.idle(100)
    case.ring_access(RING_READ, RING_STATUS)
    case.fence()
    case.wait_out()
    case.end()
    return case


RUNS = [
    ("workload", run_workload),
    ("loop", run_loop),
    ("chain", run_chain),
    ("cg", run_cg),
    ("limits", run_limits),
    ("order", run_order),
    ("loopback", run_loopback),
    ("idle", run_idle),
    ("core_reset", run_core_reset),
    ("ring_reset", run_ring_reset),
    ("ring", run_ring),
    ("clear", run_clear),
]


# ============================================================================
# Files
# ============================================================================

def hex_lines(values, digits):
    if not values:
        return "0\n"
    return "".join("%0*x\n" % (digits, value) for value in values)


def case_files(case):
    tile = case.tile
    return {
        "stim.hex": hex_lines(case.words, 16),
        "out.hex": hex_lines(tile.out, 12),
        "chain.hex": hex_lines(tile.chain, 9),
        "ring.hex": hex_lines(tile.ring, 8),
        "counts.hex": hex_lines([len(tile.out), len(tile.chain), len(tile.ring)], 8),
    }


def read_words(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def estimate_cycles(words):
    # rough core-cycle count for planning bench time
    stimulus = Stimulus()
    cycles = 0
    lane_work = [0] * LANES
    x_count = 0
    for word in words:
        op = word >> 60
        payload = word & ((1 << 60) - 1)
        tag = (payload >> 32) & 0xFFFF
        is_x = op == STIM_ELEM and tag >> 13 == 0

        # X elements stream, so a run of them costs its busiest lane
        if is_x:
            for lane in range(LANES):
                entry = stimulus.tile.column[lane][tag & 0xFF]
                lane_work[lane] += entry[1] if entry else 0
            x_count += 1
        elif x_count:
            cycles += max([x_count] + lane_work) + 10
            lane_work = [0] * LANES
            x_count = 0

        if op == STIM_ELEM and not is_x:
            kind = tag >> 13
            opcode = (tag >> 8) & 0xF
            operands = tag & 0xFF
            if kind == KIND_CMD and opcode in (OP_AXPY, OP_SCALE):
                banks = {operands >> 6, (operands >> 4) & 3} if opcode == OP_AXPY else {operands >> 6}
                cycles += 532 if (operands >> 2) & 3 in banks else 276
            elif kind == KIND_CMD and opcode == OP_DOT:
                cycles += 290
            elif kind == KIND_CMD and opcode == OP_SEND:
                cycles += 1040
            elif kind == KIND_CMD and opcode == 1:
                cycles += 140
            elif kind == 4:
                cycles += 17 if (tag >> 10) & 3 == BANK_Q else 6
            else:
                cycles += 1
        elif op == STIM_IDLE:
            cycles += payload & 0xFFFFFFFF
        elif op == STIM_RING:
            cycles += 40
        elif op == STIM_CORE_RESET:
            cycles += (payload & 0xFFFF) + 20
        elif op == STIM_RING_RESET:
            cycles += 5 * (payload & 0xFFFF) + 20
        elif op in (STIM_WAIT_OUT, STIM_WAIT_CHAIN, STIM_WAIT_RING):
            cycles += 10
        stimulus.apply(word)
    return cycles


def summary(case):
    elements = sum(1 for word in case.words if word >> 60 in (STIM_ELEM, STIM_ELEM_RAW))
    tile = case.tile
    return "%-11s %6d ops %6d elements %5d out %3d chain %3d ring  ~%d cycles" % (
        case.name, len(case.words), elements, len(tile.out), len(tile.chain), len(tile.ring),
        estimate_cycles(case.words))


def main():
    parser = argparse.ArgumentParser(description="Write the bench case files of every run.")
    parser.add_argument("--output", default=DEFAULT_OUTPUT, help="case folder (default tests/cases)")
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("runs", nargs="*", help="runs to make (default all)")
    arguments = parser.parse_args()

    names = [name for name, _ in RUNS]
    for name in arguments.runs:
        if name not in names:
            parser.error("unknown run %s" % name)

    failures = 0
    for name, builder in RUNS:
        if arguments.runs and name not in arguments.runs:
            continue
        case = builder()
        files = case_files(case)
        folder = os.path.join(arguments.output, name)

        if arguments.check:
            for file_name, text in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.exists(path):
                    print("MISSING %s" % path)
                    failures += 1
                elif open(path).read() != text:
                    print("DIFFERS %s" % path)
                    failures += 1

            # the stimulus alone must give the expected files
            replayed = Stimulus()
            for word in read_words(os.path.join(folder, "stim.hex")):
                replayed.apply(word)
            if (replayed.tile.out, replayed.tile.chain, replayed.tile.ring) != (
                    case.tile.out, case.tile.chain, case.tile.ring):
                print("REPLAY DIFFERS %s" % name)
                failures += 1
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in files.items():
                with open(os.path.join(folder, file_name), "w") as handle:
                    handle.write(text)
        print(summary(case))

    if failures:
        print("FAIL %d case files differ" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
