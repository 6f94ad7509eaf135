#!/usr/bin/env python3
# Spare cell islands of one level
import argparse
import json
import math
import os
import re
import sys
import time
from pathlib import Path

LEVELS = ["rds_part", "rds_top"]
KIT_LEF = "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"
SPARE = re.compile(r"spare_(\d+)_(\d+)$")
TIE_OFF = re.compile(r"spare_(\d+)_tieoff_(\d+)$")
FILL = ("sg13g2_fill_", "sg13g2_decap_")
ANTENNA = "sg13g2_antennanp"
CLOCK_PIN = "CLK"
MACRO_PREFIX = "RM_IHPSG13_"
PARTITION = "rds_part"
ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}

# DEF statements
SECTION_END = re.compile(r"^END (COMPONENTS|NETS)\b", re.M)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
PLACEMENT_WORD = re.compile(r"\+\s*(PLACED|FIXED|COVER)\b")
NET_HEAD = re.compile(r"\s*-\s+(\S+)((?:\s+\(\s*\S+\s+\S+(?:\s+\+\s+SYNTHESIZED)?\s+\))*)\s*(?:\+|$)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)")

# Show at most this many lines of one kind of finding.
SHOWN = 20


class InputError(Exception):
    pass


def say(text):
    print(f"spare_report: {text}", flush=True)


class Judge:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        say(f"pass {label}" if condition else f"FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)


def read_config(path, level):
    """Return the island mix, tie-off master and fanout, island count and distance limit of one level."""
    if not path.is_file():
        raise InputError(f"missing spare configuration {path}")
    try:
        config = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: {error}") from None
    if not isinstance(config, dict):
        raise InputError(f"{path}: not a JSON object")
    mix = config.get("island")
    if not isinstance(mix, dict) or not mix or not all(
            isinstance(count, int) and not isinstance(count, bool) and count > 0 for count in mix.values()):
        raise InputError(f"{path}: \"island\" must map each cell master to a positive count")
    tie_off = config.get("tie_off")
    fanout = config.get("tie_fanout")
    if not isinstance(tie_off, str) or not tie_off:
        raise InputError(f"{path}: no \"tie_off\" master")
    if not isinstance(fanout, int) or isinstance(fanout, bool) or fanout < 1:
        raise InputError(f"{path}: \"tie_fanout\" must be a positive count")
    settings = config.get("levels", {}).get(level) if isinstance(config.get("levels"), dict) else None
    if not isinstance(settings, dict):
        raise InputError(f"{path}: no \"levels\" entry for {level}")
    islands = settings.get("islands")
    limit = settings.get("max_distance_um")
    if not isinstance(islands, int) or isinstance(islands, bool) or islands < 1:
        raise InputError(f"{path}: {level} \"islands\" must be a positive count")
    if not isinstance(limit, (int, float)) or isinstance(limit, bool) or not limit > 0 or not math.isfinite(limit):
        raise InputError(f"{path}: {level} \"max_distance_um\" must be a positive distance")
    return mix, tie_off, fanout, islands, float(limit)


def read_lef(path):
    """Return {master: (width, height, input pins, output pins)} in um from the kit's cell LEF."""
    if not path.is_file():
        raise InputError(f"missing cell LEF {path}")
    text = path.read_text()
    masters = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.M | re.S):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
        if not size:
            raise InputError(f"{path}: no SIZE for {name}")
        try:
            width, height = float(size.group(1)), float(size.group(2))
        except ValueError:
            raise InputError(f"{path}: unparsed SIZE of {name}") from None
        inputs = []
        outputs = []
        for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.M | re.S):
            use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
            if direction and direction.group(1) == "INPUT":
                inputs.append(pin.group(1))
            elif direction and direction.group(1) in ("OUTPUT", "INOUT"):
                outputs.append(pin.group(1))
        masters[name] = (width, height, tuple(inputs), tuple(outputs))
    if not masters:
        raise InputError(f"{path}: no MACRO found")
    return masters


def section(text, path, keyword):
    """Return the body of one DEF section, its declared count and the line it starts on."""
    header = re.search(rf"^{keyword}\s+(\d+)\s*;", text, re.M)
    if not header:
        raise InputError(f"{path}: no {keyword} section")
    end = SECTION_END.search(text, header.end())
    if not end or end.group(1) != keyword:
        raise InputError(f"{path}: {keyword} section has no END {keyword}")
    return text[header.end():end.start()], int(header.group(1)), text.count("\n", 0, header.start()) + 1


def line_of(body, statement, start_line):
    """Line of the DEF on which one statement of a section begins."""
    leading = len(statement) - len(statement.lstrip())
    return start_line + body.count("\n", 0, body.find(statement) + leading)


