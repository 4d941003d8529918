#!/usr/bin/env python3
# ============================================================================
# run_lane_test.py
# Directed lane test against the FP32 reference model
# ============================================================================

import argparse
import os
import random
import struct
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.path.insert(0, ROOT)

from model.fp32 import fma, add  # noqa: E402

BUILD = os.path.join(ROOT, "build", "lane_rtl")

KIND_X = 0
KIND_NZ = 1
KIND_COL = 2

CLEAR, AXPY, SCALE, DOT, READQ, LOAD = range(6)
FLAG_A_SUM = 1
FLAG_B_SUM = 2
FLAG_CLEAR = 4

ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
ONE = 0x3F800000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def element(kind, tag_low, data):
    return ((kind << 13 | tag_low) << 32) | (data & 0xFFFFFFFF)


# ============================================================================
# Scenario and expected values
# ============================================================================

class LaneModel:
    def __init__(self):
        self.script = []
        self.sums = [None] * 256
        self.columns = {}
        self.nonzeros = []
        self.results = []
        self.totals = []
        self.partials = [ZERO] * 4

    # loading
    def load_matrix(self, columns):
        self.script.append("V %d 0 0 0 0 0 0" % LOAD)
        self.nonzeros = []
        for column, entries in sorted(columns.items()):
            start = len(self.nonzeros)
            for index, (row, value) in enumerate(entries):
                last = 1 if index == len(entries) - 1 else 0
                tag = last << 10 | row
                self.script.append("E %012x" % element(KIND_NZ, tag, value))
                self.nonzeros.append((row, value))
            self.columns[column] = (start, len(entries))
        for column, (start, length) in sorted(self.columns.items()):
            self.script.append("E %012x" % element(KIND_COL, column, length << 9 | start))

    # walk
    def x(self, column, value):
        self.script.append("E %012x" % element(KIND_X, column, value))
        start, length = self.columns[column]
        for k in range(length):
            row, nonzero = self.nonzeros[(start + k) % 512]
            self.sums[row] = fma(value, nonzero, self.sums[row])

    # vector beats
    def beat(self, op, row, flags=0, last=0, a=0, b=0, scalar=0):
        self.script.append("V %d %d %d %d %08x %08x %08x" % (op, flags, last, row, a, b, scalar))
        q = self.sums[row]
        left = q if flags & FLAG_A_SUM else a
        right = q if flags & FLAG_B_SUM else b
        if op == CLEAR:
            self.sums[row] = ZERO
            return
        if op == AXPY:
            self.results.append(fma(scalar, left, right))
        elif op == SCALE:
            self.results.append(fma(scalar, left, NEGATIVE_ZERO))
        elif op == READQ:
            self.results.append(q)
        elif op == DOT:
            j = row % 4
            self.partials[j] = fma(left, right, self.partials[j])
            if last:
                p = self.partials
                self.totals.append(add(add(p[0], p[1]), add(p[2], p[3])))
                self.partials = [ZERO] * 4
        if flags & FLAG_CLEAR:
            self.sums[row] = ZERO

    def idle(self, cycles):
        self.script.append("I %d" % cycles)

    def wait(self):
        self.script.append("W")


def random_float(generator, low=-4.0, high=4.0):
    return bits(generator.uniform(low, high))


