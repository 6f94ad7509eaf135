#!/usr/bin/env python3
# Hand-off timing check on broken copies of its inputs
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "handoff_timing.py"
PROJECT = SCRIPT.parent.parent
LEVEL = "rds_part"
MODE = "func"
CORNER = "slow"
SIGNOFF_CORNER = "slow_1p08V_125C"
SDC = f"{LEVEL}_{MODE}_{CORNER}.sdc"
FACTS = f"timing/{MODE}/{SIGNOFF_CORNER}/sta.tsv"


def say(text):
    print(f"test_handoff_timing: {text}", flush=True)


# damage

def shifted_input_delay(folder):
    """Move the resolved -max input delay 50 ps later."""
    path = folder / "handoff" / LEVEL / SDC
    text, count = re.subn(r"^(set_input_delay -clock core_clk -max )(\S+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) + 0.05:.4f}", path.read_text(), flags=re.M)
    if count != 1:
        raise LookupError(f"no resolved -max input delay in {SDC}")
    path.write_text(text)
    return rf"FAIL {LEVEL} {MODE} {CORNER} port paths"


def shifted_output_delay(folder):
    """Move the resolved -min output delay 20 ps earlier."""
    path = folder / "handoff" / LEVEL / SDC
    text, count = re.subn(r"^(set_output_delay -clock core_clk -min )(\S+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) - 0.02:.4f}", path.read_text(), flags=re.M)
    if count != 1:
        raise LookupError(f"no resolved -min output delay in {SDC}")
    path.write_text(text)
    return rf"FAIL {LEVEL} {MODE} {CORNER} port paths"


def ideal_clock(folder):
    """Leave out the resolved SDC's propagated clock."""
    path = folder / "handoff" / LEVEL / SDC
    text, count = re.subn(r"^set_propagated_clock .*\n", "", path.read_text(), flags=re.M)
    if count != 1:
        raise LookupError(f"no set_propagated_clock in {SDC}")
    path.write_text(text)
    return rf"FAIL {LEVEL} {MODE} {CORNER} worst (setup|hold)"


def missing_figure(folder):
    """Drop sign-off's worst hold of the mode and corner from its report."""
    path = folder / "signoff" / LEVEL / "report.json"
    report = json.loads(path.read_text())
    key = f"hold_slack_{MODE}_{SIGNOFF_CORNER}_ns"
    if key not in report.get("figures", {}):
        raise LookupError(f"no {key} in sign-off's report")
    del report["figures"][key]
    path.write_text(json.dumps(report))
    return rf"FAIL {LEVEL} {MODE} {CORNER} worst hold"


def garbled_facts(folder):
    """Cut the last field off one slack row of sign-off's timing facts."""
    path = folder / "signoff" / LEVEL / FACTS
    text, count = re.subn(r"^(slack\t.*)\t[^\t\n]*$", r"\1", path.read_text(), count=1, flags=re.M)
    if count != 1:
        raise LookupError("no slack row in sign-off's timing facts")
    path.write_text(text)
    return rf"FAIL {LEVEL} {MODE} {CORNER} endpoints: cannot parse"


def missing_spef(folder):
    """Remove the hand-off SPEF of the corner."""
    (folder / "handoff" / LEVEL / f"{LEVEL}_{CORNER}.spef").unlink()
    return rf"missing .*{LEVEL}_{CORNER}\.spef"


# Each damage with the file that it changes, which is copied rather than linked.
DAMAGE = [(shifted_input_delay, SDC), (shifted_output_delay, SDC), (ideal_clock, SDC), (missing_figure, "report.json"),
          (garbled_facts, "sta.tsv"), (missing_spef, None)]


# runs

def prepare(folder, handoff, signoff, broken):
    """Lay out the check's inputs in a folder, linked to the real ones apart from the copies that break."""
    shutil.rmtree(folder, ignore_errors=True)
    files = {folder / "handoff" / LEVEL / name: handoff / LEVEL / name
             for name in (f"{LEVEL}.v", f"{LEVEL}_{CORNER}.spef", SDC)}
    files[folder / "signoff" / LEVEL / "report.json"] = signoff / LEVEL / "report.json"
    files[folder / "signoff" / LEVEL / FACTS] = signoff / LEVEL / FACTS
    for target, source in files.items():
        target.parent.mkdir(parents=True, exist_ok=True)
        if target.name in broken:
            shutil.copyfile(source, target)
        else:
            target.symlink_to(source)


def run_check(folder, timeout):
    """Run the check on one folder's inputs; return its exit code, output and seconds."""
    start = time.monotonic()
    command = [sys.executable, str(SCRIPT), "--levels", LEVEL, "--modes", MODE, "--corners", CORNER,
               "--handoff", str(folder / "handoff"), "--signoff", str(folder / "signoff"), "--jobs", "1",
               "--timeout", str(timeout), "--out", str(folder / "check")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout + 600, cwd=PROJECT)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout + 600} s", time.monotonic() - start
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdict(code, output):
    if code is None:
        return output
    last = [line for line in output.splitlines() if re.match(r"handoff_timing: (PASS$|FAIL \()", line)]
    return f"exit {code}, {last[-1].removeprefix('handoff_timing: ') if last else 'no verdict line'}"


def main():
    parser = argparse.ArgumentParser(description="Break copies of the hand-off timing check's inputs for the "
                                     "partition's functional mode at the slow corner, and see handoff_timing.py "
                                     "fail on each.")
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one sta session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_handoff_timing"))
    args = parser.parse_args()
    handoff, signoff, out = args.handoff.resolve(), args.signoff.resolve(), args.out.resolve()

    # inputs
    needed = [handoff / LEVEL / name for name in (f"{LEVEL}.v", f"{LEVEL}_{CORNER}.spef", SDC)]
    needed += [signoff / LEVEL / "report.json", signoff / LEVEL / FACTS]
    missing = [path for path in needed if not path.is_file()]
    for path in missing:
        say(f"missing input {path}")
    if missing:
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)

    # Run the check on the unbroken inputs, which must pass.
    passed = failed = 0
    prepare(out / "unbroken", handoff, signoff, set())
    code, output, seconds = run_check(out / "unbroken", args.timeout)
    (out / "unbroken.log").write_text(output)
    unbroken = f"{verdict(code, output)} in {seconds:.0f} s"
    say(f"{'ok' if code == 0 else 'FAIL'} unbroken inputs: {unbroken}")
    passed += code == 0
    failed += code != 0

    # Break each copy and expect the finding that its damage causes.
    for damage, changed in DAMAGE:
        name = damage.__name__
        say(f"{name}: {damage.__doc__.rstrip('.')}")
        folder = out / name
        prepare(folder, handoff, signoff, {changed})
        try:
            finding = damage(folder)
        except LookupError as error:
            say(f"FAIL {name}: cannot break the inputs: {error}")
            failed += 1
            continue
        code, output, seconds = run_check(folder, args.timeout)
        (out / f"{name}.log").write_text(output)
        hits = [line for line in output.splitlines() if re.search(finding, line)]
        caught = code not in (None, 0) and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: {verdict(code, output)} in {seconds:.0f} s")
        for line in hits[:3]:
            say(f"  {line[:200]}")
        if not caught:
            say(f"  expected a finding like /{finding}/, see {out / (name + '.log')}")
        passed += caught
        failed += not caught

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