def read_def(path):
    """Return the DEF's units, its components as (name, master, placed, x, y, orientation) in database units, and
    the connections of every net that touches a spare or tie-off."""
    if not path.is_file():
        raise InputError(f"missing DEF {path}")
    text = path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units or int(units.group(1)) == 0:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")

    # components
    body, declared, start_line = section(text, path, "COMPONENTS")
    components = []
    statements = body.split(";")
    for statement in statements[:-1]:
        tokens = statement.split()
        if len(tokens) < 3 or tokens[0] != "-":
            raise InputError(f"{path}:{line_of(body, statement, start_line)}: unparsed component "
                             f"{' '.join(tokens)[:80]!r}")
        placement = PLACEMENT.search(statement)
        if placement is None:
            if PLACEMENT_WORD.search(statement):
                raise InputError(f"{path}:{line_of(body, statement, start_line)}: unparsed placement of {tokens[1]}")
            components.append((tokens[1], tokens[2], False, 0, 0, "N"))
            continue
        orientation = placement.group(4)
        if orientation not in ORIENTATIONS:
            raise InputError(f"{path}:{line_of(body, statement, start_line)}: orientation {orientation} of {tokens[1]}")
        components.append((tokens[1], tokens[2], True, int(placement.group(2)), int(placement.group(3)), orientation))
    if statements[-1].strip():
        raise InputError(f"{path}: COMPONENTS section ends without a semicolon")
    if len(components) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(components)} found")

    # nets
    body, declared, start_line = section(text, path, "NETS")
    nets = {}
    count = 0
    statements = body.split(";")
    for statement in statements[:-1]:
        head = NET_HEAD.match(statement)
        if head is None:
            raise InputError(f"{path}:{line_of(body, statement, start_line)}: unparsed net "
                             f"{' '.join(statement.split()[:6])[:80]!r}")
        count += 1
        if "spare_" in head.group(2):
            nets[head.group(1)] = CONNECTION.findall(head.group(2))
    if statements[-1].strip():
        raise InputError(f"{path}: NETS section ends without a semicolon")
    if count != declared:
        raise InputError(f"{path}: NETS declares {declared}, {count} found")
    return int(units.group(1)), components, nets


def centre(component, masters, units):
    _, master, _, x, y, orientation = component
    width, height = masters[master][:2]
    if orientation in ROTATED:
        width, height = height, width
    return x / units + width / 2, y / units + height / 2


def farthest(logic, points):
    """Largest Manhattan distance from a logic cell to its nearest point, with that cell's name."""
    worst = -1.0
    worst_name = ""
    for name, x, y in logic:
        nearest = min(abs(x - px) + abs(y - py) for px, py in points)
        if nearest > worst:
            worst = nearest
            worst_name = name
    return worst, worst_name