def build_case(generator):
    model = LaneModel()
    value = lambda: random_float(generator)  # noqa: E731

    # CLEAR every row first
    for row in range(256):
        model.beat(CLEAR, row)
    model.wait()

    long_rows = list(range(20, 120))
    scattered = sorted(generator.sample(range(256), 30))
    columns = {
        5: [(0, value()), (1, value()), (7, value())],
        6: [],
        7: [(7, value()), (9, value())],
        8: [(row, value()) for row in long_rows],
        9: [(2, value()), (3, value())],
        10: [(7, value())],
        11: [(row, value()) for row in scattered],
        12: [],
        13: [(200, value())],
        14: [(4, value()), (5, value()), (6, value())],
        15: [(5, value())],
    }
    model.load_matrix(columns)
    model.wait()

    # X at full rate: hazards on row 7 and row 5, empty columns, both halves
    for column in [5, 7, 6, 12, 9, 10, 8, 13, 6, 11, 14, 15, 5, 12, 7, 10, 13, 9]:
        model.x(column, value())
    model.wait()

    # X with growing gaps while the lane gates its clock, wake held low
    for gap in range(0, 24, 3):
        model.x(generator.choice([5, 9, 13, 14]), value())
        model.idle(gap)
    for column in [6, 12, 6]:
        model.x(column, value())
        model.idle(1)
    model.wait()

    # q read back
    for row in range(256):
        model.beat(READQ, row)
    model.wait()

    # SCALE of q
    for row in range(16):
        model.beat(SCALE, row, flags=FLAG_A_SUM, scalar=bits(2.5))
    model.wait()

    # DOT of q with b, one beat a cycle
    for row in range(256):
        model.beat(DOT, row, flags=FLAG_A_SUM, last=int(row == 255), b=value())
    model.wait()

    # DOT of a with b, gaps between beats, partials restart at +0
    for row in range(100):
        model.beat(DOT, row, last=int(row == 99), a=value(), b=value())
        if row % 3 == 0:
            model.idle(1)
    model.wait()

    # AXPY s*a + q, clearing q
    for row in range(256):
        model.beat(AXPY, row, flags=FLAG_B_SUM | FLAG_CLEAR, a=value(), scalar=bits(-1.25))
    model.wait()

    # q is clear, and q as a in AXPY
    for row in range(256):
        model.beat(READQ, row)
    for row in range(4):
        model.beat(AXPY, row, flags=FLAG_A_SUM, b=value(), scalar=bits(3.0))
    model.wait()

    model.script.append("Q")
    return model


# ============================================================================
# Build, run, compare
# ============================================================================

def build_bench():
    sources = [
        "rtl/pkg/spmv_pkg.sv",
        "tests/models/ICGx1_ASAP7_75t_R.sv",
        "macros/fakeram_256x64.v",
        "macros/fakeram7_256x32.v",
        "macros/fakeregfile_128x64.v",
    ]
    for folder in ["rtl/lib", "rtl/fp", "rtl/lane"]:
        for name in sorted(os.listdir(os.path.join(ROOT, folder))):
            if name.endswith(".sv"):
                sources.append(os.path.join(folder, name))
    sources.append("tests/lane/lane_bench.sv")
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--top-module", "lane_bench", "-Mdir",
               os.path.join(BUILD, "obj"), "-o", "lane_bench"] + sources
    subprocess.run(command, cwd=ROOT, check=True, stdout=subprocess.DEVNULL)
    return os.path.join(BUILD, "obj", "lane_bench")


