#!/usr/bin/env python3
# ============================================================================
# cell_count.py
# Cell counts and flavour shares of a netlist
# ============================================================================
"""Count the leaf cells of a synthesized netlist, through its hierarchy.

Usage: cell_count.py NETLIST TOP

Prints the cells of each kept module, the flops, the macros and the share of
each threshold flavour. Exits 1 when the netlist cannot be read.
"""

import collections
import re
import sys
from pathlib import Path

CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def read_modules(path):
    modules = {}
    name = None
    for line in Path(path).read_text().splitlines():
        start = re.match(r"^module\s+(\S+?)\s*\(", line)
        if start:
            name = start.group(1).lstrip("\\")
            modules[name] = []
            continue
        if line.startswith("endmodule"):
            name = None
            continue
        instance = re.match(r"^\s+(\S+)\s+(\S+)\s*\(\s*$", line)
        if name is not None and instance:
            modules[name].append(instance.group(1).lstrip("\\"))
    return modules


def expand(modules, name, counts, path, own):
    for kind in modules[name]:
        if kind in modules:
            expand(modules, kind, counts, path, own)
        else:
            counts[kind] += 1
            own[path] += 1


def main():
    if len(sys.argv) != 3:
        print(__doc__)
        return 1
    netlist, top = sys.argv[1], sys.argv[2]
    modules = read_modules(netlist)
    if top not in modules:
        print(f"cell_count: no module {top} in {netlist}")
        return 1

    counts = collections.Counter()
    own = collections.Counter()
    for kind in modules[top]:
        if kind in modules:
            expand(modules, kind, counts, kind.split("$")[0], own)
        else:
            counts[kind] += 1
            own[top] += 1

    cells = {kind: count for kind, count in counts.items() if CELL.search(kind)}
    macros = {kind: count for kind, count in counts.items() if not CELL.search(kind)}
    total = sum(cells.values())
    flops = sum(count for kind, count in cells.items() if re.match(r"(DFF|SDF)", kind))
    gates = sum(count for kind, count in cells.items() if kind.startswith("ICG"))
    flavours = collections.Counter()
    for kind, count in cells.items():
        flavours[CELL.search(kind).group(1)] += count

    print(f"{'top':<28}{top}")
    print(f"{'cells':<28}{total}")
    print(f"{'flops':<28}{flops}")
    print(f"{'clock gates':<28}{gates}")
    for kind, count in sorted(macros.items()):
        print(f"{'macro ' + kind:<28}{count}")
    for flavour in ("L", "R", "SL"):
        share = flavours[flavour] / total if total else 0.0
        print(f"{'share ' + flavour + 'VT':<28}{100 * share:.1f}%")
    print()
    print(f"{'module':<40}{'cells':>8}")
    for module, count in sorted(own.items(), key=lambda item: -item[1]):
        print(f"{module:<40}{count:>8}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
