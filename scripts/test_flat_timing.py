#!/usr/bin/env python3
# Flat timing check on broken copies of its inputs
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "flat_timing.py"
PROJECT = SCRIPT.parent.parent
SLOW = "slow_1p08V_125C"


def say(text):
    print(f"test_flat_timing: {text}", flush=True)


# damage

def short_period(inputs):
    """Cut the core clock's period to half in the functional constraints."""
    text, count = re.subn(r"(create_clock -name core_clk -period )(\S+)",
                          lambda match: f"{match.group(1)}{float(match.group(2)) / 2:.4f}", inputs["constraints"])
    if count != 1:
        raise LookupError("no core_clk in the functional constraints")
    return dict(inputs, constraints=text), r"FAIL func slow setup WNS"


def hold_margin(inputs):
    """Ask for 2 ns of hold margin on the core clock."""
    text, count = re.subn(r"set_clock_uncertainty -hold \S+ (\[get_clocks core_clk\])",
                          lambda match: f"set_clock_uncertainty -hold 2.0 {match.group(1)}", inputs["constraints"])
    if count != 1:
        raise LookupError("no core_clk hold uncertainty in the functional constraints")
    return dict(inputs, constraints=text), r"FAIL func slow hold WNS"


def dropped_net(inputs):
    """Leave one loaded signal net inside the partition out of its SPEF."""
    text = inputs["part_spef"]
    for match in re.finditer(r"^\*D_NET \S+ \S+\n\*CONN\n(.*?)^\*CAP", text, re.M | re.S):
        conns = match.group(1).splitlines()
        inside = all(line.startswith("*I ") for line in conns)
        if inside and len(conns) >= 3 and sum(" O " in line for line in conns) == 1:
            end = text.index("\n*END\n", match.start()) + len("\n*END\n")
            return dict(inputs, part_spef=text[:match.start()] + text[end:]), \
                r"FAIL func slow rds_part's SPEF under u_part\d annotates every net"
    raise LookupError("no loaded net inside the partition's SPEF")


def renamed_instance(inputs):
    """Rename in the partition's SPEF one instance that its nets connect."""
    text = inputs["part_spef"]
    pin = re.search(r"^\*I (\*\d+):\S+ I ", text, re.M)
    entry = re.search(rf"^{re.escape(pin.group(1))} (\S+)$", text, re.M) if pin else None
    if not entry:
        raise LookupError("no named instance pin in the partition's SPEF")
    text = text[:entry.end(1)] + "_renamed" + text[entry.end(1):]
    return dict(inputs, part_spef=text), r"FAIL func slow SPEF names found in the netlists"


def missing_partition(inputs):
    """Rename the top's last partition instance."""
    text, count = re.subn(r"^(\s*rds_part\s+)u_part3(\s*\()", r"\1u_part9\2", inputs["top_netlist"], flags=re.M)
    if count != 1:
        raise LookupError("no u_part3 in the top's netlist")
    return dict(inputs, top_netlist=text), r"holds rds_part as .*u_part9"


DAMAGE = [short_period, hold_margin, dropped_net, renamed_instance, missing_partition]


# runs

def run_check(paths, folder, out, timeout):
    """Run the check from a folder, for the functional mode at the slow corner; return its exit code, output and
    seconds."""
    start = time.monotonic()
    command = [sys.executable, str(SCRIPT), "--modes", "func", "--corners", "slow",
               "--top-netlist", str(paths["top_netlist"]), "--part-netlist", str(paths["part_netlist"]),
               "--top-spef-slow", str(paths["top_spef"]), "--part-spef-slow", str(paths["part_spef"]),
               "--jobs", "1", "--timeout", str(timeout), "--out", str(out)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout + 600, cwd=folder)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout + 600} s", time.monotonic() - start
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdict(code, output):
    if code is None:
        return output
    last = [line for line in output.splitlines() if re.match(r"flat_timing: (PASS|FAIL)$|flat_timing: FAIL \(", line)]
    return f"exit {code}, {last[-1].removeprefix('flat_timing: ') if last else 'no verdict line'}"


