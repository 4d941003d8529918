#!/usr/bin/env python3
# ============================================================================
# slvt_share.py
# SLVT share of the standard cells of each level
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

CELL = re.compile(r"^(\w+)_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def fail(message):
    print(f"slvt_share: FAIL: {message}")
    sys.exit(1)


def cell_counts(level, path, folder):
    out = folder / f"{level}.stat.json"
    log = folder / f"{level}.stat.log"
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", f"read_verilog {path}; tee -q -o {out} stat -json"],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        fail(f"yosys could not read {path}; see {log}\n{result.stderr[-1500:]}")
    modules = json.loads(out.read_text())["modules"]
    module = modules.get(level) or modules.get(f"\\{level}")
    if module is None:
        fail(f"{path} holds no module {level} (it holds {', '.join(name.lstrip(chr(92)) for name in modules)})")
    return module["num_cells_by_type"]


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells")
    parser.add_argument("--netlist", nargs="+", required=True, metavar="MODULE=NETLIST",
                        help="each level's top module and its netlist, the top level first")
    parser.add_argument("--macros", nargs="*", default=[], help="macro names, which are not counted")
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--build", required=True)
    arguments = parser.parse_args()

    levels = {}
    for entry in arguments.netlist:
        if "=" not in entry:
            fail(f"--netlist {entry} is not MODULE=NETLIST")
        level, path = entry.split("=", 1)
        if not Path(path).is_file():
            fail(f"the netlist {path} of {level} does not exist")
        levels[level] = path
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)

    # Count by flavour
    counted = {}
    instances = {}
    for level, path in levels.items():
        total = slvt = 0
        for kind, count in cell_counts(level, path, folder).items():
            kind = kind.lstrip("\\")
            match = CELL.match(kind)
            if match and not PHYSICAL.match(match.group(1)):
                total += count
                slvt += count if match.group(2) == "SL" else 0
            elif kind in levels:
                instances[kind] = instances.get(kind, 0) + count
            elif not match and kind not in arguments.macros:
                fail(f"{path} holds {count} instances of {kind}, which is neither an ASAP7 cell nor a named macro")
        if total == 0:
            fail(f"{path} holds no standard cell")
        counted[level] = (total, slvt)

    # Judge each level, and the whole block with every copy of a partition
    faults = []
    print(f"{'level':16s} {'copies':>6s} {'cells':>8s} {'SLVT':>8s} {'share':>7s}")
    whole_total = whole_slvt = 0
    for level, (total, slvt) in counted.items():
        copies = instances.get(level, 1)
        share = 100.0 * slvt / total
        whole_total += copies * total
        whole_slvt += copies * slvt
        print(f"{level:16s} {copies:6d} {total:8d} {slvt:8d} {share:6.2f}%")
        if share > arguments.limit_pct:
            faults.append(f"{level}: {share:.2f}% SLVT, over {arguments.limit_pct:g}%")
    whole = 100.0 * whole_slvt / whole_total
    print(f"{'all levels':16s} {'':6s} {whole_total:8d} {whole_slvt:8d} {whole:6.2f}%")
    if whole > arguments.limit_pct:
        faults.append(f"all levels: {whole:.2f}% SLVT, over {arguments.limit_pct:g}%")

    if faults:
        fail("; ".join(faults))
    print(f"slvt_share: PASS: at most {arguments.limit_pct:g}% SLVT at every level")


if __name__ == "__main__":
    main()
