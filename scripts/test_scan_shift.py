#!/usr/bin/env python3
# Scan shift check on broken copies of the partition's netlist
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_shift  # noqa: E402

SCRIPT = Path(__file__).parent / "scan_shift.py"
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


def say(text):
    print(f"test_scan_shift: {text}", flush=True)


# netlist edits

def instance_body(text, instance):
    """The span of one instance's pin list in a netlist's text."""
    handle = re.escape(instance) if SIMPLE_NAME.fullmatch(instance) else re.escape("\\" + instance)
    match = re.search(rf"^[ \t]*\S+[ \t]+{handle}\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        raise LookupError(f"no instance {instance} in the netlist")
    return match.start(1), match.end(1)


def connection(text, instance, pin):
    start, end = instance_body(text, instance)
    match = re.search(rf"\.{pin}\s*\(([^()]*)\)", text[start:end])
    if not match:
        raise LookupError(f"{instance} has no pin {pin}")
    return match.group(1)


def reconnect(text, instance, pin, net):
    start, end = instance_body(text, instance)
    body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise LookupError(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


# damage

def cut_chain(text, chains):
    """Tie one scan input in the middle of chain 3 low."""
    return reconnect(text, chains[3][10], "SCD", "1'b0"), r"FAIL chain 3 runs from scan_in\[3\] to scan_out\[3\]"


def swap_between_chains(text, chains):
    """Swap the scan inputs of two registers on chains 1 and 2."""
    first, second = chains[1][100], chains[2][100]
    first_net, second_net = connection(text, first, "SCD"), connection(text, second, "SCD")
    text = reconnect(text, first, "SCD", second_net)
    return reconnect(text, second, "SCD", first_net), r"FAIL chain 1 runs from scan_in\[1\] to scan_out\[1\]"


def stuck_enable(text, chains):
    """Hold one register of chain 5 in capture, so the trace is whole but the shift breaks."""
    return reconnect(text, chains[5][200], "SCE", "1'b0"), r"FAIL chain 5 shifts"


def other_clock(text, chains):
    """Clock one register of chain 6 from scan_mode."""
    return reconnect(text, chains[6][20], "CLK", "scan_mode"), r"FAIL chain 6 stays on core_clk"


def used_spare_off_chain(text, chains):
    """Give a free spare flop the data of a chain register, leaving it off every chain."""
    spare = re.search(r"^[ \t]*sg13g2_sdfrbpq_1[ \t]+(spare_\d+_\d+)\s", text, re.M)
    if not spare:
        raise LookupError("no spare flop in the netlist")
    net = connection(text, chains[0][0], "Q")
    return reconnect(text, spare.group(1), "D", net), r"FAIL every one of \d+ flops is on a chain"


DAMAGE = [cut_chain, swap_between_chains, stuck_enable, other_clock, used_spare_off_chain]


# runs

def run_check(netlist, out, timeout):
    """Run the check on one netlist; return its exit code, output and seconds."""
    start = time.monotonic()
    command = [sys.executable, str(SCRIPT), "rds_part", "--netlist", str(netlist), "--out", str(out)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s", time.monotonic() - start
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdict(code, output):
    if code is None:
        return output
    last = [line for line in output.splitlines() if line.startswith("scan_shift: PASS") or
            line.startswith("scan_shift: FAIL (")]
    return f"exit {code}, {last[-1].removeprefix('scan_shift: ') if last else 'no verdict line'}"


def findings(output):
    return [line for line in output.splitlines() if line.startswith("scan_shift: FAIL ") and
            not line.startswith("scan_shift: FAIL (")]


def main():
    parser = argparse.ArgumentParser(description="Break copies of the partition's netlist and see scan_shift.py fail "
                                     "on each.")
    parser.add_argument("--netlist", type=Path, default=Path("build/rds_part/final.v"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run of the check")
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_scan_shift"))
    args = parser.parse_args()

    # inputs
    if not args.netlist.is_file():
        say(f"missing input {args.netlist}")
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)

    # Trace the chains of the real netlist to pick the registers to break.
    say(f"tracing the chains of {args.netlist}")
    cells = scan_shift.read_liberty(scan_shift.LIBERTY)
    flat = scan_shift.Flat(scan_shift.read_netlist([args.netlist]), "rds_part", cells)
    tracer = scan_shift.Chains(flat, "rds_part", scan_shift.synchroniser_instances("rtl"))
    chains = [[flat.leaves[index][1] for index in tracer.trace(chain)[0]] for chain in range(8)]
    say("chain lengths " + " ".join(str(len(chain)) for chain in chains))
    text = args.netlist.read_text()

    # Run the check on the unbroken netlist for its verdict.
    say(f"checking the unbroken netlist {args.netlist}")
    code, output, seconds = run_check(args.netlist, args.out / "unbroken", args.timeout)
    (args.out / "unbroken.log").write_text(output)
    unbroken = f"{verdict(code, output)} in {seconds:.0f} s"
    unbroken_findings = findings(output)
    say(f"unbroken netlist: {unbroken}")
    for line in unbroken_findings:
        say(f"  {line}")

    # Break each copy and expect the finding that its damage causes.
    passed = failed = 0
    for damage in DAMAGE:
        name = damage.__name__
        say(f"{name}: {damage.__doc__.splitlines()[0].rstrip('.')}")
        try:
            broken, finding = damage(text, chains)
        except (IndexError, LookupError) as error:
            say(f"FAIL {name}: cannot break the netlist: {error}")
            failed += 1
            continue
        copy = args.out / f"{name}.v"
        copy.write_text(broken)
        code, output, seconds = run_check(copy, args.out / name, args.timeout)
        (args.out / f"{name}.log").write_text(output)
        hits = [line for line in output.splitlines() if re.search(finding, line)]
        caught = code not in (None, 0) and "FAIL" in output and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: {verdict(code, output)} in {seconds:.0f} s")
        for line in hits or findings(output)[:3]:
            say(f"  {line}")
        if not caught:
            say(f"  expected a finding like /{finding}/, see {args.out / (name + '.log')}")
        elif any(re.search(finding, line) for line in unbroken_findings):
            say(f"  the unbroken netlist fails a finding like /{finding}/ too")
        passed += caught
        failed += not caught

    say(f"unbroken netlist: {unbroken}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
