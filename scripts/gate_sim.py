# ============================================================================
# gate_sim.py
# Netlist simulation helpers shared by the checks
# ============================================================================

import os
import re
import subprocess
from pathlib import Path

THREADS = 4


class CheckError(Exception):
    pass


def need_files(paths, what):
    for path in paths:
        if not Path(path).is_file():
            raise CheckError(f"{what} {path} does not exist")


def tail(path, lines=30):
    text = Path(path).read_text(errors="replace").splitlines() if Path(path).exists() else []
    return "\n".join(text[-lines:])


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    return names


# ============================================================================
# Physical-only cells
# ============================================================================

# Tap, fill and decap cells stand in a netlist without connections and have
# no Liberty function, so each gets an empty module.
def write_stubs(netlists, models, out):
    pinless = set()
    for path in netlists:
        text = Path(path).read_text(errors="replace")
        pinless.update(re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\(\s*\)\s*;", text, re.M))
    missing = sorted(pinless - defined_modules(models))
    Path(out).write_text("".join(f"module {name};\nendmodule\n" for name in missing))
    return missing


# ============================================================================
# Verilator
# ============================================================================

def verilate(top, files, folder, includes=(), trace=None, timeout=3600):
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "build.log"
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS), "--top-module", top,
               "-Mdir", str(folder / "obj"), "-o", top, "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--x-initial", "unique", "--x-assign", "unique"]
    command += [f"+incdir+{path}" for path in includes]
    if trace:
        command.append(f"--trace-{trace}")
    command += [str(path) for path in files]
    binary = folder / "obj" / top

    # A model built by the same command from inputs no newer than it is reused.
    record = folder / "build.cmd"
    text = " ".join(command) + "\n"
    if (binary.exists() and record.exists() and record.read_text() == text
            and binary.stat().st_mtime > max(Path(path).stat().st_mtime for path in files)):
        return binary
    record.write_text(text)
    environment = dict(os.environ, MAKEFLAGS=f"-j{THREADS}")
    binary.unlink(missing_ok=True)
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, env=environment)
    except subprocess.TimeoutExpired:
        raise CheckError(f"Verilator build of {top} ran past {timeout} s; see {log}")
    if result.returncode != 0 or not binary.exists():
        raise CheckError(f"Verilator build of {top} failed; see {log}\n{tail(log)}")
    return binary


def run(binary, arguments, log, timeout=1800, cwd=None):
    command = [str(binary), "+verilator+rand+reset+2", "+verilator+seed+7"] + list(arguments)
    Path(log).with_suffix(".cmd").write_text(" ".join(command) + "\n")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{Path(binary).name} ran past {timeout} s; see {log}")
    text = Path(log).read_text(errors="replace")
    if result.returncode != 0:
        raise CheckError(f"{Path(binary).name} stopped with code {result.returncode}; see {log}\n{tail(log)}")
    return text
