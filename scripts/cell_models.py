#!/usr/bin/env python3
# ============================================================================
# cell_models.py
# Simulation models of the ASAP7 cells from Liberty
# ============================================================================

import argparse
import gzip
import os
import re
import subprocess
import sys
from pathlib import Path

FAMILIES = [("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120"), ("SEQ", "220123")]
FLAVOURS = ["LVT", "RVT", "SLVT"]


def fail(message):
    print(f"cell_models: FAIL: {message}")
    sys.exit(1)


def liberty_files(platform, corner):
    files = []
    for family, date in FAMILIES:
        for flavour in FLAVOURS:
            name = f"asap7sc7p5t_{family}_{flavour}_{corner}_nldm_{date}.lib"
            path = Path(platform, "lib", "NLDM", name)
            if not path.exists():
                path = path.with_name(name + ".gz")
            if not path.exists():
                fail(f"no Liberty file {name}(.gz) in {path.parent}")
            files.append(path)
    return files


def cell_names(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", stream.read(), re.M)


def main():
    parser = argparse.ArgumentParser(description="Verilog models of the ASAP7 cells")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    libraries = liberty_files(args.platform, args.corner)
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    log = out.with_suffix(".log")

    # Cells without a function (the clock gates) are skipped here, so each
    # bench brings its own clock gate model.
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {out}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        fail(f"yosys stopped ({result.returncode}); see {log}\n{result.stderr[-2000:]}")

    modelled = set(re.findall(r"^module (\w+)\(", out.read_text(), re.M))
    listed = {name for path in libraries for name in cell_names(path)}
    if not modelled:
        fail(f"{out} holds no cell model")
    skipped = sorted(listed - modelled)
    print(f"cell_models: {len(modelled)} of {len(listed)} cells modelled in {out}")
    print(f"cell_models: no function in Liberty: {' '.join(skipped) if skipped else 'none'}")


if __name__ == "__main__":
    main()
