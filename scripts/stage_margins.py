#!/usr/bin/env python3
# Stage margins against routed endpoint slack
import argparse
import csv
import math
import sys
import tomllib
from pathlib import Path

LEVELS = ["rds_part", "rds_top"]
MODES = ["func", "shift"]
STAGES = ["4_place", "5_cts", "6_groute"]
ROUTED = "final"
HEADER = ["endpoint", "slack_ns"]

# Endpoints this close to failing, at the stage or routed, are near critical.
NEAR_CRITICAL_NS = 1.0

# A stage whose endpoints cover less than this share of the routed ones is not
# compared, since its names no longer match the routed netlist.
MIN_MATCHED = 0.95


class DumpError(Exception):
    pass


def say(text):
    print(f"stage_margins: {text}", flush=True)


def read_dump(path):
    """Return {endpoint: slack in ns} of one dump, or raise DumpError."""
    if not path.is_file():
        raise DumpError(f"missing dump {path}")
    slacks = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream, strict=True)
        try:
            header = next(rows, None)
            if header != HEADER:
                raise DumpError(f"{path}: header {header}, expected {','.join(HEADER)}")
            for row in rows:
                if len(row) != 2 or not row[0]:
                    raise DumpError(f"{path}:{rows.line_num}: unparsed line {row}")
                try:
                    slack = float(row[1])
                except ValueError:
                    raise DumpError(f"{path}:{rows.line_num}: unparsed slack {row[1]!r}") from None
                if not math.isfinite(slack):
                    raise DumpError(f"{path}:{rows.line_num}: slack {row[1]}")
                if row[0] in slacks:
                    raise DumpError(f"{path}:{rows.line_num}: endpoint {row[0]} twice")
                slacks[row[0]] = slack
        except csv.Error as error:
            raise DumpError(f"{path}:{rows.line_num}: unparsed line: {error}") from None
    if not slacks:
        raise DumpError(f"{path}: no endpoint")
    return slacks


def read_margins(path):
    """Return {stage: margin in ns}, or raise DumpError."""
    if not path.is_file():
        raise DumpError(f"missing margins {path}")
    try:
        table = tomllib.loads(path.read_text()).get("setup_ns", {})
    except tomllib.TOMLDecodeError as error:
        raise DumpError(f"{path}: {error}") from None
    margins = {}
    for stage in STAGES:
        value = table.get(stage)
        if not isinstance(value, (int, float)) or isinstance(value, bool) or value < 0:
            raise DumpError(f"{path}: no setup margin for {stage}")
        margins[stage] = float(value)
    return margins


def percentile(values, share):
    ordered = sorted(values)
    position = (len(ordered) - 1) * share
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def compare(stage_slacks, routed_slacks, margin):
    """Loss of slack from the stage to the routed level, and the misses of the margin."""
    matched = [name for name in routed_slacks if name in stage_slacks]
    losses = [stage_slacks[name] - routed_slacks[name] for name in matched]
    near = [stage_slacks[name] - routed_slacks[name] for name in matched
            if min(stage_slacks[name], routed_slacks[name]) < NEAR_CRITICAL_NS]
    misses = sorted((name for name in matched if stage_slacks[name] >= margin and routed_slacks[name] < 0),
                    key=lambda name: routed_slacks[name])
    return {
        "matched": len(matched),
        "routed": len(routed_slacks),
        "median": percentile(losses, 0.5) if losses else math.nan,
        "p99": percentile(losses, 0.99) if losses else math.nan,
        "near": len(near),
        "worst_near": max(near) if near else math.nan,
        "misses": misses,
    }


def main():
    parser = argparse.ArgumentParser(description="Check that every endpoint that meets a stage's written setup margin "
                                     "at placement, clock tree or global route still meets setup once routed and "
                                     "extracted, in both modes.")
    parser.add_argument("levels", nargs="*", help="rds_part, rds_top or both (the default)")
    parser.add_argument("--build", type=Path, default=Path("build"))
    parser.add_argument("--margins", type=Path, default=Path("flow/stage_margins.toml"))
    args = parser.parse_args()
    levels = args.levels or LEVELS
    unknown = [level for level in levels if level not in LEVELS]
    if unknown:
        parser.error(f"unknown level {', '.join(unknown)}")

    # margins
    problems = []
    try:
        margins = read_margins(args.margins)
    except DumpError as error:
        say(f"FAIL {error}")
        say("FAIL (no margins)")
        sys.exit(1)
    say("margins " + ", ".join(f"{stage} {margin:.2f} ns" for stage, margin in margins.items()) +
        f", read from {args.margins}")

    # Compare each stage of each level and mode with the routed level.
    rows = []
    misses = []
    for level in levels:
        for mode in MODES:
            routed_path = args.build / level / f"endpoints_{ROUTED}_{mode}.csv"
            try:
                routed = read_dump(routed_path)
            except DumpError as error:
                problems.append(str(error))
                say(f"FAIL {error}")
                continue
            say(f"read {routed_path}: {len(routed)} endpoints, worst {min(routed.values()):+.3f} ns")
            for stage in STAGES:
                path = args.build / level / f"endpoints_{stage}_{mode}.csv"
                try:
                    slacks = read_dump(path)
                except DumpError as error:
                    problems.append(str(error))
                    say(f"FAIL {error}")
                    continue
                result = compare(slacks, routed, margins[stage])
                say(f"read {path}: {len(slacks)} endpoints, {result['matched']} of {result['routed']} routed "
                    f"ones matched, {len(result['misses'])} misses")
                if result["matched"] < MIN_MATCHED * result["routed"]:
                    problem = (f"{path}: only {result['matched']} of {result['routed']} routed endpoints found, "
                               "the names do not match")
                    problems.append(problem)
                    say(f"FAIL {problem}")
                    continue
                rows.append((level, mode, stage, margins[stage], result))
                for name in result["misses"]:
                    misses.append((level, mode, stage, margins[stage], name, slacks[name], routed[name]))

    # summary
    say(f"loss is stage slack minus routed slack in ns; near critical is under {NEAR_CRITICAL_NS:.1f} ns "
        "at the stage or routed")
    print(f"{'level':<9} {'mode':<6} {'stage':<9} {'margin':>6} {'matched':>8} {'median':>7} {'p99':>7} "
          f"{'near':>5} {'worst':>7} {'misses':>6}")
    for level, mode, stage, margin, result in rows:
        worst = f"{result['worst_near']:+.3f}" if result["near"] else "-"
        print(f"{level:<9} {mode:<6} {stage:<9} {margin:>6.2f} {result['matched']:>8} {result['median']:>+7.3f} "
              f"{result['p99']:>+7.3f} {result['near']:>5} {worst:>7} {len(result['misses']):>6}")
        if result["near"] and result["worst_near"] > margin:
            say(f"note {level} {mode} {stage}: a near-critical endpoint lost {result['worst_near']:.3f} ns, "
                f"more than the {margin:.2f} ns margin")
    for level, mode, stage, margin, name, slack, routed_slack in misses:
        say(f"MISS {level} {mode} {stage}: {name} {slack:+.3f} ns at {stage} (margin {margin:.2f}), "
            f"{routed_slack:+.3f} ns routed")

    # verdict
    if problems or misses:
        say(f"FAIL (misses {len(misses)}, dump problems {len(problems)})")
        sys.exit(1)
    say(f"PASS ({len(rows)} stage and mode comparisons, no miss)")


if __name__ == "__main__":
    main()