def findings(output):
    return [line for line in output.splitlines() if line.startswith("flat_timing: FAIL ") and
            not line.startswith("flat_timing: FAIL (")]


def main():
    parser = argparse.ArgumentParser(description="Break copies of the flat timing's constraints, parasitics and "
                                     "netlist and see flat_timing.py fail on each, in the functional mode at the "
                                     "slow corner.")
    parser.add_argument("--top-netlist", type=Path, default=Path("build/signoff/rds_top/layout/final.v"))
    parser.add_argument("--part-netlist", type=Path, default=Path("build/signoff/rds_part/layout/final.v"))
    parser.add_argument("--top-spef", type=Path, default=Path(f"build/signoff/rds_top/parasitics/{SLOW}.spef"))
    parser.add_argument("--part-spef", type=Path, default=Path(f"build/signoff/rds_part/parasitics/{SLOW}.spef"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one sta session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_flat_timing"))
    args = parser.parse_args()
    constraints = PROJECT / "constraints/rds_top_func.sdc"
    paths = {"top_netlist": args.top_netlist.resolve(), "part_netlist": args.part_netlist.resolve(),
             "top_spef": args.top_spef.resolve(), "part_spef": args.part_spef.resolve()}

    # inputs
    missing = [path for path in [*paths.values(), constraints] if not path.is_file()]
    for path in missing:
        say(f"missing input {path}")
    if missing:
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Run the check on the unbroken inputs for their verdict.
    say(f"checking the unbroken top {paths['top_netlist']} with {paths['part_netlist']}")
    code, output, seconds = run_check(paths, PROJECT, out / "unbroken", args.timeout)
    (out / "unbroken.log").write_text(output)
    unbroken = f"{verdict(code, output)} in {seconds:.0f} s"
    unbroken_findings = findings(output)
    say(f"unbroken inputs: {unbroken}")
    for line in unbroken_findings:
        say(f"  {line[:200]}")

    # Break each copy and expect the finding that its damage causes.
    inputs = {"constraints": constraints.read_text(), "top_netlist": paths["top_netlist"].read_text(),
              "part_spef": paths["part_spef"].read_text()}
    passed = failed = 0
    for damage in DAMAGE:
        name = damage.__name__
        say(f"{name}: {damage.__doc__.rstrip('.')}")
        try:
            broken, finding = damage(inputs)
        except LookupError as error:
            say(f"FAIL {name}: cannot break the inputs: {error}")
            failed += 1
            continue

        # Run in a folder of its own, whose constraints the check reads in place of the project's.
        folder = out / name
        shutil.rmtree(folder, ignore_errors=True)
        (folder / "constraints").mkdir(parents=True)
        (folder / "constraints/rds_top_func.sdc").write_text(broken["constraints"])
        (folder / "flow").symlink_to(PROJECT / "flow")
        case = dict(paths)
        for key, suffix in (("top_netlist", ".v"), ("part_spef", ".spef")):
            if broken[key] is not inputs[key]:
                case[key] = folder / f"{key}{suffix}"
                case[key].write_text(broken[key])
        code, output, seconds = run_check(case, folder, folder / "check", args.timeout)
        (out / f"{name}.log").write_text(output)
        hits = [line for line in output.splitlines() if re.search(finding, line)]
        caught = code not in (None, 0) and "FAIL" in output and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: {verdict(code, output)} in {seconds:.0f} s")
        for line in hits or findings(output)[:3]:
            say(f"  {line[:200]}")
        if not caught:
            say(f"  expected a finding like /{finding}/, see {out / (name + '.log')}")
        elif any(re.search(finding, line) for line in unbroken_findings):
            say(f"  the unbroken inputs fail a finding like /{finding}/ too")
        passed += caught
        failed += not caught

    say(f"unbroken inputs: {unbroken}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