def show(lines, label):
    for line in lines[:SHOWN]:
        say(f"  {line}")
    if len(lines) > SHOWN:
        say(f"  and {len(lines) - SHOWN} more {label}")


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of one level by type, free and used, check "
                                     "that every free spare's inputs are tied off in its island and that every "
                                     "logic cell has a free spare of each type within the level's distance.")
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--def", dest="def_path", type=Path, help="DEF to read (default build/LEVEL/final.def)")
    parser.add_argument("--spares", type=Path, default=Path("flow/spares.json"))
    parser.add_argument("--lef", type=Path, help="standard cell LEF (default the kit's, under $FLOW_HOME)")
    args = parser.parse_args()
    def_path = args.def_path or Path("build") / args.level / "final.def"

    # inputs
    started = time.monotonic()
    try:
        if args.lef is None:
            if not os.environ.get("FLOW_HOME"):
                raise InputError("FLOW_HOME is not set and no --lef given")
            args.lef = Path(os.environ["FLOW_HOME"]) / KIT_LEF
        mix, tie_off, fanout, islands_expected, limit = read_config(args.spares, args.level)
        say(f"{args.level}: {islands_expected} islands of {sum(mix.values())} spares in {len(mix)} types, "
            f"at most {limit:.0f} um to the nearest of each type, read from {args.spares}")
        masters = read_lef(args.lef)
        say(f"read {len(masters)} cell masters from {args.lef}")
        unknown = sorted({master for master in [*mix, tie_off] if master not in masters})
        if unknown:
            raise InputError(f"{args.spares}: master {', '.join(unknown)} not in {args.lef}")
        say(f"reading {def_path}")
        units, components, nets = read_def(def_path)
    except (InputError, OSError) as error:
        say(f"FAIL {error}")
        say("FAIL (input)")
        sys.exit(1)
    say(f"read {len(components)} components and {len(nets)} nets on spares in {time.monotonic() - started:.1f} s")

    # Sort the components.
    spares = {}
    tie_offs = {}
    logic = []
    unplaced_logic = []
    areas = {"spare": 0.0, "tie-off": 0.0, "logic": 0.0}
    counts = {"macro": 0, "fill": 0, "antenna": 0}
    strangers = set()
    names = set()
    for component in components:
        name, master = component[0], component[1]
        if name in names:
            say(f"FAIL {def_path}: component {name} twice")
            say("FAIL (input)")
            sys.exit(1)
        names.add(name)
        if master.startswith(MACRO_PREFIX) or master == PARTITION:
            counts["macro"] += 1
            continue
        if master not in masters:
            strangers.add(master)
            continue
        width, height = masters[master][:2]
        spare = SPARE.match(name)
        tie = TIE_OFF.match(name)
        if spare:
            spares[name] = (int(spare.group(1)), component)
            areas["spare"] += width * height
        elif tie:
            tie_offs[name] = (int(tie.group(1)), component)
            areas["tie-off"] += width * height
        elif master.startswith(FILL):
            counts["fill"] += 1
        elif master == ANTENNA:
            counts["antenna"] += 1
        elif component[2]:
            logic.append((name, *centre(component, masters, units)))
            areas["logic"] += width * height
        else:
            unplaced_logic.append(name)
            areas["logic"] += width * height
    if strangers:
        say(f"FAIL {def_path}: master {', '.join(sorted(strangers))} neither in {args.lef} nor a macro")
        say("FAIL (input)")
        sys.exit(1)
    logic_count = len(logic) + len(unplaced_logic)
    say(f"{len(spares)} spares, {len(tie_offs)} tie-offs, {logic_count} logic cells, {counts['macro']} macros, "
        f"{counts['fill']} fill and decap cells, {counts['antenna']} antenna diodes")

    # Connect the spares' pins.
    pin_nets = {}
    for net, connections in nets.items():
        for instance, pin in connections:
            if instance in spares or instance in tie_offs:
                pin_nets[(instance, pin)] = net

    # Count a spare as used only when its output's net reaches another pin, since
    # a net of one pin drives nothing.
    free = {master: [] for master in mix}
    used = {master: 0 for master in mix}
    foreign = {}
    unplaced = []
    for name, (island, component) in sorted(spares.items()):
        master = component[1]
        # A diode has only its input, which is used once it joins a net.
        outputs = masters[master][2] if master == ANTENNA else masters[master][3]
        driven = [pin_nets[(name, pin)] for pin in outputs if (name, pin) in pin_nets]
        in_use = any(len(nets[net]) > 1 for net in driven)
        if not component[2]:
            unplaced.append(f"{name} {master}")
        if master not in mix:
            foreign[master] = foreign.get(master, 0) + 1
        elif in_use:
            used[master] += 1
        else:
            free[master].append((name, island, component))
    say(f"spares not placed: {len(unplaced)}")
    show(unplaced, "spares not placed")
    for master, count in sorted(foreign.items()):
        say(f"note {count} spare{'' if count == 1 else 's'} of {master}, which is not in the island mix")
    wrong_ties = sorted(f"{name} {component[1]}" for name, (_, component) in tie_offs.items()
                        if component[1] != tie_off)
    if wrong_ties:
        say(f"note {len(wrong_ties)} tie-offs are not {tie_off}")
        show(wrong_ties, "tie-offs")

    # tie-offs of the free spares' inputs
    untied = []
    for master, members in free.items():
        if master == ANTENNA:
            continue
        for name, island, _ in members:
            for pin in masters[master][2]:
                net = pin_nets.get((name, pin))
                if net is None:
                    untied.append(f"{name}/{pin} ({master}) not connected")
                    continue
                sources = [TIE_OFF.match(instance) for instance, tie_pin in nets[net] if instance in tie_offs and
                           tie_pin in masters[tie_offs[instance][1][1]][3]]
                # A spare flop's clock pin stays on the clock, so that the tree
                # balances it with the registers.
                if pin == CLOCK_PIN:
                    if sources:
                        untied.append(f"{name}/{pin} ({master}) tied off on net {net}, not on a clock")
                    continue
                if not sources:
                    untied.append(f"{name}/{pin} ({master}) on net {net}, which has no tie-off")
                elif all(int(source.group(1)) != island for source in sources):
                    untied.append(f"{name}/{pin} ({master}) on net {net}, tied off in island {sources[0].group(1)}")
    loads = []
    for name, (_, component) in sorted(tie_offs.items()):
        for pin in masters[component[1]][3]:
            net = pin_nets.get((name, pin))
            if net is not None:
                spare_inputs = sum(1 for instance, load in nets[net] if instance in spares and
                                   load in masters[spares[instance][1][1]][2])
                loads.append((spare_inputs, name, net))
    overloaded = [f"{name} drives {count} spare inputs on net {net}" for count, name, net in sorted(loads, reverse=True)
                  if count > fanout]
    say(f"tie-offs drive up to {max(loads)[0] if loads else 0} spare inputs each (at most {fanout} intended)")
    if overloaded:
        say(f"note {len(overloaded)} tie-offs drive more than {fanout} spare inputs")
        show(overloaded, "tie-offs")

    # islands
    members = {}
    for island, component in [*spares.values(), *tie_offs.values()]:
        if component[2]:
            members.setdefault(island, []).append(component)
    say(f"{len({island for island, _ in [*spares.values(), *tie_offs.values()]})} islands found, "
        f"{islands_expected} expected; centres of the placed ones:")
    for island, placed in sorted(members.items()):
        boxes = []
        for component in placed:
            x, y = centre(component, masters, units)
            width, height = masters[component[1]][:2]
            if component[5] in ROTATED:
                width, height = height, width
            boxes.append((x - width / 2, y - height / 2, x + width / 2, y + height / 2))
        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
        island_spares = sum(1 for index, _ in spares.values() if index == island)
        say(f"  island {island}: {island_spares} spares, {len(placed) - island_spares} tie-offs placed, "
            f"centre ({x:.1f}, {y:.1f}) um")

    # areas
    say(f"cell area: spares {areas['spare']:.1f} um2, tie-offs {areas['tie-off']:.1f} um2, logic {areas['logic']:.1f} "
        f"um2; spares and tie-offs are {100 * (areas['spare'] + areas['tie-off']) / max(areas['logic'], 1e-9):.2f}% "
        "of the logic")

    # distance from the logic to the nearest free spare of each type
    judge = Judge()
    judge.expect(bool(logic), f"{len(logic)} placed logic cells to measure from")
    judge.expect(not unplaced_logic, "every logic cell placed", f"{len(unplaced_logic)} not placed, "
                 f"for example {', '.join(unplaced_logic[:3])}")
    started = time.monotonic()
    rows = []
    for master, count in mix.items():
        expected = islands_expected * count
        points = sorted({centre(component, masters, units) for _, _, component in free[master] if component[2]})
        distance, cell = farthest(logic, points) if points and logic else (math.inf, "")
        rows.append((master, expected, len(free[master]), used[master], distance, cell))
        judge.expect(len(free[master]) + used[master] == expected,
                     f"{master}: {len(free[master])} free and {used[master]} used, {expected} placed by the flow")
        judge.expect(len(free[master]) > 0, f"{master}: {len(free[master])} free")
        if points:
            judge.expect(distance <= limit, f"{master}: largest distance {distance:.1f} um, at most {limit:.0f} um",
                         f"from {cell}")
        else:
            judge.expect(False, f"{master}: no placed free spare to measure distances to")
    say(f"measured {len(logic)} logic cells against {len(mix)} types in {time.monotonic() - started:.1f} s")

    # untied inputs
    judge.expect(not untied, f"free spare inputs tied off in their island, {len(untied)} untied")
    show(untied, "untied inputs")

    # summary
    say(f"{args.level} spares, distances in um between cell centres")
    print(f"{'type':<18} {'expected':>8} {'free':>5} {'used':>5} {'largest':>8} {'limit':>6}  farthest logic cell")
    for master, expected, free_count, used_count, distance, cell in rows:
        largest = f"{distance:.1f}" if math.isfinite(distance) else "-"
        print(f"{master:<18} {expected:>8} {free_count:>5} {used_count:>5} {largest:>8} {limit:>6.0f}  {cell or '-'}")
    print(f"{'all':<18} {sum(row[1] for row in rows):>8} {sum(row[2] for row in rows):>5} "
          f"{sum(row[3] for row in rows):>5}")
    print(f"untied free spare inputs {len(untied)}, spares not placed {len(unplaced)}, islands {len(members)}, "
          f"spare area {areas['spare']:.1f} um2, logic area {areas['logic']:.1f} um2")

    # verdict
    if judge.failures:
        say(f"FAIL ({len(judge.failures)} finding{'' if len(judge.failures) == 1 else 's'})")
        sys.exit(1)
    say(f"PASS {args.level}")


if __name__ == "__main__":
    main()
