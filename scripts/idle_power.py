#!/usr/bin/env python3
# ============================================================================
# idle_power.py
# Idle standard-cell power against the workload's
# ============================================================================

import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import CheckError, need_files, run, tail, verilate, write_stubs  # noqa: E402

SCRIPT = Path(__file__).resolve().with_suffix(".tcl")

# Share of signal pins whose activity must come from the simulation
LEAST_ANNOTATED_PCT = 95.0


def fail(message):
    print(f"idle_power: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Activity
# ============================================================================

def simulate(arguments, name, bench_files, stubs, trace):
    folder = Path(arguments.build) / name
    files = [arguments.cells] + arguments.models + [stubs] + arguments.netlist + bench_files
    return folder, verilate(Path(bench_files[0]).stem, files, folder, trace=trace)


def dump(arguments, folder, binary, label, plusargs, suffix):
    path = (folder / f"{label}.{suffix}").resolve()
    path.unlink(missing_ok=True)
    text = run(binary, plusargs + [f"+activity={path}"], folder / f"{label}.log", timeout=arguments.timeout)
    if not path.exists() or path.stat().st_size == 0:
        raise CheckError(f"the run {label} wrote no activity; see {folder / f'{label}.log'}")
    return path, text


# Verilator's SAIF holds each pin's high time and toggles from time 0 to the
# end of the run. The timer's SAIF reader takes no name with a slash, which
# every flattened instance of the netlist has, so the counts are read here.
def read_saif(path, scope):
    scope = scope.split("/")
    stack = []
    counts = {}
    duration = timescale = None
    units = {"fs": 1e-15, "ps": 1e-12, "ns": 1e-9, "us": 1e-6}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            text = line.strip()
            entry = re.match(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\)(?: \(T[ZXB] \d+\))* \(TC (\d+)\)\)$", text)
            header = re.match(r"^\((DURATION|TIMESCALE) (\d+)(\w*)\)$", text)
            if entry:
                if stack[:len(scope)] == scope and len(stack) > len(scope) + 1 and stack[-1] == "(NET":
                    name, _, high, toggles = entry.groups()
                    counts["/".join(stack[len(scope):-1] + [name.replace("\\", "")])] = (int(high), int(toggles))
            elif text.startswith("(INSTANCE "):
                stack.append(text[len("(INSTANCE "):].strip())
            elif text == "(NET":
                stack.append("(NET")
            elif text == ")":
                if stack:
                    stack.pop()
            elif header and header.group(1) == "DURATION":
                duration = int(header.group(2))
            elif header and header.group(3) in units:
                timescale = int(header.group(2)) * units[header.group(3)]
            elif not re.match(r"^(//.*|\(SAIFILE|\((SAIFVERSION|DIRECTION|PROGRAM_NAME|DIVIDER) .*\)|)$", text):
                raise CheckError(f"{path}:{number}: unparsed line {text[:80]!r}")
    if not counts or duration is None or timescale is None:
        raise CheckError(f"{path} holds no activity under {'/'.join(scope)}, or no DURATION or TIMESCALE")
    return counts, duration, timescale


# One Tcl command a pin, in transitions a second; a window is the difference
# of two runs that stop at its ends.
def activity_tcl(out, end, start=None):
    counts, duration, timescale = end
    if start:
        before, opened, _ = start
        duration -= opened
        counts = {pin: (high - before.get(pin, (0, 0))[0], toggles - before.get(pin, (0, 0))[1])
                  for pin, (high, toggles) in counts.items()}
    if duration <= 0:
        raise CheckError("the activity window is empty")
    with open(out, "w") as target:
        for pin, (high, toggles) in counts.items():
            if re.search(r"[{}\\\s]", pin):
                raise CheckError(f"the name {pin} cannot be quoted for Tcl")
            target.write(f"activity {{{pin}}} {toggles / (duration * timescale):.6g} {min(1.0, high / duration):.6g}\n")
    return out


def figure(text, name, where):
    found = re.findall(rf"^FIGURE {re.escape(name)} (\S+)$", text, re.M)
    if not found:
        raise CheckError(f"the workload run printed no FIGURE {name}; see {where}")
    return float(found[-1])


