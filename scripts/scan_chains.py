#!/usr/bin/env python3
# ============================================================================
# scan_chains.py
# Scan chain trace and shift simulation of netlists
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from gate_sim import CheckError, need_files, run, tail, verilate, write_stubs  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
STATE = re.compile(r"^(DFF|DHL|DLL|ASYNC_DFF|SDF)\w*_ASAP7_75t_(L|R|SL)$")


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


# ============================================================================
# Flat netlist
# ============================================================================

def flatten(top, netlists, models, stubs, folder):
    out = folder / "flat.json"
    log = folder / "flatten.log"
    commands = [f"read_verilog -sv -lib {path}" for path in list(models) + [stubs]]
    commands += [f"read_verilog -sv {path}" for path in netlists]
    commands += [f"hierarchy -check -top {top}", "flatten", f"write_json {out}"]
    result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", "; ".join(commands)], capture_output=True, text=True)
    if result.returncode != 0 or not out.exists():
        raise CheckError(f"yosys could not read the netlists; see {log}\n{result.stderr[-1500:]}")
    design = json.loads(out.read_text())
    if top not in design["modules"]:
        raise CheckError(f"the flat netlist has no module {top}")
    return design["modules"][top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.loads = {}
        self.drivers = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions.get(pin) == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        self.net_names = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, str) and (bit not in self.net_names or not name.startswith("$")):
                    self.net_names[bit] = f"{name}[{index + net.get('offset', 0)}]" if len(net["bits"]) > 1 else name

    def port_bits(self, name):
        if name not in self.ports:
            raise CheckError(f"the top has no port {name}")
        return self.ports[name]["bits"]

    def pin_bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin)
        if not bits or isinstance(bits[0], str):
            return None
        return bits[0]

    def kind(self, cell):
        return self.cells[cell]["type"]


# ============================================================================
# Chain trace
# ============================================================================

# From a net, through buffers and inverters, to every scan input or scan_out
# bit that it reaches, with the inversions on the way.
def reached(netlist, start, out_bits):
    found = []
    frontier = [(start, 0)]
    seen = set()
    while frontier:
        bit, inversions = frontier.pop()
        if bit is None or bit in seen:
            continue
        seen.add(bit)
        if bit in out_bits:
            found.append(("port", out_bits[bit], inversions))
        for cell, pin in netlist.loads.get(bit, []):
            kind = netlist.kind(cell)
            if SCAN_FLOP.match(kind) and pin == "SI":
                found.append(("flop", cell, inversions))
            elif BUFFER.match(kind) and pin == "A":
                frontier.append((netlist.pin_bit(cell, "Y"), inversions))
            elif INVERTER.match(kind) and pin == "A":
                frontier.append((netlist.pin_bit(cell, "Y"), inversions + 1))
    return found


def trace_chain(netlist, chain, in_bits, out_bits, owner):
    bit = in_bits[chain]
    flops = []
    inversions = 0
    while True:
        found = reached(netlist, bit, out_bits)
        where = netlist.net_names.get(bit, str(bit))
        if not found:
            raise CheckError(f"chain {chain}: after {len(flops)} flops, net {where} reaches no scan input and no scan_out")
        if len(found) > 1:
            targets = ", ".join(str(target) for _, target, _ in found[:3])
            raise CheckError(f"chain {chain}: after {len(flops)} flops, net {where} branches to {targets}")
        kind, target, links = found[0]
        inversions += links
        if kind == "port":
            if target != chain:
                raise CheckError(f"chain {chain}: ends at scan_out[{target}]")
            if not flops:
                raise CheckError(f"chain {chain}: holds no flop")
            return flops, inversions
        if target in owner:
            raise CheckError(f"chain {chain}: reaches {target} again, which chain {owner[target]} holds")
        owner[target] = chain
        flops.append(target)
        if netlist.pin_bit(target, "QN") is not None:
            bit = netlist.pin_bit(target, "QN")
            inversions += 1
        else:
            raise CheckError(f"chain {chain}: {target} has no QN connected")


# Back from a pin through buffers and inverters to the port that drives it.
def source_port(netlist, bit, port_of, cache):
    path = []
    inversions = 0
    while bit not in port_of and bit not in cache:
        if bit is None or bit not in netlist.drivers or len(path) > 64:
            break
        path.append((bit, inversions))
        cell, _ = netlist.drivers[bit]
        kind = netlist.kind(cell)
        if BUFFER.match(kind):
            bit = netlist.pin_bit(cell, "A")
        elif INVERTER.match(kind):
            bit = netlist.pin_bit(cell, "A")
            inversions += 1
        else:
            break
    if bit in cache:
        port, more = cache[bit]
        result = (port, None if more is None else more + inversions)
    elif bit in port_of:
        result = (port_of[bit], inversions)
    else:
        result = (None, None)
    for step, before in path:
        cache[step] = (result[0], None if result[1] is None else result[1] - before)
    return result


