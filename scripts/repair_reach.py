#!/usr/bin/env python3
# Reach of the routed repair
import argparse
import collections
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ["rds_part", "rds_top"]
FILL = re.compile(r"sg13g2_(fill|decap)_\d+$")
WRITE_TCL = """
read_db $::env(DATABASE)
write_def $::env(DEF)
puts DONE
"""
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACE = re.compile(r"\+\s*(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NET = re.compile(r"^\s*-\s+(\S+)(.*?);\s*$", re.M | re.S)
ROUTED = re.compile(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\s+NEW\s+")
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT = re.compile(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)")


def say(text):
    print(f"repair_reach: {text}", flush=True)


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = re.search(rf"^END {name}", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"{path}: no {name} section")
    return text[start.end():end.start()]


def components(text, path):
    """Master, place and orientation of every cell."""
    cells = {}
    for match in COMPONENT.finditer(section(text, "COMPONENTS", path)):
        place = PLACE.search(match.group(3))
        if not place:
            raise ValueError(f"{path}: component {match.group(1)} has no place")
        cells[match.group(1)] = (match.group(2), place.group(2), place.group(3), place.group(4))
    return cells


def elements(body, name, path):
    """The routing of one net as a set of (layer, element) pairs, in any order."""
    found = set()
    for piece in ROUTED.split(body)[1:]:
        words = piece.split(None, 1)
        if not words:
            continue
        layer = words[0]
        rest = words[1] if len(words) > 1 else ""
        rest = re.split(r"\s+\+\s+(?!MASK)", rest)[0]
        points = []
        previous = None
        for x, y in POINT.findall(rest):
            if previous is None and "*" in (x, y):
                raise ValueError(f"{path}: net {name} starts a wire with '*'")
            x = previous[0] if x == "*" else int(x)
            y = previous[1] if y == "*" else int(y)
            previous = (x, y)
            points.append(previous)
        if not points:
            raise ValueError(f"{path}: net {name} has a wire without points: {piece.strip()[:60]}")
        tail = POINT.sub(" ", rest)
        rect = RECT.search(rest)
        if rect:
            x, y = points[-1]
            box = tuple(int(value) for value in rect.groups())
            found.add((layer, ("rect", x + box[0], y + box[1], x + box[2], y + box[3])))
            continue
        for segment in zip(points, points[1:]):
            found.add((layer, ("wire",) + tuple(sorted(segment))))
        tail = re.sub(r"\b(TAPERRULE|STYLE)\s+\S+|\bTAPER\b", " ", tail)
        vias = [word for word in tail.split() if word not in ("RECT", "VIRTUAL", "MASK") and not word.isdigit()
                and not word.startswith("(")]
        for via in vias:
            via_layer = re.match(r"([A-Za-z]+\d*)", via).group(1)
            found.add((via_layer, ("via", via) + points[-1]))
    return found


def nets(text, path):
    routed = {}
    for match in NET.finditer(section(text, "NETS", path)):
        routed[match.group(1)] = elements(match.group(2), match.group(1), path)
    return routed


def write_def(database, out, timeout):
    out.parent.mkdir(parents=True, exist_ok=True)
    script = out.with_suffix(".tcl")
    script.write_text(WRITE_TCL)
    result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], capture_output=True,
                            text=True, env=dict(os.environ, DATABASE=str(database), DEF=str(out)), timeout=timeout)
    out.with_suffix(".log").write_text(result.stdout + result.stderr)
    if result.returncode or "DONE" not in result.stdout or not out.is_file():
        raise ValueError(f"OpenROAD could not write {out} from {database}, see {out.with_suffix('.log')}")


def main():
    parser = argparse.ArgumentParser(description="Compare a level's routed database before and after the routed "
                                     "repair: cells added, removed, moved and resized (fill apart), nets whose "
                                     "wiring changed, and the layers on which any wire or via changed.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--before", type=Path, help="a DEF or database before the repair (default build/LEVEL/7_route.odb)")
    parser.add_argument("--after", type=Path, help="a DEF or database after it (default build/LEVEL/7_eco.odb)")
    parser.add_argument("--out", type=Path, default=Path("build/checks/repair_reach"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()
    before = args.before or Path(f"build/{args.level}/7_route.odb")
    after = args.after or Path(f"build/{args.level}/7_eco.odb")

    # inputs
    missing = [str(path) for path in (before, after) if not path.is_file()]
    for path in missing:
        say(f"missing {path}")
    if missing:
        say("FAIL (inputs missing)")
        sys.exit(1)
    texts = {}
    try:
        for label, path in (("before", before), ("after", after)):
            if path.suffix == ".odb":
                written = args.out / f"{args.level}_{label}.def"
                say(f"writing {written} from {path}")
                write_def(path, written, args.timeout)
                path = written
            texts[label] = (path, path.read_text())
        cells = {label: components(text, path) for label, (path, text) in texts.items()}
        routing = {label: nets(text, path) for label, (path, text) in texts.items()}
    except (ValueError, subprocess.TimeoutExpired) as error:
        say(f"FAIL {error}")
        sys.exit(1)

    # cells
    args.out.mkdir(parents=True, exist_ok=True)
    counts = collections.Counter()
    for name in set(cells["before"]) | set(cells["after"]):
        old, new = cells["before"].get(name), cells["after"].get(name)
        kind = "fill" if FILL.match((old or new)[0]) else "cells"
        if old is None:
            counts[f"{kind} added"] += 1
        elif new is None:
            counts[f"{kind} removed"] += 1
        else:
            if old[0] != new[0]:
                counts[f"{kind} resized"] += 1
            if old[1:] != new[1:]:
                counts[f"{kind} moved"] += 1
    for kind in ("cells", "fill"):
        say(f"{kind}: " + ", ".join(f"{counts[f'{kind} {what}']} {what}" for what in
                                    ("added", "removed", "resized", "moved")))

    # wiring
    changed = []
    layers = collections.Counter()
    for name in sorted(set(routing["before"]) | set(routing["after"])):
        old, new = routing["before"].get(name, set()), routing["after"].get(name, set())
        if old != new:
            changed.append(name)
            for layer in {layer for layer, _ in old ^ new}:
                layers[layer] += 1
    held = len([name for name in routing["before"] if name in routing["after"] and name not in changed])
    say(f"nets: {len(changed)} with changed wiring, {held} kept exactly, of {len(routing['after'])} after the repair")
    for layer, count in sorted(layers.items()):
        say(f"  {layer:10s} changed on {count} nets")
    (args.out / f"{args.level}_changed_nets.txt").write_text("".join(f"{name}\n" for name in changed))
    say(f"layers with a changed shape: {' '.join(sorted(layers)) or 'none'}")
    say("PASS")


if __name__ == "__main__":
    main()
