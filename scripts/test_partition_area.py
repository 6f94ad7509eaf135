#!/usr/bin/env python3
# Partition area check on broken copies of the databases
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = Path(__file__).parent / "partition_area.py"

# Read one database, apply the damage's edit to its block and write the copy.
EDIT_TCL = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
proc partition {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no partition instance $name"
  }
  return $inst
}

# Free a fixed instance for the move, then fix it again.
proc move {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}
%s
write_db $::env(COPY)
puts "WRITTEN"
"""

# damage: the database it edits, its edit and the finding it must cause
DAMAGE = {
    "smaller_core": (
        "floorplan_db",
        "Shrink the floorplan's core by 5% of its width.",
        """
set core [$block getCoreArea]
set rect [odb::Rect]
$rect init [$core xMin] [$core yMin] [expr {[$core xMax] - [$core dx] / 20}] [$core yMax]
$block setCoreArea $rect
""",
        r"FAIL partition (utilisation .* at the floorplan|core unchanged)"),
    "wide_channel": (
        "top_db",
        "Move u_part3 10 um east, widening its channel to u_part2.",
        """
set inst [partition u_part3]
set location [$inst getLocation]
move $inst [expr {[lindex $location 0] + 10 * $unit}] [lindex $location 1]
""",
        r"FAIL channel u_part2 to u_part3"),
    "swapped_partitions": (
        "top_db",
        "Swap the places of u_part1 and u_part2.",
        """
set first [partition u_part1]
set second [partition u_part2]
set there [$second getLocation]
move $second {*}[$first getLocation]
move $first {*}$there
""",
        r"FAIL partitions west to east in order"),
    "unplaced_partition": (
        "top_db",
        "Leave u_part0 unplaced.",
        """
[partition u_part0] setPlacementStatus UNPLACED
""",
        r"FAIL partitions placed"),
}


def say(text):
    print(f"test_partition_area: {text}", flush=True)


def write_copy(database, edit, copy, log, timeout):
    """Write a damaged copy of a database; return an empty string or the reason it failed."""
    script = copy.parent / "edit.tcl"
    script.write_text(EDIT_TCL % edit)
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], capture_output=True,
                                text=True, env=dict(os.environ, DATABASE=str(database), COPY=str(copy)),
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        return f"timed out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "WRITTEN" not in result.stdout.splitlines() or not copy.is_file():
        return f"OpenROAD failed, see {log}"
    return ""


def run_check(databases, out, timeout):
    """Run the check on three databases; return its exit code, output and seconds."""
    start = time.monotonic()
    command = [sys.executable, str(SCRIPT), "--floorplan-db", str(databases["floorplan_db"]),
               "--part-db", str(databases["part_db"]), "--top-db", str(databases["top_db"]), "--out", str(out)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s", time.monotonic() - start
    return result.returncode, result.stdout + result.stderr, time.monotonic() - start


def verdict(code, output):
    if code is None:
        return output
    last = [line for line in output.splitlines() if re.match(r"partition_area: (PASS|FAIL \()", line)]
    return f"exit {code}, {last[-1].removeprefix('partition_area: ') if last else 'no verdict line'}"


def findings(output):
    return [line for line in output.splitlines() if line.startswith("partition_area: FAIL ") and
            not line.startswith("partition_area: FAIL (")]


def main():
    parser = argparse.ArgumentParser(description="Break copies of the partition's floorplan and of the top's database "
                                     "and see partition_area.py fail on each.")
    parser.add_argument("--floorplan-db", type=Path, default=Path("build/rds_part/2_floorplan.odb"))
    parser.add_argument("--part-db", type=Path, default=Path("build/rds_part/final.odb"))
    parser.add_argument("--top-db", type=Path, default=Path("build/rds_top/final.odb"))
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one OpenROAD session or check")
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_partition_area"))
    args = parser.parse_args()
    databases = {"floorplan_db": args.floorplan_db, "part_db": args.part_db, "top_db": args.top_db}

    # inputs
    missing = [path for path in databases.values() if not path.is_file()]
    for path in missing:
        say(f"missing input {path}")
    if missing:
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)

    # Run the check on the unbroken databases for their verdict.
    say("checking the unbroken databases " + ", ".join(str(path) for path in databases.values()))
    code, output, seconds = run_check(databases, args.out / "unbroken", args.timeout)
    (args.out / "unbroken.log").write_text(output)
    unbroken = f"{verdict(code, output)} in {seconds:.0f} s"
    unbroken_findings = findings(output)
    say(f"unbroken databases: {unbroken}")
    for line in unbroken_findings:
        say(f"  {line}")

    # Break each copy and expect the finding that its damage causes.
    passed = failed = 0
    for name, (key, description, edit, finding) in DAMAGE.items():
        say(f"{name}: {description.rstrip('.')}")
        folder = args.out / name
        folder.mkdir(exist_ok=True)
        copy = folder / databases[key].name
        error = write_copy(databases[key], edit, copy, folder / "edit.log", args.timeout)
        if error:
            say(f"FAIL {name}: cannot break {databases[key]}: {error}")
            failed += 1
            continue
        code, output, seconds = run_check(dict(databases, **{key: copy}), folder / "check", args.timeout)
        (args.out / f"{name}.log").write_text(output)
        hits = [line for line in output.splitlines() if re.search(finding, line)]
        caught = code not in (None, 0) and "FAIL" in output and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: {verdict(code, output)} in {seconds:.0f} s")
        for line in hits or findings(output)[:3]:
            say(f"  {line}")
        if not caught:
            say(f"  expected a finding like /{finding}/, see {args.out / (name + '.log')}")
        elif any(re.search(finding, line) for line in unbroken_findings):
            say(f"  the unbroken databases fail a finding like /{finding}/ too")
        passed += caught
        failed += not caught

    say(f"unbroken databases: {unbroken}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
