#!/usr/bin/env python3
# ============================================================================
# test_spmv_model.py
# Self-test of the tile reference model
# ============================================================================

import os
import random
import struct
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))

from model.spmv_model import (  # noqa: E402
    BANK_P, BANK_Q, BANK_R, BANK_X, LANES, RING_CONTROL, RING_ID, RING_READ, RING_RESPONSE, RING_WRITE,
    STATUS_OVERFLOW, STATUS_UNSUPPORTED, STIM_RING, STIM_RING_RESET, ModelError, Stimulus, Tile,
    axpy_element, clear_element, col_element, dot_element, element, fence_element, load_element,
    nz_element, ring_frame, scale_element, stim_word, vrd_element, vwr_element, x_element,
)

failures = []


def check(name, got, expected):
    if got != expected:
        failures.append(name)
        print("FAIL %s: got %s, expected %s" % (name, got, expected))


def f32(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def value_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def feed(tile, words):
    for word in words:
        tile.element(word)


# ============================================================================
# SpMV by hand
# ============================================================================

# lane 1, column 3: lane rows 0 and 2 (tile rows 1 and 9)
tile = Tile()
feed(tile, [load_element(), nz_element(1, 0, f32(1.5)), nz_element(1, 2, f32(0.25), 1)])
feed(tile, [col_element(lane, 3, 0, 2 if lane == 1 else 0) for lane in range(LANES)])
feed(tile, [clear_element(), x_element(3, f32(2.0)), x_element(3, f32(-1.0))])
feed(tile, [vrd_element(BANK_Q, 1), vrd_element(BANK_Q, 9), vrd_element(BANK_Q, 5)])
check("spmv q[1] = 2*1.5 - 1.5", tile.out[0], element(0x8C01, 0x3FC00000))
check("spmv q[9] = 2*0.25 - 0.25", tile.out[1], element(0x8C09, 0x3E800000))
check("spmv untouched row", tile.out[2], element(0x8C05, 0))

# overflow of the nonzero store and a dropped kind
feed(tile, [load_element()] + [nz_element(2, 7, f32(1.0)) for _ in range(513)])
feed(tile, [element(6 << 13, 0), fence_element(2, 0x42)])
check("fence status", tile.out[-1], element(0xA542, STATUS_OVERFLOW | STATUS_UNSUPPORTED))


# ============================================================================
# DOT order: partials by row mod 4, pair merge, tree, chain
# ============================================================================

# lane 0 rows 0..3 = 2^24, 1, 1, -2^24: the pair merge gives 1, a running sum would give 0
tile = Tile()
values = [0] * 1024
values[0], values[4], values[8], values[12] = f32(2.0 ** 24), f32(1.0), f32(1.0), f32(-2.0 ** 24)
feed(tile, [vwr_element(BANK_X, index, value) for index, value in enumerate(values)])
feed(tile, [vwr_element(BANK_R, index, f32(1.0)) for index in range(1024)])
tile.ring_in(ring_frame(RING_WRITE, 0, RING_CONTROL, 1))
feed(tile, [dot_element(5, BANK_X, BANK_R)])
check("dot at a chain head", tile.chain, [(5 << 32) | f32(1.0)])

tile.ring_in(ring_frame(RING_WRITE, 0, RING_CONTROL, 0))
feed(tile, [dot_element(6, BANK_X, BANK_R)])
tile.chain_in(6, f32(2.0))
check("dot plus upstream partial", tile.chain[-1], (6 << 32) | f32(3.0))

# SCALE adds -0, so +0 stays +0 and -0 stays -0
feed(tile, [vwr_element(BANK_X, 1, 0x80000000), scale_element(f32(1.0), BANK_X, BANK_P)])
feed(tile, [vrd_element(BANK_P, 1), vrd_element(BANK_P, 2), vrd_element(BANK_P, 0)])
check("scale keeps signed zeros and values", [word & 0xFFFFFFFF for word in tile.out[-3:]],
      [0x80000000, 0x00000000, f32(2.0 ** 24)])


# ============================================================================
# Pass closer: later X elements up to the count come first
# ============================================================================

tile = Tile()
feed(tile, [load_element(), nz_element(0, 0, f32(1.0))])
feed(tile, [col_element(lane, 0, 0, 1 if lane == 0 else 0) for lane in range(LANES)])
feed(tile, [clear_element(), x_element(0, f32(3.0)), dot_element(2, BANK_Q, BANK_Q, 2, 1)])
check("dot waits for its count", tile.slot_local[2], None)
feed(tile, [x_element(0, f32(4.0)), x_element(0, f32(5.0)), vrd_element(BANK_Q, 0)])
check("dot saw 3 + 4", tile.slot_local[2], f32(49.0))
check("clear after the dot, then the next X", tile.out[-1] & 0xFFFFFFFF, f32(5.0))
try:
    feed(tile, [fence_element(3), vrd_element(BANK_Q, 0)])
    failures.append("deadlock not reported")
    print("FAIL a non-X element behind a waiting closer was accepted")
except ModelError:
    pass


# ============================================================================
# Clear flag: only a pass that reads q clears it
# ============================================================================

tile = Tile()
feed(tile, [load_element(), nz_element(0, 0, f32(1.0))])
feed(tile, [col_element(lane, 0, 0, 1 if lane == 0 else 0) for lane in range(LANES)])
feed(tile, [vwr_element(bank, index, f32(1.0)) for bank in (BANK_X, BANK_R, BANK_P) for index in range(1024)])
feed(tile, [clear_element(), x_element(0, f32(3.0))])
feed(tile, [axpy_element(f32(1.0), BANK_X, BANK_R, BANK_P, 1), scale_element(f32(1.0), BANK_R, BANK_P, 1, 0x3),
            dot_element(1, BANK_X, BANK_R, 0, 1), vrd_element(BANK_Q, 0)])
check("clear flag without a q operand keeps q", tile.out[-1] & 0xFFFFFFFF, f32(3.0))
feed(tile, [axpy_element(f32(1.0), BANK_Q, BANK_X, BANK_P, 1), vrd_element(BANK_Q, 0), vrd_element(BANK_P, 0)])
check("clear flag with q as a clears q", [word & 0xFFFFFFFF for word in tile.out[-2:]], [0, f32(4.0)])


# ============================================================================
# FENCE reply: lane writes ahead of it are done once it is seen
# ============================================================================

def fenced_reset(words, seen):
    tile = Tile()
    tile.settle()
    feed(tile, words)
    tile.out_seen(len(tile.out) if seen else 0)
    tile.core_reset()
    return tile

tile = fenced_reset([clear_element(), vwr_element(BANK_X, 4, f32(1.0)), fence_element(0)], True)
check("sum clear kept over a reset after the reply", tile.sum[0][0], 0)
check("bank write undefined after the reply", tile.bank[BANK_X][4], None)
tile = fenced_reset([clear_element()], False)
check("sum clear undefined without a reply", tile.sum[0][0], None)
tile = fenced_reset([fence_element(0), clear_element()], True)
check("sum clear behind the reply undefined", tile.sum[0][0], None)


# ============================================================================
# Ring node
# ============================================================================

tile = Tile()
tile.ring_in(ring_frame(RING_READ, 0, RING_ID, 0))
tile.ring_in(ring_frame(RING_WRITE, 0x100, RING_CONTROL, 1))
tile.ring_in(ring_frame(RING_WRITE, 0, RING_CONTROL, 1))
check("ring frames", tile.ring, [0x51008000, 0x010100FF, 0x01018000])
check("ring frame fields", ring_frame(RING_RESPONSE, 0, RING_ID, 0x51), 0x51008000)

# a frame with a gap or fewer than four bytes is dropped whole, and the next whole frame is taken
tile = Tile()
read_id = [(ring_frame(RING_READ, 0, RING_ID, 0) >> (8 * k)) & 0xFF for k in range(4)]
tile.ring_bytes(read_id, gap=1)
for count in (1, 2, 3):
    tile.ring_bytes(read_id[:count])
check("cut ring frames dropped", tile.ring, [])
tile.ring_bytes(read_id)
check("whole ring frame after cut ones", tile.ring, [0x51008000])

# a frame with bytes in reset needs a ring reset running beside it and delivers nothing
write_control = ring_frame(RING_WRITE, 0, RING_CONTROL, 1)
stimulus = Stimulus()
stimulus.apply(stim_word(STIM_RING_RESET, 1 << 40 | 4))
stimulus.apply(stim_word(STIM_RING, 0x1 << 44 | write_control))
check("frame across a reset release", (stimulus.tile.ring, stimulus.tile.ring_control), ([], 0))
try:
    stimulus.apply(stim_word(STIM_RING, 0x2 << 44 | write_control))
    failures.append("frame across a release without a reset")
    print("FAIL a frame with bytes in reset was accepted without a ring reset beside it")
except ModelError:
    pass


# ============================================================================
# One CG iteration against float64
# ============================================================================

rng = random.Random(11)
columns = 64


def moderate():
    return f32(rng.choice((-1, 1)) * rng.uniform(0.5, 2.0))


matrix = numpy.zeros((1024, columns))
tile = Tile()
feed(tile, [load_element()])
for column in range(columns):
    for lane in range(LANES):
        rows = sorted(rng.sample(range(256), 2))
        start = tile.pointer[lane]
        for k, row in enumerate(rows):
            value = moderate()
            matrix[4 * row + lane, column] = value_of(value)
            feed(tile, [nz_element(lane, row, value, int(k == 1))])
        feed(tile, [col_element(lane, column, start, 2)])

x0 = [moderate() for _ in range(1024)]
r0 = [moderate() for _ in range(1024)]
for bank, vector in ((BANK_X, x0), (BANK_R, r0), (BANK_P, r0)):
    feed(tile, [vwr_element(bank, index, value) for index, value in enumerate(vector)])


def reduce(tag, a, b, upstream):
    feed(tile, [dot_element(tag, a, b, tile.counted)])
    tile.chain_in(tag, f32(upstream))
    return value_of(tile.chain[-1] & 0xFFFFFFFF)


rr = reduce(1, BANK_R, BANK_R, 500.0)
feed(tile, [clear_element()] + [x_element(c, tile.bank[BANK_P][c]) for c in range(columns)])
pq = reduce(2, BANK_P, BANK_Q, 2000.0)
alpha = f32(rr / pq)
feed(tile, [axpy_element(alpha, BANK_P, BANK_X, BANK_X), axpy_element(alpha ^ 0x80000000, BANK_Q, BANK_R, BANK_R, 1)])
rr_new = reduce(3, BANK_R, BANK_R, 400.0)
beta = f32(rr_new / rr)
feed(tile, [axpy_element(beta, BANK_P, BANK_R, BANK_P)])

x = numpy.array([value_of(v) for v in x0])
r = numpy.array([value_of(v) for v in r0])
p = r.copy()
q = matrix @ p[:columns]
rr64 = r @ r + 500.0
alpha64 = rr64 / (p @ q + 2000.0)
x = x + alpha64 * p
r = r - alpha64 * q
beta64 = (r @ r + 400.0) / rr64
p = r + beta64 * p

for name, bank, reference in (("x", BANK_X, x), ("r", BANK_R, r), ("p", BANK_P, p)):
    model = numpy.array([value_of(v) for v in tile.bank[bank]])
    error = numpy.max(numpy.abs(model - reference)) / numpy.max(numpy.abs(reference))
    if not error < 1e-5:
        failures.append("cg " + name)
        print("FAIL cg %s: relative error %.3g" % (name, error))
check("q cleared by the residual update", set(v for lane in tile.sum for v in lane), {0})
check("alpha sign", alpha64 > 0, value_of(alpha) > 0)

if failures:
    print("FAIL %d checks" % len(failures))
    sys.exit(1)
print("PASS model self-test")