def survey(netlist, chains):
    in_bits = netlist.port_bits("scan_in")
    out_bits = {bit: index for index, bit in enumerate(netlist.port_bits("scan_out")) if not isinstance(bit, str)}
    if len(in_bits) != chains or len(out_bits) != chains:
        raise CheckError(f"scan_in and scan_out have {len(in_bits)} and {len(out_bits)} bits, not {chains}")
    faults = []
    owner = {}
    table = {}
    for chain in range(chains):
        try:
            table[chain] = trace_chain(netlist, chain, in_bits, out_bits, owner)
        except CheckError as error:
            faults.append(str(error))

    # Full scan, and scan_en on every scan enable and test enable
    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell["type"])]
    other_state = sorted(name for name, cell in netlist.cells.items()
                         if STATE.match(cell["type"]) and not SCAN_FLOP.match(cell["type"]))
    unchained = sorted(name for name in scan_flops if name not in owner)
    if other_state:
        faults.append(f"{len(other_state)} flops or latches are no scan flops, e.g. {other_state[0]}")
    if unchained:
        faults.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, e.g. {unchained[0]}")

    enable_bit = netlist.port_bits("scan_en")[0]
    port_of = {enable_bit: "scan_en"}
    cache = {}
    gates = sorted(name for name, cell in netlist.cells.items() if CLOCK_GATE.match(cell["type"]))
    wrong = []
    for name in scan_flops + gates:
        port, inversions = source_port(netlist, netlist.pin_bit(name, "SE"), port_of, cache)
        if port != "scan_en" or inversions % 2:
            wrong.append(name)
    if wrong:
        faults.append(f"{len(wrong)} scan enables or gate test enables are not driven by scan_en, e.g. {wrong[0]}")
    return table, gates, len(scan_flops), faults


# ============================================================================
# Shift simulation
# ============================================================================

def simulate(arguments, folder, table, chains, gates, netlists, stubs):
    chain_file = folder / "chains.txt"
    # A chain that did not trace is given length 0 and is reported unchecked.
    lines = [f"{len(table[k][0])} {table[k][1]}" if k in table else "0 0" for k in range(chains)]
    chain_file.write_text("\n".join(lines) + "\n")

    bench = Path(arguments.bench)
    files = [arguments.cells] + arguments.models + [stubs] + arguments.netlist + [bench]
    binary = verilate(bench.stem, files, folder, includes=[bench.parent])
    text = run(binary, [f"+chains={chain_file}"], folder / "shift.log", timeout=arguments.timeout)

    faults = []
    results = {int(k): (int(length), int(checked), int(errors)) for k, length, checked, errors in
               re.findall(r"^CHAIN (\d+) length (\d+) checked (\d+) errors (\d+)$", text, re.M)}
    for chain in range(chains):
        if chain not in table:
            continue
        if chain not in results:
            faults.append(f"chain {chain}: the bench printed no result")
            continue
        length, checked, errors = results[chain]
        print(f"chain {chain:2d}  {length:5d} flops  {table[chain][1] % 2 and 'inverting' or 'upright':9s}  "
              f"{checked:5d} bits checked  {errors:5d} errors")
        if errors or not checked:
            faults.append(f"chain {chain}: {errors} of {checked} bits arrived wrong at scan_out[{chain}]")
        if length > arguments.max_flops:
            faults.append(f"chain {chain}: {length} flops, over the {arguments.max_flops} allowed")

    reported = dict(re.findall(r"^GATE (\S+) ENA=(\S+)$", text, re.M))
    open_gates = [name for name, value in reported.items() if value != "0"]
    if len(reported) != len(gates):
        faults.append(f"{len(reported)} of {len(gates)} clock gates saw scan_en rise at their test enable")
    if open_gates:
        faults.append(f"{len(open_gates)} clock gates were open in functional terms at the shift, e.g. {open_gates[0]}")
    else:
        print(f"clock gates: {len(reported)} closed in functional terms and opened by scan_en")
    if len(table) == chains and "SCAN PASS" not in text and not faults:
        faults.append(f"the bench gave no SCAN PASS; see {folder / 'shift.log'}\n{tail(folder / 'shift.log', 10)}")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan chain trace and shift simulation")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--netlist", nargs="+", required=True, help="the top's netlist first, then any block's")
    parser.add_argument("--cells", required=True, help="cell models from cell_models.py")
    parser.add_argument("--models", nargs="+", required=True, help="clock gate and macro models")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--max-flops", type=int, required=True, help="longest chain allowed")
    arguments = parser.parse_args()

    folder = Path(arguments.build)
    folder.mkdir(parents=True, exist_ok=True)
    try:
        need_files(arguments.netlist, "netlist")
        need_files([arguments.cells], "cell models")
        need_files(arguments.models, "model")
        need_files([arguments.bench], "bench")
        stubs = folder / "stubs.v"
        write_stubs(arguments.netlist, [arguments.cells] + arguments.models, stubs)

        netlist = Netlist(flatten(arguments.top, arguments.netlist, [arguments.cells] + arguments.models, stubs, folder))
        table, gates, flops, faults = survey(netlist, arguments.chains)
        print(f"{arguments.top}: {flops} scan flops, {sum(len(flops) for flops, _ in table.values())} on "
              f"{len(table)} traced chains of {arguments.chains}, {len(gates)} clock gates")
        for fault in faults:
            print(f"  {fault}")
        if table:
            faults += simulate(arguments, folder, table, arguments.chains, gates, arguments.netlist, stubs)
    except CheckError as error:
        fail(str(error))
    if faults:
        fail(f"{len(faults)} faults in {arguments.top}'s chains:\n  " + "\n  ".join(faults))
    print(f"scan_chains: PASS: {arguments.chains} chains of {arguments.top} shift through")


if __name__ == "__main__":
    main()
