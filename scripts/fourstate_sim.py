#!/usr/bin/env python3
# ============================================================================
# fourstate_sim.py
# Four-state RTL simulation of the idle design in Icarus
# ============================================================================

import argparse
import glob
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    print(f"fourstate_sim: FAIL: {message}")
    sys.exit(1)


def design_files(design_path, substitutes):
    design = json.loads(Path(design_path).read_text())
    files = []
    for pattern in design["files"]:
        matches = sorted(glob.glob(pattern))
        if not matches:
            fail(f"{design_path} names {pattern}, which matches no file")
        files += [path for path in matches if path not in files]
    for original in substitutes:
        if original not in files:
            fail(f"--substitute names {original}, which is not among the design's files")
    return design["top"], [substitutes.get(path, path) for path in files]


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of the idle design")
    parser.add_argument("--design", required=True, help="designs/NAME.json")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--substitute", nargs="*", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of the design's file RTL")
    parser.add_argument("--runs", nargs="+", default=["", "+unknown_data"], help="plusargs of each run")
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    substitutes = {}
    for entry in arguments.substitute:
        if "=" not in entry:
            fail(f"--substitute {entry} is not RTL=COPY")
        original, copy = entry.split("=", 1)
        substitutes[original] = copy
    for path in [arguments.design, arguments.bench] + arguments.models + list(substitutes.values()):
        if not Path(path).is_file():
            fail(f"{path} does not exist")

    top, files = design_files(arguments.design, substitutes)
    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    bench_top = Path(arguments.bench).stem

    # Build
    binary = folder / f"{bench_top}.vvp"
    log = folder / "build.log"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", bench_top] + files + arguments.models + [arguments.bench]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    result = subprocess.run(command, capture_output=True, text=True)
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not binary.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "constant selects" not in line]
        fail(f"iverilog could not build {top} (see {log}):\n" + "\n".join(errors[:20]))

    # Runs
    faults = []
    for plusargs in arguments.runs:
        name = plusargs.lstrip("+").replace("=", "_") or "zero_data"
        run_log = folder / f"{name}.log"
        try:
            result = subprocess.run(["vvp", "-n", str(binary)] + plusargs.split(), capture_output=True, text=True,
                                    timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            fail(f"run {name} ran past {arguments.timeout} s")
        text = result.stdout + result.stderr
        run_log.write_text(text)
        summary = re.search(r"^checked .*$", text, re.M)
        unknown = re.findall(r"^UNKNOWN .*$", text, re.M)
        verdict = re.findall(r"^FOURSTATE (PASS|FAIL.*)$", text, re.M)
        print(f"{name}: {summary.group(0) if summary else 'no summary'}")
        for line in unknown:
            print(f"  {line}")
        if result.returncode != 0 or verdict != ["PASS"]:
            faults.append(f"run {name}: " + (f"FOURSTATE {verdict[-1]}" if verdict else f"no verdict; see {run_log}"))

    if faults:
        fail("\n  ".join([f"{len(faults)} of {len(arguments.runs)} runs of {top}"] + faults))
    print(f"fourstate_sim: PASS: no control output of {top} is unknown after reset in {len(arguments.runs)} runs")


if __name__ == "__main__":
    main()
