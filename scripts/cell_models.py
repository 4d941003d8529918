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


def read_text(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


def cell_names(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", read_text(path), re.M)


# Integrated clock gates, which Liberty gives as a clock_gating_integrated_cell
# with no function
def clock_gate_names(path):
    names = []
    text = read_text(path)
    starts = [(match.start(), match.group(1)) for match in
              re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        if "clock_gating_integrated_cell" in text[start:end]:
            names.append(name)
    return names


# A latch on the low clock phase holds ENA or SE. The scan bench reads the
# GATE lines to confirm that every gate was closed in functional terms when
# the test enable opened it.
CLOCK_GATE_MODEL = """
module {name}(ENA, SE, CLK, GCLK);
  input ENA;
  input SE;
  input CLK;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
  always @(posedge SE)
    $display("GATE %m ENA=%b", ENA);
endmodule
"""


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

    # Yosys skips cells without a function, so the clock gates are written
    # from the model above.
    commands = [f"read_liberty -ignore_miss_func {path}" for path in libraries]
    commands.append(f"write_verilog -noattr {out}")
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        fail(f"yosys stopped ({result.returncode}); see {log}\n{result.stderr[-2000:]}")

    gates = sorted({name for path in libraries for name in clock_gate_names(path)})
    if not gates:
        fail("Liberty lists no integrated clock gate")
    with out.open("a") as stream:
        for name in gates:
            stream.write(CLOCK_GATE_MODEL.format(name=name))

    modelled = set(re.findall(r"^module (\w+)\(", out.read_text(), re.M))
    listed = {name for path in libraries for name in cell_names(path)}
    if not modelled:
        fail(f"{out} holds no cell model")
    skipped = sorted(listed - modelled)
    print(f"cell_models: {len(modelled)} of {len(listed)} cells modelled in {out}")
    print(f"cell_models: no function in Liberty: {' '.join(skipped) if skipped else 'none'}")


if __name__ == "__main__":
    main()
