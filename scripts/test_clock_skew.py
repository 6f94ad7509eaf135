#!/usr/bin/env python3
# Clock skew check on broken copies of the partition's parasitics
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).parent / "clock_skew.py"
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SCALE = {"FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3}
LEAF_NET = re.compile(r"clknet_leaf_\d+_core_clk_regs")

# Spare node number for the inserted resistor, well above the extractor's.
SERIES_NODE = 900000


def say(text):
    print(f"test_clock_skew: {text}", flush=True)


# parasitics edits

def unit(text, key):
    match = re.search(rf"^\*{key}_UNIT\s+(\S+)\s+(\w+)", text, re.M)
    if not match:
        raise LookupError(f"no *{key}_UNIT line")
    return float(match.group(1)) * SCALE[match.group(2).upper()]


def net_block(text, net):
    """The span of one net's *D_NET block, found through the name map."""
    mapped = re.search(rf"^(\*\d+) {re.escape(net)}$", text, re.M)
    handle = mapped.group(1) if mapped else net
    start = text.find(f"\n*D_NET {handle} ")
    if start < 0:
        raise LookupError(f"no *D_NET for {net}")
    end = text.find("\n*END", start)
    return handle, start + 1, end


def delay_net(text, net, seconds):
    """Put a resistor in series with the driver of one net, sized to delay its loads by the given time."""
    handle, start, end = net_block(text, net)
    lines = text[start:end].split("\n")
    total = float(lines[0].split()[2]) * unit(text, "C")
    drivers = [line.split()[1] for line in lines if re.match(r"\*P \S+ I\b|\*I \S+ O\b", line)]
    if len(drivers) != 1:
        raise LookupError(f"{net} has {len(drivers)} drivers in the SPEF")
    driver, node = drivers[0], f"{handle}:{SERIES_NODE}"
    ohms = seconds / total / unit(text, "R")
    first = lines.index("*RES") + 1
    count = 0
    for index in range(first, len(lines)):
        words = lines[index].split()
        if len(words) == 4:
            lines[index] = " ".join([words[0]] + [node if word == driver else word for word in words[1:3]] + words[3:])
            count += 1
    lines.append(f"{count + 1} {driver} {node} {ohms:.1f}")
    return text[:start] + "\n".join(lines) + text[end:]


def leaf_nets(text):
    return sorted(set(LEAF_NET.findall(text)), key=lambda name: int(re.search(r"\d+", name).group()))


# damage

def late_leaf(text):
    """Put a resistor worth 1.5 ns of RC before one leaf of the register tree, past the level's 0.6 ns of skew."""
    leaves = leaf_nets(text)
    return delay_net(text, leaves[len(leaves) // 2], 1.5e-9), r"core_clk skew"


def late_root(text):
    """Put a resistor worth 5 ns of RC at the clock root, so every register arrives past 5.1 ns."""
    return delay_net(text, "core_clk", 5e-9), r"core_clk insertion"


DAMAGE = [late_leaf, late_root]


# runs

def run_check(netlist, spefs, out, timeout):
    """Run the check on the partition alone; return its exit code, output and seconds."""
    start = time.monotonic()
    command = [sys.executable, str(SCRIPT), "--part-only", "--part-netlist", str(netlist), "--out", str(out)]
    for corner, path in spefs.items():
        command += [f"--part-spef-{corner}", str(path)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s", time.monotonic() - start
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdict(code, output):
    if code is None:
        return output
    last = [line for line in output.splitlines() if re.match(r"clock_skew: (PASS|FAIL)$|clock_skew: FAIL \(", line)]
    return f"exit {code}, {last[-1].removeprefix('clock_skew: ') if last else 'no verdict line'}"


def findings(output):
    return [line for line in output.splitlines() if line.startswith("clock_skew: FAIL ") and
            not line.startswith("clock_skew: FAIL (")]


def main():
    parser = argparse.ArgumentParser(description="Break copies of the partition's parasitics and see clock_skew.py "
                                     "--part-only fail on each.")
    parser.add_argument("--part-netlist", type=Path, default=Path("build/signoff/rds_part/layout/final.v"))
    for corner, name in CORNERS.items():
        parser.add_argument(f"--part-spef-{corner}", type=Path,
                            default=Path(f"build/signoff/rds_part/parasitics/{name}.spef"))
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one run of the check")
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_clock_skew"))
    args = parser.parse_args()
    spefs = {corner: getattr(args, f"part_spef_{corner}") for corner in CORNERS}

    # inputs
    missing = [path for path in [args.part_netlist, *spefs.values()] if not path.is_file()]
    for path in missing:
        say(f"missing input {path}")
    if missing:
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)

    # Run the check on the unbroken parasitics for their verdict.
    say(f"checking the unbroken partition {args.part_netlist}")
    code, output, seconds = run_check(args.part_netlist, spefs, args.out / "unbroken", args.timeout)
    (args.out / "unbroken.log").write_text(output)
    unbroken = f"{verdict(code, output)} in {seconds:.0f} s"
    unbroken_findings = findings(output)
    say(f"unbroken partition: {unbroken}")
    for line in unbroken_findings:
        say(f"  {line}")

    # Break each copy and expect the finding that its damage causes.
    texts = {corner: path.read_text() for corner, path in spefs.items()}
    passed = failed = 0
    for damage in DAMAGE:
        name = damage.__name__
        say(f"{name}: {damage.__doc__.rstrip('.')}")
        folder = args.out / name
        folder.mkdir(exist_ok=True)
        copies = {}
        try:
            for corner, text in texts.items():
                broken, finding = damage(text)
                copies[corner] = folder / spefs[corner].name
                copies[corner].write_text(broken)
        except (IndexError, LookupError, ValueError) as error:
            say(f"FAIL {name}: cannot break the parasitics: {error}")
            failed += 1
            continue
        code, output, seconds = run_check(args.part_netlist, copies, folder, args.timeout)
        (args.out / f"{name}.log").write_text(output)
        found = findings(output)
        hits = [line for line in found if re.search(finding, line)]
        caught = code not in (None, 0) and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: {verdict(code, output)} in {seconds:.0f} s")
        for line in hits or found[:3]:
            say(f"  {line}")
        if not caught:
            say(f"  expected a finding like /{finding}/, see {args.out / (name + '.log')}")
        elif any(re.search(finding, line) for line in unbroken_findings):
            say(f"  the unbroken partition fails a finding like /{finding}/ too")
        passed += caught
        failed += not caught

    say(f"unbroken partition: {unbroken}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
