#!/usr/bin/env python3
# Unit benches in Verilator
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOOL = "unit_bench"
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]

# each bench with its top module and the RTL files that it reads, package first
BENCHES = {
    "top_regs": {
        "bench": "tb/top_regs_tb.sv",
        "top": "top_regs_tb",
        "rtl": ["rds_pkg.sv", "rds_clock_gate.sv", "rds_event_timer.sv", "rds_top_regs.sv"],
    },
}


def say(text):
    print(f"{TOOL}: {text}", flush=True)


def run(command, log, timeout):
    """Run a command into a log. Returns the output, or None and the reason."""
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired as error:
        log.write_text(error.stdout.decode() if isinstance(error.stdout, bytes) else (error.stdout or ""))
        return None, f"timed out after {timeout} s"
    log.write_text(result.stdout)
    if result.returncode != 0:
        return None, f"exit code {result.returncode}"
    return result.stdout, ""


def read_misses(path):
    """Listed misses by bench: case name and reason, from lines 'bench: case name  reason'."""
    misses = {}
    if path is None or not path.exists():
        return misses
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = re.match(r"^(\w+): (.+?)  +(\S.*)$", line)
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        misses.setdefault(match.group(1), {})[match.group(2)] = match.group(3)
    return misses


def judge(text, listed=None):
    """The failed cases, the listed misses seen and the faults of a bench's output. A failed case on the list
    of misses is no fault, and a listed case that passes or is never run is one."""
    listed = listed or {}
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    cases = [line for line in lines if line.startswith("case ")]
    failed = [line for line in cases if ": FAIL" in line]
    names = {line[len("case "):].split(": ", 1)[0]: line for line in cases}
    missed = [line for line in failed if line[len("case "):].split(": ", 1)[0] in listed]
    failed = [line for line in failed if line not in missed]
    faults = []
    if not cases:
        faults.append("no case was reported")
    for name in listed:
        if name not in names:
            faults.append(f"the listed miss '{name}' was not run")
        elif ": FAIL" not in names[name]:
            faults.append(f"the listed miss '{name}' now passes; take it off the list")
    if any(re.search(r"%Error|\$error|Assertion failed", line) for line in lines):
        faults.append("an error or a failed assertion in the output")
    tally = [line for line in lines if re.match(r"^\d+ checks, \d+ failed$", line)]
    if not tally:
        faults.append("no tally of checks")
    elif int(tally[-1].split()[2]) != len(failed) + len(missed):
        faults.append(f"the tally '{tally[-1]}' does not match {len(failed) + len(missed)} failed cases")
    last = "BENCH FAIL" if failed or missed else "BENCH PASS"
    if not lines or lines[-1].strip() != last:
        faults.append(f"the last line is not {last}")
    return failed, missed, faults


def bench_run(name, rtl_dir, out, timeout, misses):
    setup = BENCHES[name]
    out.mkdir(parents=True, exist_ok=True)
    sources = [rtl_dir / file for file in setup["rtl"]] + [Path(setup["bench"])]

    # inputs
    missing = [str(path) for path in sources + CELL_MODELS if not path.is_file()]
    missing += [tool for tool in ["verilator"] if shutil.which(tool) is None]
    if missing:
        say(f"{name}: missing {', '.join(missing)}")
        return False

    # build
    say(f"{name}: building {', '.join(map(str, sources))}")
    binary = out / "obj" / f"V{setup['top']}"
    command = ["verilator", "--binary", "--timing", "-j", "4", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-DFUNCTIONAL", "--top-module", setup["top"], "-Mdir", str(out / "obj"), "-o", binary.name]
    command += [str(path) for path in sources + CELL_MODELS]
    text, error = run(command, out / "build.log", timeout)
    if text is None or not binary.is_file():
        say(f"{name}: FAIL, the build failed ({error or 'no binary'}), see {out / 'build.log'}")
        return False

    # run
    say(f"{name}: running")
    text, error = run([str(binary)], out / "run.log", timeout)
    if text is None:
        say(f"{name}: FAIL, the run failed ({error}), see {out / 'run.log'}")
        return False
    for line in text.splitlines():
        if line.startswith("case ") or line.startswith("cycle "):
            say(f"{name}: {line}")
    failed, missed, faults = judge(text, misses.get(name, {}))
    for line in missed:
        case = line[len("case "):].split(": ", 1)[0]
        say(f"{name}: listed miss '{case}': {misses[name][case]}")
    for fault in faults:
        say(f"{name}: {fault}")
    if failed or faults:
        say(f"{name}: FAIL ({len(failed)} case{'' if len(failed) == 1 else 's'} failed), see {out / 'run.log'}")
        return False
    say(f"{name}: PASS" + (f" with {len(missed)} listed miss{'es' if len(missed) > 1 else ''}" if missed else ""))
    return True


def main():
    parser = argparse.ArgumentParser(description="Build and run the unit benches in Verilator with the kit's "
                                     "cell models. A bench passes when every case passes and its last line is "
                                     "BENCH PASS.")
    parser.add_argument("benches", nargs="*", default=sorted(BENCHES), help="default: every unit bench")
    parser.add_argument("--rtl-dir", type=Path, default=Path("rtl"))
    parser.add_argument("--out", type=Path, default=Path("build/units"))
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--misses", type=Path, default=Path("tests/unit_misses"),
                        help="cases that fail with a known, written reason")
    args = parser.parse_args()
    try:
        misses = read_misses(args.misses)
    except ValueError as error:
        say(str(error))
        sys.exit(1)
    unknown = [name for name in args.benches if name not in BENCHES]
    if unknown:
        say(f"unknown bench {', '.join(unknown)}; known: {', '.join(sorted(BENCHES))}")
        sys.exit(1)
    results = [bench_run(name, args.rtl_dir, args.out / name, args.timeout, misses) for name in args.benches]
    say(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    sys.exit(0 if all(results) else 1)


if __name__ == "__main__":
    main()
