#!/usr/bin/env python3
# Clock skew and insertion delay over both levels
import argparse
import re
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from flat_timing import ANNOTATION_TCL, CORNERS, LOAD_TCL, PARTITIONS, check_inputs, default_spef, join_corners, \
    judge_annotation, partitions_of, run_session, session_environment

# targets from the specification, section Clock distribution
SKEW_NS = 0.6
PARTITION_SKEW_NS = 0.3
BRANCH_SKEW_NS = 0.3
INSERTION_NS = 5.1

# The partition alone, for its own share of the skew before the top is built.
PART_LOAD_TCL = r"""
proc result {key value} {
  puts "RESULT $key $value"
}

source flow/kit.tcl
foreach liberty [dict get $kit_liberty $::env(KIT_CORNER)] {
  read_liberty $liberty
}
read_verilog $::env(PART_NETLIST)
link_design rds_part
read_spef $::env(PART_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
"""

# Print the rising arrival at every register clock pin, per clock, with the
# derates taken off so that the figures are the trees' own.
ARRIVAL_TCL = r"""
unset_timing_derate
sta::worst_slack_cmd max
foreach clock [all_clocks] {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set kind [expr {[get_property [$pin instance] ref_name] eq $bank_master ? "bank" : "register"}]
    if {$path eq "NULL"} {
      puts "UNTIMED [get_name $clock] $kind [get_full_name $pin]"
    } else {
      puts "ARRIVAL [get_name $clock] $kind [format %.4f [sta::time_sta_ui [$path arrival]]] [get_full_name $pin]"
    }
  }
}
"""


def group_of(pin, alone):
    """The partition instance that a register lies in, or the top."""
    head = pin.split("/", 1)[0]
    return "rds_part" if alone else head if head in PARTITIONS else "top"


def spread(values):
    return max(values) - min(values)


