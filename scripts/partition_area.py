#!/usr/bin/env python3
# Partition utilisation and channel widths
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# budgets from the specification, sections Floorplan and Budgets
UTILISATION_PCT = 52.0
UTILISATION_TOLERANCE_PCT = 1.0
CHANNEL_UM = 30.0
PARTITIONS = [f"u_part{index}" for index in range(4)]

# Print the core, the area of each class of instance and the box of every
# partition instance.
AREA_TCL = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]
proc microns {rect} {
  global unit
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $unit}] [expr {[$rect yMin] / $unit}] \
    [expr {[$rect xMax] / $unit}] [expr {[$rect yMax] / $unit}]]
}
puts "DESIGN [$block getName]"
puts "CORE [microns [$block getCoreArea]]"
set areas [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller]} {
    set kind fill
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } else {
    set kind cell
  }
  dict incr counts $kind
  if {![dict exists $areas $kind]} {
    dict set areas $kind 0.0
  }
  dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
  if {[$master getName] eq "rds_part"} {
    puts "PARTITION [$inst getName] [$inst getPlacementStatus] [microns [$inst getBBox]]"
  }
}
foreach kind {cell macro fill spare} {
  puts "AREA $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] \
    [format %.3f [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]]"
}
puts "DONE"
"""


def say(text):
    print(f"partition_area: {text}", flush=True)


def facts_of(database, out, timeout):
    """Areas and partition boxes of one database, or None with the reason."""
    out.mkdir(parents=True, exist_ok=True)
    script = out / "area.tcl"
    script.write_text(AREA_TCL)
    log = out / f"{database.parent.name}_{database.stem}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], capture_output=True,
                                text=True, env=dict(os.environ, DATABASE=str(database)), timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "DONE" not in result.stdout.splitlines():
        return None, f"OpenROAD failed on {database}, see {log}"
    text = result.stdout
    facts = {"design": re.search(r"^DESIGN (\S+)", text, re.M).group(1),
             "core": [float(value) for value in re.search(r"^CORE (.*)$", text, re.M).group(1).split()],
             "areas": {kind: (int(count), float(area)) for kind, count, area in
                       re.findall(r"^AREA (\w+)\s+(\d+)\s+(\S+)$", text, re.M)},
             "partitions": {name: (status, [float(value) for value in box.split()]) for name, status, box in
                            re.findall(r"^PARTITION (\S+) (\S+) (.*)$", text, re.M)}}
    return facts, ""


class Judge:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        """Report one finding as it is made."""
        say(f"pass {label}" if condition else f"FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)


def utilisation(facts):
    x1, y1, x2, y2 = facts["core"]
    used = facts["areas"]["cell"][1] + facts["areas"]["macro"][1]
    return 100.0 * used / ((x2 - x1) * (y2 - y1))


def report_partition(label, facts):
    """Print the areas of one partition database and return its utilisation."""
    x1, y1, x2, y2 = facts["core"]
    core = (x2 - x1) * (y2 - y1)
    percent = utilisation(facts)
    cells, macros, fill, spares = (facts["areas"][kind] for kind in ("cell", "macro", "fill", "spare"))
    say(f"{label}: core {x2 - x1:.2f} x {y2 - y1:.2f} um = {core:.0f} um2")
    say(f"{label}: {cells[0]} standard cells {cells[1]:.0f} um2, {macros[0]} macros {macros[1]:.0f} um2, "
        f"{fill[0]} fill and decap cells {fill[1]:.0f} um2 (not counted)")
    say(f"{label}: {spares[0]} spare cells and tie-offs {spares[1]:.0f} um2 ({100.0 * spares[1] / core:.2f}%, "
        "not counted)")
    say(f"{label}: utilisation {percent:.2f}%")
    return percent


def main():
    parser = argparse.ArgumentParser(description="Utilisation of the partition (standard cells and macros over its "
                                     "core) and the channels between the partitions at the top, from the databases.")
    parser.add_argument("--floorplan-db", type=Path, default=Path("build/rds_part/2_floorplan.odb"),
                        help="the partition's floorplan, with the synthesised cells that size its core")
    parser.add_argument("--part-db", type=Path, default=Path("build/rds_part/final.odb"))
    parser.add_argument("--top-db", type=Path, default=Path("build/rds_top/final.odb"))
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each database")
    parser.add_argument("--out", type=Path, default=Path("build/checks/partition_area"))
    args = parser.parse_args()

    # inputs
    missing = [f"{label} {path}" for label, path in (("partition floorplan", args.floorplan_db),
                                                      ("partition database", args.part_db),
                                                      ("top database", args.top_db)) if not path.is_file()]
    for line in missing:
        say(f"missing {line}")
    if missing:
        say("FAIL (inputs missing)")
        sys.exit(1)

    # Read the three databases.
    judge = Judge()
    found = {}
    for key, path in (("floorplan", args.floorplan_db), ("part", args.part_db), ("top", args.top_db)):
        say(f"reading {path}")
        facts, error = facts_of(path, args.out, args.timeout)
        judge.expect(facts is not None, f"read {path}", error)
        found[key] = facts
    if judge.failures:
        say(f"FAIL ({len(judge.failures)} finding{'' if len(judge.failures) == 1 else 's'})")
        sys.exit(1)
    for key, design in (("floorplan", "rds_part"), ("part", "rds_part"), ("top", "rds_top")):
        judge.expect(found[key]["design"] == design, f"{key} database holds {design}", found[key]["design"])

    # The die was sized at RTL freeze for 52% with the synthesised cells, so
    # the floorplan is judged; the final figure shows what the tree, repair
    # and hold buffers added.
    sized = report_partition("floorplan", found["floorplan"])
    final = report_partition(args.part_db.stem, found["part"])
    judge.expect(abs(sized - UTILISATION_PCT) <= UTILISATION_TOLERANCE_PCT,
                 f"partition utilisation {sized:.2f}% at the floorplan within {UTILISATION_TOLERANCE_PCT} point "
                 f"of {UTILISATION_PCT:.0f}%")
    say(f"partition utilisation grew by {final - sized:.2f} points from the floorplan to {args.part_db.stem}")
    judge.expect(found["floorplan"]["core"] == found["part"]["core"], "partition core unchanged since the floorplan",
                 f"{found['floorplan']['core']} then {found['part']['core']}")

    # channels between neighbouring partitions
    partitions = found["top"]["partitions"]
    judge.expect(sorted(partitions) == PARTITIONS, "four partitions at the top", " ".join(sorted(partitions)))
    loose = [f"{name} {status}" for name, (status, _) in sorted(partitions.items())
             if status not in ("FIRM", "LOCKED", "PLACED")]
    judge.expect(not loose, "partitions placed", ", ".join(loose))
    placed = sorted((box[0], name, box) for name, (_, box) in partitions.items())
    for (_, west, west_box), (_, east, east_box) in zip(placed, placed[1:]):
        width = east_box[0] - west_box[2]
        judge.expect(0.0 <= width <= CHANNEL_UM + 1e-3,
                     f"channel {west} to {east} {width:.2f} um, at most {CHANNEL_UM:.0f} um")
    order = [name for _, name, _ in placed]
    judge.expect(order == PARTITIONS, "partitions west to east in order", " ".join(order))

    if judge.failures:
        say(f"FAIL ({len(judge.failures)} finding{'' if len(judge.failures) == 1 else 's'})")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
