#!/usr/bin/env python3
# ============================================================================
# expected_values.py
# FP32 operands and sums for the top unit benches
# ============================================================================

import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model.fp32 import add, to_bits  # noqa: E402

NEGATIVE_ZERO = 0x80000000
QNAN = 0x7FC00000
INF = 0x7F800000


def random_value(generator):
    exponent = generator.randint(100, 150)
    return (generator.randint(0, 1) << 31) | (exponent << 23) | generator.getrandbits(23)


def sv_array(name, values):
    body = ", ".join(f"32'h{value:08X}" for value in values)
    return f"localparam logic [31:0] {name} [{len(values)}] = '{{{body}}};"


def main():
    generator = random.Random(7)

    # Lane totals for the adder tree
    tree = [
        [to_bits(1.0), to_bits(2.0), to_bits(3.0), to_bits(4.0)],
        [to_bits(1e8), to_bits(1.0), to_bits(-1e8), to_bits(1.0)],
        [NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO, NEGATIVE_ZERO],
        [NEGATIVE_ZERO, 0, NEGATIVE_ZERO, NEGATIVE_ZERO],
        [QNAN | 0x1234, to_bits(1.0), to_bits(2.0), to_bits(3.0)],
        [INF, to_bits(1.0), INF | NEGATIVE_ZERO, to_bits(1.0)],
    ]
    tree += [[random_value(generator) for _ in range(4)] for _ in range(10)]
    totals = [add(add(lanes[0], lanes[1]), add(lanes[2], lanes[3])) for lanes in tree]

    # Local totals and upstream partials for the chain adder
    local = [random_value(generator) for _ in range(24)]
    upstream = [random_value(generator) for _ in range(24)]
    local[2] = to_bits(1e8)
    upstream[2] = to_bits(-1e8)
    sums = [add(a, b) for a, b in zip(local, upstream)]

    # Chain head sums
    head = [to_bits(1.5), 0, NEGATIVE_ZERO, QNAN | 1, random_value(generator)]
    head_sums = [add(value, NEGATIVE_ZERO) for value in head]

    lines = [
        f"localparam int TREE_COUNT = {len(tree)};",
        sv_array("TREE_LANES", [value for lanes in tree for value in lanes]),
        sv_array("TREE_TOTAL", totals),
        f"localparam int CHAIN_COUNT = {len(local)};",
        sv_array("CHAIN_LOCAL", local),
        sv_array("CHAIN_UPSTREAM", upstream),
        sv_array("CHAIN_SUM", sums),
        f"localparam int HEAD_COUNT = {len(head)};",
        sv_array("HEAD_LOCAL", head),
        sv_array("HEAD_SUM", head_sums),
    ]
    Path(sys.argv[1]).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