# ============================================================================
# Power
# ============================================================================

def instances(netlist, block):
    text = Path(netlist).read_text(errors="replace")
    return re.findall(rf"^\s*{re.escape(block)}\s+(\\\S+|\w+)\s*\(", text, re.M)


def power(arguments, folder, activity_file, scope, copies):
    spef = lambda directory: str(Path(directory, f"{arguments.corner}.spef").resolve())
    environment = dict(os.environ,
                       POWER_CORNER=arguments.corner,
                       POWER_TOP=arguments.top,
                       POWER_NETLISTS=" ".join(str(Path(path).resolve()) for path in arguments.netlist),
                       POWER_MACRO_LIBS=" ".join(str(Path(path).resolve()) for path in arguments.macro_libs),
                       POWER_TOP_SPEF=spef(arguments.top_parasitics),
                       POWER_BLOCK_SPEFS=" ".join(f"{copy} {spef(arguments.block_parasitics)}" for copy in copies),
                       POWER_SDC=str(Path(arguments.sdc).resolve()),
                       POWER_CLOCK_SLEW="" if arguments.ideal_clock_slew is None else f"{arguments.ideal_clock_slew:g}",
                       POWER_SCOPE=scope,
                       POWER_ACTIVITY=str(activity_file),
                       POWER_FORMAT=activity_file.suffix.lstrip("."))
    log = folder / "power.log"
    try:
        with open(log, "w") as stream:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SCRIPT)], stdout=stream,
                                    stderr=subprocess.STDOUT, env=environment, cwd=folder, timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"sta ran past {arguments.timeout} s; see {log}")
    text = log.read_text(errors="replace")
    errors = re.findall(r"^Error.*$", text, re.M)
    if result.returncode != 0 or errors:
        raise CheckError(f"sta stopped ({errors[0] if errors else result.returncode}); see {log}\n{tail(log, 10)}")

    # Groups in watts: internal, switching, leakage, total
    report = (folder / "power.rpt").read_text(errors="replace")
    groups = {}
    for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", report, re.M)
        if not match:
            raise CheckError(f"no {group} row in {folder / 'power.rpt'}")
        groups[group] = [float(value) for value in match.groups()]

    counts = re.findall(r"^POWER pins (\d+) simulated (\d+)$", text, re.M)
    if not counts or int(counts[0][0]) == 0:
        raise CheckError(f"no annotation count in {log}")
    return groups, 100.0 * int(counts[0][1]) / int(counts[0][0])


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power against the workload's")
    parser.add_argument("--top", default="spmv_core")
    parser.add_argument("--block", default="spmv_lane")
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's final.v, then the block's")
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--idle-bench", nargs="+", required=True, help="idle bench top file first")
    parser.add_argument("--idle-cycles", type=int, default=2000)
    parser.add_argument("--workload-bench", nargs="+", required=True, help="wrapper top file first, then the testbench")
    parser.add_argument("--workload-plusargs", nargs="*", default=["+test=workload"])
    parser.add_argument("--workload-window", nargs=2, metavar=("FROM", "TO"),
                        help="FIGURE names of the run that give the window in ns; default the whole run")
    parser.add_argument("--top-parasitics", required=True, help="folder of the top's CORNER.spef")
    parser.add_argument("--block-parasitics", required=True, help="folder of the block's CORNER.spef")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--ideal-clock-slew", type=float, metavar="PS",
                        help="ideal clocks at this transition, for a netlist without its clock tree")
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--limit-pct", type=float, required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    try:
        need_files(arguments.netlist, "netlist")
        need_files([arguments.cells] + arguments.models, "model")
        need_files(arguments.idle_bench + arguments.workload_bench, "bench")
        need_files([arguments.sdc] + arguments.macro_libs, "timing input")
        need_files([Path(folder, f"{arguments.corner}.spef") for folder in
                    (arguments.top_parasitics, arguments.block_parasitics)], "parasitics")
        copies = instances(arguments.netlist[0], arguments.block)
        if not copies:
            raise CheckError(f"{arguments.netlist[0]} holds no instance of {arguments.block}")
        folder = Path(arguments.build)
        folder.mkdir(parents=True, exist_ok=True)
        stubs = folder / "stubs.v"
        write_stubs(arguments.netlist, [arguments.cells] + arguments.models, stubs)

        # Idle: both resets done, clocks running, no element, ring quiet. Its
        # window opens late in the run, and VCD is read from its first time.
        folder, binary = simulate(arguments, "idle", arguments.idle_bench, stubs, "vcd")
        idle_dump, text = dump(arguments, folder, binary, "idle",
                               ["+unknown_data", f"+activity_cycles={arguments.idle_cycles}"], "vcd")
        if "FOURSTATE PASS" not in text:
            raise CheckError(f"the idle run did not pass; see {folder / 'idle.log'}")
        idle = (folder, idle_dump, f"{Path(arguments.idle_bench[0]).stem}/dut")

        # Workload: the testbench's own run, which must pass on the netlist,
        # then runs that stop at each end of the window
        folder, binary = simulate(arguments, "workload", arguments.workload_bench, stubs, "saif")
        scope = f"{Path(arguments.workload_bench[0]).stem}/bench/dut"
        whole, text = dump(arguments, folder, binary, "whole", arguments.workload_plusargs, "saif")
        if not re.search(r"^BENCH PASS\s*$", text, re.M) or "BENCH FAIL" in text:
            raise CheckError(f"the workload run did not pass on the netlist; see {folder / 'whole.log'}")
        if arguments.workload_window:
            ends = [figure(text, name, folder / "whole.log") for name in arguments.workload_window]
            if not 0 < ends[0] < ends[1]:
                raise CheckError(f"the window {ends[0]:g} to {ends[1]:g} ns is empty")
            print(f"workload window: {ends[0]:g} to {ends[1]:g} ns ({' to '.join(arguments.workload_window)})")
            runs = [dump(arguments, folder, binary, label, arguments.workload_plusargs + [f"+activity_end_ns={end:g}"],
                         "saif")[0] for label, end in zip(["opening", "closing"], ends)]
            tcl = activity_tcl(folder / "workload.tcl", read_saif(runs[1], scope), read_saif(runs[0], scope))
        else:
            tcl = activity_tcl(folder / "workload.tcl", read_saif(whole, scope))
        workload = (folder, tcl, scope)

        with ThreadPoolExecutor(2) as pool:
            results = list(pool.map(lambda job: power(arguments, *job, copies), [idle, workload]))
    except CheckError as error:
        fail(str(error))

    if arguments.ideal_clock_slew is not None:
        print(f"estimate: ideal clocks at {arguments.ideal_clock_slew:g} ps, with no clock tree buffers")

    # Standard cells are every group but the macros (SRAMs) and pads.
    faults = []
    figures = {}
    print(f"{'run':9s} {'total mW':>10s} {'macro mW':>10s} {'cells mW':>10s} {'clock mW':>10s} {'leakage mW':>10s} {'annotated':>9s}")
    for name, (groups, annotated) in zip(["idle", "workload"], results):
        cells = groups["Total"][3] - groups["Macro"][3] - groups["Pad"][3]
        leakage = groups["Total"][2] - groups["Macro"][2] - groups["Pad"][2]
        figures[name] = cells
        print(f"{name:9s} {1e3 * groups['Total'][3]:10.4f} {1e3 * groups['Macro'][3]:10.4f} {1e3 * cells:10.4f} "
              f"{1e3 * groups['Clock'][3]:10.4f} {1e3 * leakage:10.4f} {annotated:8.1f}%")
        if annotated < LEAST_ANNOTATED_PCT:
            faults.append(f"the {name} activity covers {annotated:.1f}% of the pins, under {LEAST_ANNOTATED_PCT:g}%")
    if figures["workload"] <= 0:
        fail("the workload's standard-cell power is not positive")
    ratio = 100.0 * figures["idle"] / figures["workload"]
    print(f"idle standard-cell power is {ratio:.2f}% of the workload's (at most {arguments.limit_pct:g}%)")
    if ratio > arguments.limit_pct:
        faults.append(f"idle at {ratio:.2f}% of the workload, over {arguments.limit_pct:g}%")
    if faults:
        fail("; ".join(faults))
    print("idle_power: PASS")


if __name__ == "__main__":
    main()