def parse(lines):
    events = {}
    for line in lines:
        fields = line.split()
        if fields:
            events.setdefault(fields[0], []).append(fields[1:])
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit to show that the comparison fails")
    arguments = parser.parse_args()

    os.makedirs(BUILD, exist_ok=True)
    model = build_case(random.Random(arguments.seed))
    if arguments.corrupt:
        model.results[3] ^= 1
    stimulus = os.path.join(BUILD, "stim.txt")
    with open(stimulus, "w") as handle:
        handle.write("\n".join(model.script) + "\n")

    started = time.time()
    binary = build_bench()
    run = subprocess.run([binary, "+stim=" + stimulus], cwd=BUILD, capture_output=True,
                         text=True, timeout=60)
    print("bench built and run in %.1f s" % (time.time() - started))
    events = parse(run.stdout.splitlines())
    failures = []
    if run.returncode != 0 or "END" not in events:
        failures.append("bench did not finish: %s" % run.stderr.strip()[-400:])

    # results and totals
    results = [int(fields[1], 16) for fields in events.get("RES", [])]
    totals = [int(fields[1], 16) for fields in events.get("DOT", [])]
    if len(results) != len(model.results):
        failures.append("%d results, expected %d" % (len(results), len(model.results)))
    for index, (seen, expected) in enumerate(zip(results, model.results)):
        if seen != expected:
            failures.append("result %d: %08x, expected %08x" % (index, seen, expected))
    if totals != model.totals:
        failures.append("totals %s, expected %s" % (["%08x" % t for t in totals],
                                                    ["%08x" % t for t in model.totals]))

    # fixed result latency
    beats = [int(fields[0]) for fields in events.get("BEAT", [])]
    result_cycles = [int(fields[0]) for fields in events.get("RES", [])]
    result_beats = []
    beat_ops = [line.split() for line in model.script if line.startswith("V ")]
    for cycle, fields in zip(beats, beat_ops):
        if int(fields[1]) in (AXPY, SCALE, READQ):
            result_beats.append(cycle)
    latencies = sorted({r - b for r, b in zip(result_cycles, result_beats)})
    if len(latencies) != 1:
        failures.append("result latency varies: %s" % latencies)

    # credits all returned
    x_count = len(events.get("XIN", []))
    if len(events.get("CREDIT", [])) != x_count:
        failures.append("%d credits for %d X" % (len(events.get("CREDIT", [])), x_count))

    # idle lane has no gated edges
    idle_edges = int(events["GATED_IDLE_EDGES"][0][0]) if "GATED_IDLE_EDGES" in events else -1
    if idle_edges != 0:
        failures.append("gated clock runs while idle: %d edges" % idle_edges)

    # accumulate loop: read-to-read distance of a stalled row
    reads = [(int(c), int(r)) for c, r in events.get("SUMREAD", [])]
    stalls = {(int(c), int(r)) for c, r in events.get("STALL", [])}
    loop = None
    last_read = {}
    for cycle, row in reads:
        if row in last_read and (cycle - 1, row) in stalls:
            distance = cycle - last_read[row]
            loop = distance if loop is None else min(loop, distance)
        last_read[row] = cycle
    if loop is None:
        failures.append("no hazard stall seen")

    # long column rate: bank reads of column 8's 100 nonzeros
    nz_reads = [int(fields[0]) for fields in events.get("NZREAD", [])]
    best_run = 0
    run_length = 1
    for previous, current in zip(nz_reads, nz_reads[1:]):
        run_length = run_length + 1 if current == previous + 1 else 1
        best_run = max(best_run, run_length)
    if best_run < 100:
        failures.append("longest back-to-back nonzero run %d < 100" % best_run)

    # busy high no later than 2 cycles after an X at the pin
    level = {}
    current = 0
    changes = {int(c): int(v) for c, v in events.get("BUSY", [])}
    end_cycle = int(events["END"][0][0]) if "END" in events else 0
    for cycle in range(end_cycle + 1):
        current = changes.get(cycle, current)
        level[cycle] = current
    x_cycles = [int(fields[0]) for fields in events.get("XIN", [])]
    late = [c for c in x_cycles if not level.get(c + 2, 0)]
    if late:
        failures.append("busy not high 2 cycles after X at %s" % late[:5])

    # busy covers every sum write, bank read and output
    for name in ["RES", "DOT", "SUMWRITE", "NZREAD"]:
        early = [int(fields[0]) for fields in events.get(name, []) if not level[int(fields[0])]]
        if early:
            failures.append("busy low during %s at %s" % (name, early[:5]))

    # nonzero rate over the full-rate batch
    batch = [c for c in nz_reads if c < (int(events["IDLE"][2][0]) if len(events.get("IDLE", [])) > 2 else 0)]
    batch = [c for c in batch if c > int(events["IDLE"][1][0])]
    batch_rate = len(batch) / (batch[-1] - batch[0] + 1) if batch else 0.0

    print("results %d, totals %d, X %d, stalls %d" % (len(results), len(totals), x_count,
                                                      len(stalls)))
    print("FIGURE res_latency_cycles %s" % (latencies[0] if len(latencies) == 1 else latencies))
    print("FIGURE accumulate_loop_cycles %s" % loop)
    print("FIGURE longest_back_to_back_nonzeros %d" % best_run)
    print("FIGURE batch_nonzeros %d in %d cycles, %.3f a cycle" %
          (len(batch), (batch[-1] - batch[0] + 1) if batch else 0, batch_rate))
    for failure in failures[:20]:
        print("FAIL " + failure)
    print("LANE TEST " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
