#!/usr/bin/env python3
# Hand-off timing against sign-off
import argparse
import json
import math
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("rds_part", "rds_top")
MODES = ("func", "shift")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
TOLERANCE_NS = 0.005

# Time one level in one mode at one corner from the hand-off views alone, with
# the checks that sign-off turns on.
SESSION_TCL = r"""
proc nanoseconds {seconds} {
  return [format %.6f [sta::time_sta_ui $seconds]]
}
proc name {object} {
  return [expr {$object in {NULL {}} ? "" : [get_full_name $object]}]
}

# read the views
source flow/kit.tcl
foreach liberty [concat [dict get $kit_liberty $::env(KIT_CORNER)] $::env(BLOCK_LIBERTY)] {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# worst slack
foreach side {max min} {
  puts "WORST $side [nanoseconds [sta::worst_slack_cmd $side]]"
}

# Give every endpoint's worst path, as sign-off lists them.
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000] {
    set start [get_property $end startpoint]
    puts [join [list SLACK $side [$end check_role] [[$end pin] is_top_level_port] [$start is_top_level_port] \
      [nanoseconds [$end slack]] [name [$end pin]] [name $start]] \t]
  }
}
puts DONE
"""


def say(text):
    print(f"handoff_timing: {text}", flush=True)


class Judge:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        """Report one finding as it is made."""
        say(f"pass {label}" if condition else f"FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)


def signoff_figures(report, judge, level):
    """Sign-off's figures, with the worst setup and hold of each mode and corner, or None where its report cannot
    be read."""
    try:
        figures = json.loads(report.read_text())["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        judge.expect(False, f"{level} sign-off report", f"cannot read {report}: {error}")
        return None
    return figures


def signoff_endpoints(facts):
    """Each endpoint's worst slack in sign-off's own timing facts, keyed by side, check and pin."""
    slacks = {}
    for line in facts.read_text().splitlines():
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise ValueError(f"slack row of {len(words)} fields: {line[:120]}")
        _, side, role, end_port, slack, pin, start = words
        key = (side, role, pin)
        slacks[key] = (min(float(slack), slacks[key][0]) if key in slacks else float(slack),
                       end_port == "1" or "/" not in start)
    return slacks


def session_endpoints(text):
    slacks = {}
    for line in text.splitlines():
        if not line.startswith("SLACK\t"):
            continue
        _, side, role, end_port, start_port, slack, pin, start = line.split("\t")
        key = (side, role, pin)
        slacks[key] = (min(float(slack), slacks[key][0]) if key in slacks else float(slack),
                       end_port == "1" or start_port == "1")
    return slacks


def compare(judge, label, keys, theirs, ours):
    """Judge the slack of some endpoints against sign-off's; return the largest difference."""
    lost = sorted(key for key in keys if key not in theirs or key not in ours)
    if not keys:
        judge.expect(False, label, "none found")
        return None
    if lost:
        judge.expect(False, label, f"{len(lost)} endpoints timed on one side only, such as {' '.join(lost[0])}")
        return None
    apart, key = max((abs(ours[key][0] - theirs[key][0]), key) for key in keys)
    judge.expect(apart <= TOLERANCE_NS, f"{label}, {len(keys)} endpoints, largest difference {apart * 1000:.1f} ps",
                 f"at {' '.join(key)}")
    return apart


def run_session(script, environment, log, timeout):
    """Run one sta session and return its output, or None and the reason."""
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None, "timed out"
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "DONE" not in result.stdout.splitlines():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
        return None, errors[-1] if errors else f"exit {result.returncode}"
    return result.stdout, ""


def main():
    parser = argparse.ArgumentParser(description="Time each level from its hand-off netlist, SPEF and resolved SDC "
                                     "in a fresh sta session for every mode and corner, and compare the worst setup "
                                     "and hold and the slack of every port path with sign-off's.")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--handoff", type=Path, default=Path("build/handoff"))
    parser.add_argument("--signoff", type=Path, default=Path("build/signoff"))
    parser.add_argument("--run-suffix", default="", help="suffix of each level's sign-off folder, such as _eco")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/handoff_timing"))
    args = parser.parse_args()

    # inputs
    sessions = [(level, mode, corner) for level in args.levels for mode in args.modes for corner in args.corners]
    inputs = set()
    for level, mode, corner in sessions:
        folder = args.handoff / level
        inputs |= {folder / f"{level}.v", folder / f"{level}_{corner}.spef", folder / f"{level}_{mode}_{corner}.sdc",
                   args.signoff / f"{level}{args.run_suffix}" / "report.json",
                   args.signoff / f"{level}{args.run_suffix}" / "timing" / mode / CORNERS[corner] / "sta.tsv"}
        if level == "rds_top":
            inputs.add(args.handoff / "rds_part" / f"rds_part_{corner}.lib")
    missing = sorted(str(path) for path in inputs if not path.is_file())
    for path in missing:
        say(f"missing {path}")
    if missing:
        say("FAIL (inputs missing)")
        sys.exit(1)

    # Run one session for each level, mode and corner.
    args.out.mkdir(parents=True, exist_ok=True)
    script = args.out / "handoff_timing.tcl"
    script.write_text(SESSION_TCL)

    def session(case):
        level, mode, corner = case
        folder = args.handoff / level
        say(f"timing {level} {mode} at the {corner} corner")
        blocks = [args.handoff / "rds_part" / f"rds_part_{corner}.lib"] if level == "rds_top" else []
        environment = dict(os.environ, KIT_CORNER=corner, DESIGN=level, NETLIST=str(folder / f"{level}.v"),
                           SPEF=str(folder / f"{level}_{corner}.spef"), SDC=str(folder / f"{level}_{mode}_{corner}.sdc"),
                           BLOCK_LIBERTY=" ".join(str(path) for path in blocks))
        return run_session(script, environment, args.out / f"{level}_{mode}_{corner}.log", args.timeout)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outputs = list(pool.map(session, sessions))

    # Compare each session with sign-off.
    judge = Judge()
    reports = {level: signoff_figures(args.signoff / f"{level}{args.run_suffix}" / "report.json", judge, level)
               for level in args.levels}
    table = []
    for (level, mode, corner), (text, error) in zip(sessions, outputs):
        name = f"{level} {mode} {corner}"
        log = args.out / f"{level}_{mode}_{corner}.log"
        if text is None:
            judge.expect(False, f"{name} session", f"{error}, see {log}")
            continue
        worst = dict(re.findall(r"^WORST (max|min) (\S+)$", text, re.M))
        row = [level, mode, corner]
        for check, side in (("setup", "max"), ("hold", "min")):
            key = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            theirs = reports[level].get(key) if reports[level] is not None else None
            try:
                ours = float(worst[side])
                theirs = float(theirs)
            except (KeyError, TypeError, ValueError):
                judge.expect(False, f"{name} worst {check}",
                             f"sign-off's {key} is {theirs!r}, the session's is {worst.get(side)!r}, see {log}")
                row += ["none"] * 3
                continue
            if not (math.isfinite(ours) and math.isfinite(theirs)) or abs(ours) > 1e6:
                judge.expect(False, f"{name} worst {check}", f"no constrained path: {ours} against {theirs}")
                row += ["none"] * 3
                continue
            difference = ours - theirs
            judge.expect(abs(difference) <= TOLERANCE_NS, f"{name} worst {check} {ours:.4f} ns, sign-off {theirs:.4f} ns",
                         f"{difference * 1000:+.1f} ps")
            row += [f"{theirs:.4f}", f"{ours:.4f}", f"{round(difference * 1000, 1) + 0.0:+.1f}"]

        # Every endpoint against sign-off's own list, and apart from them the
        # paths that start or end at a port, where the resolved reference counts.
        facts = args.signoff / f"{level}{args.run_suffix}" / "timing" / mode / CORNERS[corner] / "sta.tsv"
        try:
            theirs = signoff_endpoints(facts)
            ours = session_endpoints(text)
        except ValueError as error:
            judge.expect(False, f"{name} endpoints", f"cannot parse: {error}")
            table.append(row + ["none", "none"])
            continue
        ports = {key for key, (_, port) in theirs.items() if port} | {key for key, (_, port) in ours.items() if port}
        for label, keys in (("port paths", ports), ("every endpoint", set(theirs) | set(ours))):
            apart = compare(judge, f"{name} {label}", keys, theirs, ours)
            row.append("none" if apart is None else f"{apart * 1000:.1f}")
        table.append(row)

    # summary
    say(f"{'level':8} {'mode':5} {'corner':6} {'setup, sign-off':>15} {'fresh':>8} {'ps':>6} "
        f"{'hold, sign-off':>14} {'fresh':>8} {'ps':>6} {'ports, ps':>9} {'all, ps':>7}")
    for row in table:
        say(f"{row[0]:8} {row[1]:5} {row[2]:6} {row[3]:>15} {row[4]:>8} {row[5]:>6} {row[6]:>14} {row[7]:>8} "
            f"{row[8]:>6} {row[9]:>9} {row[10]:>7}")
    say(f"logs in {args.out}")
    if judge.failures:
        say(f"FAIL ({len(judge.failures)} finding{'' if len(judge.failures) == 1 else 's'})")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
