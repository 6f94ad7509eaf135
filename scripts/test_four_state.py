#!/usr/bin/env python3
# Four-state check on broken copies of the partition's netlist
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import scan_shift  # noqa: E402

SCRIPT = Path(__file__).parent / "four_state.py"
SIMPLE_NAME = re.compile(r"[A-Za-z_][\w$]*")


def say(text):
    print(f"test_four_state: {text}", flush=True)


# netlist edits

def instance_body(text, instance):
    """The span of one instance's pin list in a netlist's text."""
    handle = re.escape(instance) if SIMPLE_NAME.fullmatch(instance) else re.escape("\\" + instance)
    match = re.search(rf"^[ \t]*\S+[ \t]+{handle}\s+\((.*?)\);", text, re.M | re.S)
    if not match:
        raise LookupError(f"no instance {instance} in the netlist")
    return match.start(1), match.end(1)


def reconnect(text, instance, pin, net):
    start, end = instance_body(text, instance)
    body, count = re.subn(rf"\.{pin}\s*\([^()]*\)", lambda _: f".{pin}({net})", text[start:end])
    if count != 1:
        raise LookupError(f"{instance} has no pin {pin}")
    return text[:start] + body + text[end:]


def declare(text, wire):
    """Declare a new wire ahead of the module's first input."""
    match = re.search(r"^[ \t]*input\b", text, re.M)
    return text[:match.start()] + f" wire {wire};\n" + text[match.start():]


# netlist facts

class Design:
    def __init__(self, netlist):
        cells = scan_shift.read_liberty(scan_shift.LIBERTY)
        self.flat = scan_shift.Flat(scan_shift.read_netlist([netlist]), "rds_part", cells)
        self.tracer = scan_shift.Chains(self.flat, "rds_part", set())

    def name(self, index):
        return self.flat.leaves[index][1]

    def register(self, index):
        cell = self.flat.cell(index)
        return cell is not None and cell.sequential and not cell.clock_gate

    def has_reset(self, index):
        net = self.flat.net_of(index, "RESET_B")
        return net is not None and (self.tracer.source_of(net) or ("",))[0] != "constant"

    def feeding(self, index):
        """The registers whose outputs reach a register's data pin through logic."""
        found, seen = set(), set()
        queue = [self.flat.net_of(index, "D")]
        while queue and len(seen) < 20000:
            net = queue.pop()
            if net is None or net in seen or net.startswith("'"):
                continue
            seen.add(net)
            for driver, _ in self.flat.drivers.get(net, []):
                if driver is None or self.flat.cell(driver) is None:
                    continue
                if self.register(driver):
                    found.add(driver)
                else:
                    queue += [self.flat.net_of(driver, pin) for pin in self.flat.cell(driver).inputs()]
        return found

    def holding_register(self, port):
        """The reset register nearest to an output that feeds its own data pin."""
        source = self.tracer.source_of(self.flat.find(port))
        if not source or source[0] != "flop":
            raise LookupError(f"{port} comes from no register")
        queue, seen = [source[1]], {source[1]}
        while queue:
            index = queue.pop(0)
            feeding = self.feeding(index)
            if self.has_reset(index) and index in feeding:
                return self.name(index)
            for other in sorted(feeding - seen):
                seen.add(other)
                queue.append(other)
        raise LookupError(f"no reset register that holds its value feeds {port}")

    def port_driver(self, port):
        drivers = self.flat.drivers.get(self.flat.find(port), [])
        if len(drivers) != 1 or drivers[0][0] is None:
            raise LookupError(f"{port} has {len(drivers)} drivers")
        return self.name(drivers[0][0]), drivers[0][1]


# damage

def holding_register_without_reset(text, design):
    """Tie high the reset of the nearest register behind res_valid that holds its own value."""
    register = design.holding_register("res_valid")
    say(f"  {register} loses its reset")
    return reconnect(text, register, "RESET_B", "1'b1"), r"FAIL res_valid known"


def synchroniser_without_reset(text, design):
    """Tie high the resets of the partition's reset synchroniser, so the registers never see the reset."""
    instance = re.search(r"^\s*rds_reset_sync\s+(\w+)", Path("rtl/rds_part.sv").read_text(), re.M).group(1)
    stages = [design.name(index) for index in range(len(design.flat.leaves))
              if design.name(index).startswith(f"{instance}.") and design.register(index)]
    if not stages:
        raise LookupError(f"no registers of {instance} in the netlist")
    for stage in stages:
        text = reconnect(text, stage, "RESET_B", "1'b1")
    say(f"  {', '.join(stages)} lose their reset")
    return text, r"FAIL (res_valid|chain_out_valid|scan_out) known"


def floating_output(text, design):
    """Disconnect the driver of chain_out_valid, so the output floats."""
    driver, pin = design.port_driver("chain_out_valid")
    say(f"  {driver}/{pin} no longer drives chain_out_valid")
    return reconnect(declare(text, "chain_out_valid_open"), driver, pin, "chain_out_valid_open"), \
        r"FAIL chain_out_valid known"


DAMAGE = [holding_register_without_reset, synchroniser_without_reset, floating_output]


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
    last = [line for line in output.splitlines() if re.match(r"four_state: (PASS|FAIL \()", line)]
    return f"exit {code}, {last[-1].removeprefix('four_state: ') if last else 'no verdict line'}"


def findings(output):
    return [line for line in output.splitlines() if line.startswith("four_state: FAIL ") and
            not line.startswith("four_state: FAIL (")]


def main():
    parser = argparse.ArgumentParser(description="Break copies of the partition's netlist and see four_state.py fail "
                                     "on each.")
    parser.add_argument("--netlist", type=Path, default=Path("build/rds_part/final.v"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run of the check")
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_four_state"))
    args = parser.parse_args()

    # inputs
    if not args.netlist.is_file():
        say(f"missing input {args.netlist}")
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)
    say(f"reading {args.netlist}")
    design = Design(args.netlist)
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
            broken, finding = damage(text, design)
        except (AttributeError, LookupError) as error:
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