class Judge:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        """Report one finding as it is made."""
        print(f"clock_skew: pass {label}" if condition else f"clock_skew: FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)


def judge_corner(judge, corner, text, log, alone):
    """Report the arrivals of one corner and judge them against the targets."""
    untimed = re.findall(r"^UNTIMED (\S+) (\S+) (.*)$", text, re.M)
    judge.expect(not untimed, f"{corner} every register clock pin has an arrival",
                 f"{len(untimed)} without, such as {', '.join(pin for _, _, pin in untimed[:3])}" if untimed else "")
    arrivals = {}
    banks = {}
    pins = {}
    for clock, kind, time, pin in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (.*)$", text, re.M):
        target = arrivals if kind == "register" else banks
        target.setdefault(clock, {}).setdefault(group_of(pin, alone), []).append(float(time))
        if kind == "register":
            pins.setdefault(clock, []).append((float(time), pin))
    if not arrivals:
        judge.expect(False, f"{corner} arrivals", f"no register clock pin reported, see {log}")
        return

    for clock in sorted(arrivals):
        groups = arrivals[clock]
        every = [time for times in groups.values() for time in times]
        print(f"clock_skew: {corner} {clock} arrival at register clock pins, ns")
        print(f"  {'group':14} {'registers':>9} {'min':>7} {'max':>7} {'mean':>7} {'skew':>7}")
        rows = [(name, groups[name]) for name in ["top"] + PARTITIONS if name in groups]
        partition_times = [time for name in PARTITIONS + ["rds_part"] for time in groups.get(name, [])]
        if partition_times:
            rows.append(("rds_part", partition_times))
        rows.append(("overall", every))
        for name, times in rows:
            print(f"  {name:14} {len(times):9d} {min(times):7.3f} {max(times):7.3f} "
                  f"{sum(times) / len(times):7.3f} {spread(times):7.3f}")
        for name, times in sorted(banks.get(clock, {}).items()):
            print(f"  {name + ' banks':14} {len(times):9d} {min(times):7.3f} {max(times):7.3f}")
        ranked = sorted(pins[clock])
        print(f"clock_skew: {corner} {clock} earliest " + ", ".join(f"{pin} {time:.3f}" for time, pin in ranked[:3]))
        print(f"clock_skew: {corner} {clock} latest " + ", ".join(f"{pin} {time:.3f}" for time, pin in ranked[-3:]))

        # overall skew and insertion; a partition alone has its own share
        limit = PARTITION_SKEW_NS if alone else SKEW_NS
        judge.expect(spread(every) <= limit, f"{corner} {clock} skew {spread(every):.3f} ns within {limit} ns")
        judge.expect(max(every) <= INSERTION_NS,
                     f"{corner} {clock} insertion {max(every):.3f} ns within {INSERTION_NS} ns")

        # The top's branches end at its own registers and at each partition,
        # which counts at the mean of its registers.
        present = [name for name in PARTITIONS if name in groups]
        if not present:
            continue
        missing = [name for name in PARTITIONS if name not in groups]
        judge.expect(not missing, f"{corner} {clock} reaches every partition", ", ".join(missing))
        for name in present:
            judge.expect(spread(groups[name]) <= PARTITION_SKEW_NS,
                         f"{corner} {clock} skew inside {name} {spread(groups[name]):.3f} ns within {PARTITION_SKEW_NS} ns")
        ends = groups.get("top", []) + [sum(groups[name]) / len(groups[name]) for name in present]
        judge.expect(spread(ends) <= BRANCH_SKEW_NS,
                     f"{corner} {clock} skew between the top's branches {spread(ends):.3f} ns within {BRANCH_SKEW_NS} ns")


def main():
    parser = argparse.ArgumentParser(description="Clock arrival, skew and insertion delay at every register of rds_top "
                                     "and its four partitions, timed flat with their parasitics.")
    parser.add_argument("--top-netlist", type=Path, default=Path("build/signoff/rds_top/layout/final.v"))
    parser.add_argument("--part-netlist", type=Path, default=Path("build/signoff/rds_part/layout/final.v"))
    for level, short in (("rds_top", "top"), ("rds_part", "part")):
        for corner in CORNERS:
            parser.add_argument(f"--{short}-spef-{corner}", type=Path, default=default_spef(level, corner))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--sdc", type=Path, help="default: the level's functional constraints")
    parser.add_argument("--part-only", action="store_true",
                        help="time the partition alone, for its own share of the skew, before the top exists")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/clock_skew"))
    args = parser.parse_args()
    args.top_spef = {corner: getattr(args, f"top_spef_{corner}") for corner in CORNERS}
    args.part_spef = {corner: getattr(args, f"part_spef_{corner}") for corner in CORNERS}

    args.sdc = args.sdc or Path(f"constraints/{'rds_part' if args.part_only else 'rds_top'}_func.sdc")

    # inputs
    inputs = [("partition netlist", args.part_netlist), ("constraints", args.sdc)]
    inputs += [(f"partition {corner} SPEF", args.part_spef[corner]) for corner in args.corners]
    if not args.part_only:
        inputs += [("top netlist", args.top_netlist)]
        inputs += [(f"top {corner} SPEF", args.top_spef[corner]) for corner in args.corners]
    check_inputs(inputs, "clock_skew")
    found = PARTITIONS if args.part_only else partitions_of(args.top_netlist)
    if found != PARTITIONS:
        print(f"clock_skew: the top's netlist holds rds_part as {found or 'nothing'}, not {' '.join(PARTITIONS)}")
        print("clock_skew: FAIL")
        sys.exit(1)

    # Run one session for each corner.
    args.out.mkdir(parents=True, exist_ok=True)
    script = args.out / "clock_skew.tcl"
    script.write_text((PART_LOAD_TCL if args.part_only else LOAD_TCL) + ARRIVAL_TCL + ANNOTATION_TCL)
    if not args.part_only:
        join_corners(args, "clock_skew")

    def session(corner):
        print(f"clock_skew: arrivals at the {corner} corner", flush=True)
        environment = session_environment(args, corner, {"SDC": str(args.sdc)})
        return run_session(script, environment, args.out / f"{corner}.log", args.timeout)

    with ThreadPoolExecutor(max_workers=2) as pool:
        outputs = list(pool.map(session, args.corners))

    # Judge each corner.
    judge = Judge()
    for corner, (text, error) in zip(args.corners, outputs):
        log = args.out / f"{corner}.log"
        if text is None:
            judge.expect(False, f"{corner} session", f"{error}, see {log}")
            continue
        judge_annotation(judge, corner, text, log, args.part_only)
        judge_corner(judge, corner, text, log, args.part_only)

    if judge.failures:
        print(f"clock_skew: FAIL ({len(judge.failures)} finding{'' if len(judge.failures) == 1 else 's'})")
        sys.exit(1)
    print("clock_skew: PASS")


if __name__ == "__main__":
    main()
