#!/usr/bin/env python3
# Wire RC fitted from the routed partition's extraction
import argparse
import bisect
import math
import os
import re
import statistics
import subprocess
import sys
from pathlib import Path

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2"
PLATFORM_RC = PLATFORM / "setRC.tcl"
TECHNOLOGY_LEF = PLATFORM / "lef/sg13g2_tech.lef"

# correlation target: the placement estimate of wire capacitance within 10%
# of extraction on 90% of the nets longer than 200 um
LONG_NET_UM = 200.0
TOLERANCE = 0.10
SHARE = 0.90

# A net routed this much longer than its Steiner tree went round something.
DETOUR = 1.1

# A layer's fit stands on at least this much routing.
LEAST_LAYER_UM = 2000.0
LEAST_LAYER_NETS = 20
LEAST_CUTS = 200

# Print each routed net's length on every layer, its vias on every cut layer
# and its segments, then its Steiner length from a placement estimate at one
# picofarad and one kilohm a micron.
FACTS_TCL = r"""
source flow/kit.tcl
foreach liberty [dict get $kit_liberty slow] {
  read_liberty $liberty
}
read_db $::env(DATABASE)
set block [ord::get_db_block]
set unit [expr {double([$block getDbUnitsPerMicron])}]

proc add {name key amount} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key 0
  }
  dict set table $key [expr {[dict get $table $key] + $amount}]
}

proc cut_of {via} {
  return [[[$via getBottomLayer] getUpperLayer] getName]
}

# Walk a routed wire's paths, adding up the segments on each layer.
proc routed {wire} {
  global unit
  set ::segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points {}
  set previous {}
  set lengths {}
  set cuts {}
  while {1} {
    set op [$decoder next]
    if {$op == $::odb::dbWireDecoder_END_DECODE} {
      break
    } elseif {$op == $::odb::dbWireDecoder_PATH} {
      set previous {}
    } elseif {$op in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set junction [$decoder getJunctionValue]
      set previous [expr {[dict exists $points $junction] ? [dict get $points $junction] : {}}]
    } elseif {$op in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $previous] == 2} {
        lassign $point x y
        lassign $previous x0 y0
        add lengths [[$decoder getLayer] getName] [expr {(abs($x - $x0) + abs($y - $y0)) / $unit}]
        lappend ::segments [list [[$decoder getLayer] getName] $x0 $y0 $x $y]
      }
      set previous $point
      dict set points [$decoder getJunctionId] $point
    } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
      add cuts [cut_of [$decoder getTechVia]] 1
      dict set points [$decoder getJunctionId] $previous
    } elseif {$op == $::odb::dbWireDecoder_VIA} {
      add cuts [cut_of [$decoder getVia]] 1
      dict set points [$decoder getJunctionId] $previous
    }
  }
  return [list $lengths $cuts]
}

set facts [open $::env(FACTS) w]
foreach net [$block getNets] {
  set type [$net getSigType]
  set wire [$net getWire]
  if {$type ni {SIGNAL CLOCK} || $wire eq "NULL"} {
    continue
  }
  lassign [routed $wire] lengths cuts
  set layers [lmap {layer length} $lengths {format %s=%.3f $layer $length}]
  set vias [lmap {cut count} $cuts {format %s=%d $cut $count}]
  puts $facts "NET [$net getName] $type [llength [$net getITerms]] [join $layers ,] [join $vias ,]"
  foreach segment $::segments {
    puts $facts "SEGMENT [$net getName] [join $segment]"
  }
}

# Steiner lengths, from a placement estimate at unit RC
set_wire_rc -signal -resistance 1.0 -capacitance 1.0
set_wire_rc -clock -resistance 1.0 -capacitance 1.0
estimate_parasitics -placement
set corner [sta::cmd_scene]
foreach net [get_nets *] {
  puts $facts "STEINER [get_full_name $net] [format %.3f [expr {[$net wire_capacitance $corner max] * 1e12}]]"
}
close $facts
puts "DONE"
"""

# Print the GCell edges, the die's far edge last, each routing layer's
# direction and pitch, and every global-route guide of the signal and clock
# nets.
GUIDES_TCL = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set facts [open $::env(FACTS) w]
set grid [$block getGCellGrid]
set die [$block getDieArea]
puts $facts "UNITS [$block getDbUnitsPerMicron]"
if {$grid ne "NULL"} {
  puts $facts "GCELLS X [join [concat [$grid getGridX] [$die xMax]] ,]"
  puts $facts "GCELLS Y [join [concat [$grid getGridY] [$die yMax]] ,]"
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $facts "LAYER [$layer getName] [$layer getDirection] [$layer getPitch]"
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $facts "GUIDE [$net getName] [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $facts
puts "DONE"
"""

# Estimate with the judged file as the flow will, at placement and then on the
# global routes stored in the database, and print each net's wire and pin
# capacitance.
CHECK_TCL = r"""
source flow/kit.tcl
foreach liberty [dict get $kit_liberty slow] {
  read_liberty $liberty
}
read_db $::env(DATABASE)
source $::env(RC_FILE)
set corner [sta::cmd_scene]
set facts [open $::env(FACTS) w]
foreach net [get_nets *] {
  puts $facts "PINS [get_full_name $net] [format %.6f [expr {[$net pin_capacitance $corner max] * 1e12}]]"
}

estimate_parasitics -placement
foreach net [get_nets *] {
  puts $facts "PLACEMENT [get_full_name $net] [format %.6f [expr {[$net wire_capacitance $corner max] * 1e12}]]"
}

# global routes, when the database keeps them
set guides 0
foreach net [[ord::get_db_block] getNets] {
  incr guides [llength [$net getGuides]]
}
puts $facts "GUIDES $guides"
if {$guides} {
  estimate_parasitics -global_routing
  foreach net [get_nets *] {
    puts $facts "GLOBAL [get_full_name $net] [format %.6f [expr {[$net wire_capacitance $corner max] * 1e12}]]"
  }
}
close $facts
puts "DONE"
"""


def say(text):
    print(f"rc_fit: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


class Extraction:
    """One SPEF's nets: total capacitance in pF as its *D_NET line gives it,
    summed resistance in kilohm, coupling capacitance to other nets in pF, and
    the sum of the net's *CAP entries in pF."""

    def __init__(self):
        self.nets = {}
        self.pin_capacitance = None

    def capacitance(self, name):
        return self.nets[name][0]

    def resistance(self, name):
        return self.nets[name][1]

    def coupling(self, name):
        return self.nets[name][2]

    def uneven(self):
        """Nets whose *D_NET total differs from their *CAP entries by more than 1%."""
        return [name for name, (total, _, _, entries) in self.nets.items()
                if abs(total - entries) > 0.01 * max(total, 1e-9)]


def read_spef(path):
    units = {"C": 1.0, "R": 1e-3}
    scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
    names = {}
    extraction = Extraction()
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*DESIGN_FLOW":
                found = re.search(r'"PIN_CAP\s+(\w+)"', line)
                extraction.pin_capacitance = found.group(1).upper() if found else None
            elif head in ("*C_UNIT", "*R_UNIT"):
                units[head[1]] = float(words[1]) * scale[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = plain(words[1])
            elif head == "*D_NET":
                section = "net"
                current = plain(names.get(words[1], words[1]))
                extraction.nets[current] = [float(words[2]) * units["C"], 0.0, 0.0, 0.0]
            elif head == "*CAP":
                section = "cap"
            elif head == "*RES":
                section = "res"
            elif head == "*CONN":
                section = "other"
            elif head == "*END":
                section = None
                current = None
            elif section == "cap" and current is not None and len(words) in (3, 4):
                value = float(words[-1]) * units["C"]
                extraction.nets[current][3] += value
                if len(words) == 4:
                    extraction.nets[current][2] += value
            elif section == "res" and current is not None and len(words) >= 4:
                extraction.nets[current][1] += float(words[3]) * units["R"]
    return extraction


def read_platform(path):
    """The platform's per-layer and per-cut RC."""
    layers, cuts = {}, {}
    for kind, name, resistance, capacitance in re.findall(
            r"^set_layer_rc -(layer|via) (\S+) -resistance (\S+)(?: -capacitance (\S+))?", path.read_text(), re.M):
        if kind == "layer":
            layers[name] = (float(resistance), float(capacitance))
        else:
            cuts[name] = float(resistance)
    return layers, cuts


def read_technology(path):
    """Each routing layer's resistance and capacitance a micron at its own width,
    and each cut layer's resistance, from the LEF, in kilohm and picofarad."""
    layers, cuts = {}, {}
    keys = {"WIDTH": "width", "RESISTANCE RPERSQ": "sheet", "CAPACITANCE CPERSQDIST": "area", "EDGECAPACITANCE": "edge"}
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END \1", path.read_text(), re.M | re.S):
        if re.search(r"^\s*TYPE\s+CUT\s*;", body, re.M):
            resistance = re.search(r"^\s*RESISTANCE\s+([\d.eE+-]+)\s*;", body, re.M)
            if resistance:
                cuts[name] = float(resistance.group(1)) / 1000.0
            continue
        if not re.search(r"^\s*TYPE\s+ROUTING\s*;", body, re.M):
            continue
        values = {}
        for key, value in re.findall(r"^\s*(WIDTH|RESISTANCE\s+RPERSQ|CAPACITANCE\s+CPERSQDIST|EDGECAPACITANCE)\s+(\S+)\s*;",
                                     body, re.M):
            values[keys[" ".join(key.split())]] = float(value)
        if len(values) == len(keys):
            layers[name] = (values["sheet"] / values["width"] / 1000.0,
                            values["area"] * values["width"] + 2 * values["edge"])
    return layers, cuts


def least_squares(rows, targets):
    """Non-negative least squares by coordinate descent on the normal equations."""
    size = len(rows[0])
    gram = [[sum(row[i] * row[j] for row in rows) for j in range(size)] for i in range(size)]
    moment = [sum(row[i] * target for row, target in zip(rows, targets)) for i in range(size)]
    values = [0.0] * size
    for _ in range(5000):
        change = 0.0
        for i in range(size):
            if gram[i][i] <= 0:
                continue
            rest = moment[i] - sum(gram[i][j] * values[j] for j in range(size) if j != i)
            new = max(0.0, rest / gram[i][i])
            change = max(change, abs(new - values[i]) / (abs(new) + 1e-30))
            values[i] = new
        if change < 1e-10:
            break
    return values


def quality(rows, targets, values):
    """R squared and the median relative error of a fit."""
    predicted = [sum(a * b for a, b in zip(row, values)) for row in rows]
    mean = sum(targets) / len(targets)
    total = sum((target - mean) ** 2 for target in targets)
    residual = sum((target - guess) ** 2 for target, guess in zip(targets, predicted))
    errors = [abs(guess / target - 1) for target, guess in zip(targets, predicted) if target > 0]
    return 1 - residual / total if total else 0.0, statistics.median(errors) if errors else math.inf


def run_openroad(script_text, environment, out, name, timeout):
    """Run one OpenROAD session; return its facts file's text or None with the reason."""
    script = out / f"{name}.tcl"
    script.write_text(script_text)
    facts = out / f"{name}.txt"
    log = out / f"{name}.log"
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)], capture_output=True,
                                text=True, env=dict(os.environ, FACTS=str(facts), **environment), timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {timeout} s"
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "DONE" not in result.stdout.splitlines() or not facts.exists():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
        return None, f"{errors[-1] if errors else 'OpenROAD failed'}, see {log}"
    return facts.read_text(), ""


def parse(text, patterns, source):
    """Each pattern's matches in an OpenROAD facts file, and its lines that match none."""
    found = {key: [] for key in patterns}
    unparsed = []
    for line in text.splitlines():
        for key, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                found[key].append(match.groups())
                break
        else:
            unparsed.append(f"{source}: {line!r}")
    return found, unparsed


class Findings:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        say(f"pass {label}" if condition else f"FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)
        return condition

    def stop(self):
        count = len(self.failures)
        say(f"FAIL ({count} finding{'' if count == 1 else 's'})")
        sys.exit(1)


def steiner_figures(nets, routed, steiner, extraction):
    """Resistance and capacitance a Steiner micron of each kind of net: the
    least-squares slope of extraction on Steiner length over all its nets."""
    figures = {}
    for kind in ("SIGNAL", "CLOCK"):
        chosen = [name for name in nets if routed[name][0] == kind and steiner.get(name, 0) > 0]
        if not chosen:
            continue
        square = sum(steiner[name] ** 2 for name in chosen)
        figures[kind] = (sum(steiner[name] * extraction.resistance(name) for name in chosen) / square,
                         sum(steiner[name] * extraction.capacitance(name) for name in chosen) / square,
                         len(chosen))
    return figures


def share_within(estimate, reference, names):
    ratios = sorted(estimate[name] / reference[name] for name in names)
    within = sum(1 for ratio in ratios if abs(ratio - 1) <= TOLERANCE)
    return within / len(ratios), ratios[len(ratios) // 2]


def spread(estimate, reference, names):
    """The error that the given share of the nets stays within."""
    errors = sorted(abs(estimate[name] / reference[name] - 1) for name in names)
    return errors[max(0, math.ceil(SHARE * len(errors)) - 1)]


class Grid:
    """The global router's GCells, in database units, and each routing
    layer's direction and pitch."""

    def __init__(self, columns, rows, layers, unit):
        self.columns, self.rows, self.layers, self.unit = columns, rows, layers, unit

    def index(self, edges, value):
        return min(max(0, bisect.bisect_right(edges, value) - 1), len(edges) - 2)

    def extent(self, edges, index):
        return edges[index + 1] - edges[index]

    def tracks(self, layer, cell):
        """Tracks of a layer across one GCell."""
        horizontal, pitch = self.layers[layer]
        return (self.extent(self.rows, cell[1]) if horizontal else self.extent(self.columns, cell[0])) / pitch


def read_grid(text, source):
    """The grid and the guides from a global-route facts file."""
    found, unparsed = parse(text, {"UNITS": r"UNITS (\d+)", "GCELLS": r"GCELLS ([XY]) ([\d,]+)", "LAYER": r"LAYER (\S+) (\S+) (\d+)",
                                   "GUIDE": r"GUIDE (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)"}, source)
    edges = {axis: [int(value) for value in values.split(",")] for axis, values in found["GCELLS"]}
    layers = {name: (direction == "HORIZONTAL", int(pitch)) for name, direction, pitch in found["LAYER"]
              if direction in ("HORIZONTAL", "VERTICAL") and int(pitch) > 0}
    grid = Grid(edges.get("X", []), edges.get("Y", []), layers, float(found["UNITS"][0][0])) \
        if len(edges.get("X", [])) > 1 and len(edges.get("Y", [])) > 1 and layers and found["UNITS"] else None
    guides = {}
    for net, layer, *corners in found["GUIDE"]:
        guides.setdefault(plain(net), []).append((layer, *map(int, corners)))
    return grid, guides, unparsed


def guide_lengths(grid, guides):
    """Each net's global-route length in every GCell of every layer, in um,
    centre to centre along the layer's direction. A guide one GCell long
    only takes the net to another layer and carries no length."""
    cells = {}
    for net, shapes in guides.items():
        lengths = cells.setdefault(net, {})
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in grid.layers:
                continue
            horizontal = grid.layers[layer][0]
            first = (grid.index(grid.columns, x0), grid.index(grid.rows, y0))
            last = (grid.index(grid.columns, x1 - 1), grid.index(grid.rows, y1 - 1))
            axis = 0 if horizontal else 1
            edges = grid.columns if horizontal else grid.rows
            if first[axis] == last[axis]:
                continue
            for i in range(first[0], last[0] + 1):
                for j in range(first[1], last[1] + 1):
                    step = (i, j)[axis]
                    length = grid.extent(edges, step) / (2 if step in (first[axis], last[axis]) else 1)
                    table = lengths.setdefault(layer, {})
                    table[(i, j)] = max(table.get((i, j), 0.0), length / grid.unit)
    return cells


def segment_lengths(grid, segments):
    """Each net's routed length in every GCell of every layer, in um."""
    cells = {}
    for net, shapes in segments.items():
        lengths = cells.setdefault(net, {})
        for layer, x0, y0, x1, y1 in shapes:
            if layer not in grid.layers or (x0 != x1) == (y0 != y1):
                continue
            axis, edges = (0, grid.columns) if y0 == y1 else (1, grid.rows)
            start, end = sorted((x0, x1) if axis == 0 else (y0, y1))
            fixed = grid.index(grid.rows, y0) if axis == 0 else grid.index(grid.columns, x0)
            step = grid.index(edges, start)
            table = lengths.setdefault(layer, {})
            while start < end:
                stop = min(end, edges[step + 1]) if step + 1 < len(edges) else end
                cell = (step, fixed) if axis == 0 else (fixed, step)
                table[cell] = table.get(cell, 0.0) + (stop - start) / grid.unit
                start, step = stop, step + 1
    return cells


def density_rows(grid, cells):
    """Each net's length on every layer and the same length weighted by the
    share of the layer's tracks that other nets take in each GCell."""
    taken = {}
    for lengths in cells.values():
        for layer, table in lengths.items():
            for cell, length in table.items():
                taken[(layer, cell)] = taken.get((layer, cell), 0.0) + length
    rows = {}
    for net, lengths in cells.items():
        row = {}
        for layer, table in lengths.items():
            horizontal = grid.layers[layer][0]
            crowded = 0.0
            for cell, length in table.items():
                span = grid.extent(grid.columns if horizontal else grid.rows, cell[0 if horizontal else 1]) / grid.unit
                others = (taken[(layer, cell)] - length) / span
                crowded += length * others / grid.tracks(layer, cell)
            row[layer] = (sum(table.values()), crowded)
        rows[net] = row
    return rows


def density_matrix(rows, nets, layers):
    return [[rows[name].get(layer, (0.0, 0.0))[0] for layer in layers] +
            [rows[name].get(layer, (0.0, 0.0))[1] for layer in layers] for name in nets]


def fit_density(rows, nets, extraction):
    """Ground and coupling capacitance a micron of each layer, the coupling
    scaled by the share of tracks that other nets take."""
    layers = [layer for layer in ROUTING_LAYERS if any(layer in rows[name] for name in nets)]
    matrix = density_matrix(rows, nets, layers)
    targets = [extraction[name][0] for name in nets]
    values = least_squares(matrix, targets)
    model = {layer: (values[index], values[len(layers) + index]) for index, layer in enumerate(layers)}
    return model, quality(matrix, targets, values)


def density_estimate(model, rows, names, table):
    """Each net's capacitance from the model; a layer that the fitted level
    does not route on takes the per-layer table's figure, without density."""
    figures = dict({layer: (capacitance, 0.0) for layer, capacitance in table.items()}, **model)
    return {name: sum(figures.get(layer, (0.0, 0.0))[0] * length + figures.get(layer, (0.0, 0.0))[1] * crowded
                      for layer, (length, crowded) in rows[name].items()) for name in names}


def judge(findings, nets, routed, steiner, extraction, estimated, layer_capacitance, out):
    """Judge the placement estimate against extraction on the long nets and
    report the global-routing estimate beside it. Both sides are wire
    capacitance with coupling to other nets counted to ground, as the timer
    reads the SPEF; pin capacitance is left out of both."""
    placement, global_routing, pins = estimated["PLACEMENT"], estimated["GLOBAL"], estimated["PINS"]
    long_nets = [name for name in nets if sum(routed[name][1].values()) >= LONG_NET_UM]
    missing = [name for name in long_nets if name not in placement]
    findings.expect(not missing, "every long net estimated at placement",
                    f"{len(missing)} without, such as {', '.join(missing[:3])}")
    unextracted = [name for name in long_nets if extraction.capacitance(name) <= 0]
    findings.expect(not unextracted, "every long net has extracted capacitance",
                    f"{len(unextracted)} without, such as {', '.join(unextracted[:3])}")
    judged = [name for name in long_nets if name in placement and extraction.capacitance(name) > 0]
    if not findings.expect(bool(judged), f"nets longer than {LONG_NET_UM:.0f} um to judge"):
        return None
    extracted = {name: extraction.capacitance(name) for name in judged}

    # Write the per-net table
    length = {name: sum(routed[name][1].values()) for name in judged}
    from_routes = {name: sum(layer_capacitance.get(layer, 0.0) * value for layer, value in routed[name][1].items())
                   for name in judged}
    with open(out / "long_nets.csv", "w") as table:
        table.write("net,kind,routed_um,steiner_um,placement_pf,global_route_pf,routed_table_pf,extracted_pf,"
                    "coupling_pf,pin_pf,placement_ratio,global_route_ratio\n")
        for name in sorted(judged, key=lambda name: placement[name] / extracted[name]):
            routes = global_routing.get(name)
            table.write(f"{name},{routed[name][0]},{length[name]:.1f},{steiner.get(name, 0):.1f},"
                        f"{placement[name]:.5f},{'' if routes is None else f'{routes:.5f}'},"
                        f"{from_routes[name]:.5f},{extracted[name]:.5f},"
                        f"{extraction.coupling(name):.5f},{pins.get(name, 0):.5f},"
                        f"{placement[name] / extracted[name]:.3f},"
                        f"{'' if routes is None else f'{routes / extracted[name]:.3f}'}\n")
    say(f"{len(judged)} nets longer than {LONG_NET_UM:.0f} um; table in {out / 'long_nets.csv'}")

    # Show where the placement estimate misses
    share, median = share_within(placement, extracted, judged)
    under = [name for name in judged if placement[name] < (1 - TOLERANCE) * extracted[name]]
    over = [name for name in judged if placement[name] > (1 + TOLERANCE) * extracted[name]]
    detours = [name for name in under if steiner.get(name, 0) > 0 and length[name] > DETOUR * steiner[name]]

    def coupling(names):
        return statistics.median(extraction.coupling(name) / length[name] for name in names) if names else 0.0

    say(f"placement estimate over extraction: median {median:.3f}; {len(under)} nets under by more than "
        f"{100 * TOLERANCE:.0f}%, {len(over)} over; {100 * SHARE:.0f}% of the nets within "
        f"{100 * spread(placement, extracted, judged):.0f}%")
    say(f"  {len(detours)} of those under run more than {DETOUR:.1f} times their Steiner length")
    coupled = sum(extraction.coupling(name) for name in judged) / sum(extracted.values())
    say(f"  coupling to other nets is {100 * coupled:.0f}% of the extracted capacitance; a routed micron carries "
        f"{coupling(judged):.3E} pF of it on the median net, {coupling(under):.3E} under, {coupling(over):.3E} over")
    for kind in ("SIGNAL", "CLOCK"):
        chosen = [name for name in judged if routed[name][0] == kind]
        if chosen:
            kind_share, kind_median = share_within(placement, extracted, chosen)
            say(f"  {kind.lower()}: {100 * kind_share:.1f}% of {len(chosen)} within, median {kind_median:.3f}")

    # Report the other estimates beside it
    routed_share, routed_median = share_within(from_routes, extracted, judged)
    say(f"the judged per-layer table on the routed lengths themselves: {100 * routed_share:.1f}% within, "
        f"median {routed_median:.3f}; {100 * SHARE:.0f}% within {100 * spread(from_routes, extracted, judged):.0f}%")
    with_pins = {name: placement[name] + pins.get(name, 0.0) for name in judged}
    loaded = {name: extracted[name] + pins.get(name, 0.0) for name in judged}
    pin_share, _ = share_within(with_pins, loaded, judged)
    say(f"placement estimate with pin capacitance on both sides: {100 * pin_share:.1f}% within")
    routes_missing = [name for name in judged if name not in global_routing]
    global_share = None
    if findings.expect(not routes_missing, "every long net estimated on the global routes",
                       f"{len(routes_missing)} without, such as {', '.join(routes_missing[:3])}"):
        global_share, global_median = share_within(global_routing, extracted, judged)
        say(f"global-routing estimate (per-layer table on the stored global routes): {100 * global_share:.1f}% "
            f"within, median {global_median:.3f}; {100 * SHARE:.0f}% within "
            f"{100 * spread(global_routing, extracted, judged):.0f}%; not judged")

    findings.expect(share >= SHARE,
                    f"placement estimate (Steiner, set_wire_rc, on the routed placement) within "
                    f"{100 * TOLERANCE:.0f}% of extraction on {100 * share:.1f}% of {len(judged)} nets longer than "
                    f"{LONG_NET_UM:.0f} um, at least {100 * SHARE:.0f}%")
    return share, global_share


def level_label(label):
    return "the fitted level" if label == "fitted" else f"held-out level {label.split()[-1]}"


def read_level(findings, odb, spef, prefix, name, args):
    """A routed database's nets: kind, length on each layer and cuts on each
    cut layer; Steiner lengths; routed segments; and its extraction."""
    expect = findings.expect
    say(f"reading the routed wires of {odb}")
    text, error = run_openroad(FACTS_TCL, {"DATABASE": str(odb)}, args.out, name, args.timeout)
    if text is None:
        expect(False, "routed lengths", error)
        findings.stop()
    found, unparsed = parse(text, {"NET": r"NET (\S+) (\S+) \d+ ?(\S*) ?(\S*)", "STEINER": r"STEINER (\S+) (\S+)",
                                   "SEGMENT": r"SEGMENT (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)"},
                            f"{name}.txt")
    expect(not unparsed, f"every line of the routed facts of {odb} read",
           f"{len(unparsed)} unread, such as {unparsed[0] if unparsed else ''}")
    routed, segments = {}, {}
    for net, kind, lengths, cuts in found["NET"]:
        layer_lengths = {key: float(value) for key, value in (item.split("=") for item in lengths.split(",") if item)}
        cut_counts = {key: int(value) for key, value in (item.split("=") for item in cuts.split(",") if item)}
        routed[prefix + plain(net)] = (kind, layer_lengths, cut_counts)
    for net, layer, *corners in found["SEGMENT"]:
        segments.setdefault(prefix + plain(net), []).append((layer, *map(int, corners)))
    steiner = {prefix + plain(net): float(length) for net, length in found["STEINER"]}
    say(f"reading {spef}")
    part = read_spef(spef)
    expect(part.pin_capacitance == "NONE", f"{spef} leaves pin capacitance out, as the estimate does",
           f"its *DESIGN_FLOW gives PIN_CAP {part.pin_capacitance or 'nothing'}")
    uneven = part.uneven()
    expect(not uneven, f"every net's total in {spef} is the sum of its capacitances",
           f"{len(uneven)} differ, such as {', '.join(uneven[:3])}")
    return routed, steiner, segments, {prefix + net: value for net, value in part.nets.items()}


def main():
    parser = argparse.ArgumentParser(description="Fit per-layer wire resistance and capacitance from the routed "
                                     "partition's extraction, write them as a set_layer_rc file for the flow, and "
                                     "check the placement estimate against extraction on the long nets.")
    parser.add_argument("--odb", type=Path, default=Path("build/rds_part/final.odb"), help="routed database")
    parser.add_argument("--spef", type=Path, default=Path("build/rds_part/final.spef"),
                        help="its extraction, with the database's net names")
    parser.add_argument("--also", nargs=2, type=Path, action="append", default=[], metavar=("ODB", "SPEF"),
                        help="another routed database and its extraction to fit from, such as the routed top, "
                        "which alone routes on TopMetal1")
    parser.add_argument("--groute", type=Path, default=Path("build/rds_part/6_groute.odb"),
                        help="the first database's level after global route, with its guides")
    parser.add_argument("--held-out", nargs=3, type=Path, action="append", default=[],
                        metavar=("ODB", "GROUTE", "SPEF"), help="a level to measure the density model on and not fit "
                        "from: its routed database, its database after global route and its extraction")
    parser.add_argument("--run", default="", help="the run that built the inputs, named in the file's header")
    parser.add_argument("--output", type=Path, default=Path("flow/layer_rc.tcl"), help="the set_layer_rc file written")
    parser.add_argument("--check-only", action="store_true", help="judge the existing file without writing it")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/rc_fit"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    findings = Findings()
    expect = findings.expect

    # inputs
    pairs = [(args.odb, args.spef)] + [tuple(pair) for pair in args.also]
    needed = [item for odb, spef in pairs for item in (("routed database", odb), ("extraction", spef))]
    needed.append(("global-routed database", args.groute))
    needed += [item for odb, groute, spef in args.held_out
               for item in (("routed database", odb), ("global-routed database", groute), ("extraction", spef))]
    needed += [("platform RC", PLATFORM_RC), ("technology LEF", TECHNOLOGY_LEF)]
    if args.check_only:
        needed.append(("RC file", args.output))
    missing = [f"{label} {path}" for label, path in needed if not path.is_file()]
    for line in missing:
        say(f"missing {line}")
    if missing:
        say("FAIL (inputs missing)")
        sys.exit(1)

    # Read the routed lengths, the Steiner lengths and the extraction of
    # each database, its nets named apart from the first's by a prefix.
    routed, steiner = {}, {}
    extraction = Extraction()
    for index, (odb, spef) in enumerate(pairs):
        prefix = f"{index}:" if index else ""
        level = read_level(findings, odb, spef, prefix, f"routed_{index}", args)
        routed.update(level[0])
        steiner.update(level[1])
        extraction.nets.update(level[3])
        if not index:
            first_level = level
    nets = [name for name in routed if name in extraction.nets and sum(routed[name][1].values()) > 0]
    say(f"{len(routed)} routed nets, {len(extraction.nets)} extracted, {len(nets)} in both")
    expect(len(nets) >= 0.9 * max(1, len(routed)), "extraction covers the routed nets",
           f"{len(routed) - len(nets)} routed nets have no extraction")
    if not expect(bool(nets), "nets to fit"):
        findings.stop()
    platform_layers, platform_cuts = read_platform(PLATFORM_RC)
    technology, technology_cuts = read_technology(TECHNOLOGY_LEF)

    # Fit resistance and capacitance per micron of each layer, and each cut's resistance.
    layers = [layer for layer in ROUTING_LAYERS if any(layer in routed[name][1] for name in nets)]
    cuts = [cut for cut in CUT_LAYERS if any(cut in routed[name][2] for name in nets)]
    rows = [[routed[name][1].get(layer, 0.0) for layer in layers] for name in nets]
    capacitance = least_squares(rows, [extraction.capacitance(name) for name in nets])
    c_quality = quality(rows, [extraction.capacitance(name) for name in nets], capacitance)
    rows = [[routed[name][1].get(layer, 0.0) for layer in layers] + [routed[name][2].get(cut, 0) for cut in cuts]
            for name in nets]
    resistance = least_squares(rows, [extraction.resistance(name) for name in nets])
    r_quality = quality(rows, [extraction.resistance(name) for name in nets], resistance)
    say(f"capacitance fit: R squared {c_quality[0]:.3f}, median error {100 * c_quality[1]:.1f}% per net")
    say(f"resistance fit: R squared {r_quality[0]:.3f}, median error {100 * r_quality[1]:.1f}% per net")
    expect(c_quality[0] >= 0.9, f"capacitance fit explains the nets (R squared {c_quality[0]:.3f})")

    # Keep the platform's figures where this design routes too little to fit.
    lines = []
    say(f"{'layer':10} {'routed um':>11} {'nets':>6} {'R kohm/um':>11} {'platform':>10} {'C pF/um':>11} {'platform':>10}")
    for layer in ROUTING_LAYERS:
        total = sum(routed[name][1].get(layer, 0.0) for name in nets)
        count = sum(1 for name in nets if layer in routed[name][1])
        old = platform_layers.get(layer)
        if layer in layers and total >= LEAST_LAYER_UM and count >= LEAST_LAYER_NETS \
                and resistance[layers.index(layer)] > 0 and capacitance[layers.index(layer)] > 0:
            value = (resistance[layers.index(layer)], capacitance[layers.index(layer)])
            lines.append(f"set_layer_rc -layer {layer} -resistance {value[0]:.5E} -capacitance {value[1]:.5E}")
            say(f"{layer:10} {total:11.0f} {count:6d} {value[0]:11.4E} {old[0] if old else 0:10.3E} "
                f"{value[1]:11.4E} {old[1] if old else 0:10.3E}")
        elif old:
            lines.append(f"# {layer}: {total:.0f} um on {count} nets, too little to fit; the platform's figures")
            lines.append(f"set_layer_rc -layer {layer} -resistance {old[0]:.5E} -capacitance {old[1]:.5E}")
            say(f"{layer:10} {total:11.0f} {count:6d} {'kept':>11} {old[0]:10.3E} {'kept':>11} {old[1]:10.3E}")
        elif layer in technology:
            value = technology[layer]
            lines.append(f"# {layer}: {total:.0f} um on {count} nets and no platform figure; "
                         "the technology LEF's sheet and edge figures at the layer's width")
            lines.append(f"set_layer_rc -layer {layer} -resistance {value[0]:.5E} -capacitance {value[1]:.5E}")
            say(f"{layer:10} {total:11.0f} {count:6d} {value[0]:11.4E} {'LEF':>10} {value[1]:11.4E} {'LEF':>10}")
        else:
            expect(False, f"figures for {layer}", "no fit, platform or LEF figure")
    # The extraction takes each cut's resistance from the technology LEF, so
    # a cut too rare to fit keeps the LEF's figure rather than the platform's.
    for cut in CUT_LAYERS:
        count = sum(routed[name][2].get(cut, 0) for name in nets)
        value = resistance[len(layers) + cuts.index(cut)] if cut in cuts else 0.0
        if count >= LEAST_CUTS and value > 0:
            lines.append(f"set_layer_rc -via {cut} -resistance {value:.5E}")
            say(f"{cut:10} {count:8d} cuts, {value:.4E} kohm each, platform {platform_cuts.get(cut, 0):.3E}, "
                f"LEF {technology_cuts.get(cut, 0):.3E}")
        elif cut in technology_cuts or cut in platform_cuts:
            source, value = ("technology LEF", technology_cuts[cut]) if cut in technology_cuts else \
                ("platform", platform_cuts[cut])
            lines.append(f"# {cut}: {count} cuts, too few to fit; the {source}'s figure")
            lines.append(f"set_layer_rc -via {cut} -resistance {value:.5E}")
            say(f"{cut:10} {count:8d} cuts, kept the {source}'s {value:.3E} kohm")
        else:
            expect(False, f"figures for {cut}", "no fit, platform or LEF figure")

    # Scale the placement estimate over every net of a kind, not over the long
    # nets that the check judges, so that the check does not grade its own fit.
    estimates = steiner_figures(nets, routed, steiner, extraction)
    if "SIGNAL" not in estimates:
        expect(False, "signal nets for the estimate", "none routed")
    if "CLOCK" not in estimates:
        say("no clock net routed; the clock estimate takes the signal figures")
    for kind, (r_value, c_value, count) in estimates.items():
        say(f"{kind.lower()} estimate from {count} nets: {r_value:.4E} kohm/um, {c_value:.4E} pF/um a Steiner micron")
    wire_lines = []
    for kind, flag in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        value = estimates.get(kind) or estimates.get("SIGNAL")
        if value:
            wire_lines.append(f"set_wire_rc {flag} -resistance {value[0]:.5E} -capacitance {value[1]:.5E}")

    # Write the file, then judge it as the flow reads it.
    if args.check_only:
        say(f"judging the existing {args.output}")
    else:
        sources = ", ".join(f"{odb} and {spef}" for odb, spef in pairs)
        run = f" (run {args.run})" if args.run else ""
        header = [f"# Generated by scripts/rc_fit.py from {sources}{run}; do not edit",
                  "", "# per layer and cut, in kilohm and picofarad a micron"]
        footer = ["", "# placement estimate a Steiner micron, fitted over every net of its kind"]
        args.output.write_text("\n".join(header + lines + footer + wire_lines) + "\n")
        say(f"wrote {args.output}")
    judged_layers, _ = read_platform(args.output)
    expect(all(layer in judged_layers for layer in layers), f"{args.output} gives every routed layer a figure",
           f"none for {', '.join(layer for layer in layers if layer not in judged_layers)}")
    estimated = {"PLACEMENT": {}, "GLOBAL": {}, "PINS": {}}
    for index, (odb, _) in enumerate(pairs):
        prefix = f"{index}:" if index else ""
        say(f"estimating {odb} with {args.output}")
        text, error = run_openroad(CHECK_TCL, {"DATABASE": str(odb), "RC_FILE": str(args.output)}, args.out,
                                   f"estimate_{index}", args.timeout)
        if text is None:
            expect(False, f"estimate of {odb} with {args.output}", error)
            findings.stop()
        patterns = {key: rf"{key} (\S+) (\S+)" for key in estimated}
        patterns["GUIDES"] = r"GUIDES (\d+)"
        found, unparsed = parse(text, patterns, f"estimate_{index}.txt")
        expect(not unparsed, f"every line of the estimate of {odb} read",
               f"{len(unparsed)} unread, such as {unparsed[0] if unparsed else ''}")
        expect(bool(found["GUIDES"]) and int(found["GUIDES"][0][0]) > 0, f"{odb} keeps its global routes")
        for key, values in estimated.items():
            values.update({prefix + plain(name): float(value) for name, value in found[key]})
    table_capacitance = {layer: value[1] for layer, value in judged_layers.items()}
    judge(findings, nets, routed, steiner, extraction, estimated, table_capacitance, args.out)

    # Fit the density model on the first database's global routes and
    # measure it on the long nets of every level.
    levels = [("fitted", args.groute, first_level)]
    for index, (odb, groute, spef) in enumerate(args.held_out):
        levels.append((f"held out {index + 1}", groute, read_level(findings, odb, spef, "", f"held_out_{index + 1}",
                                                                      args)))
    measured = []
    for label, groute, (level_routed, _, level_segments, level_extraction) in levels:
        say(f"reading the global routes of {groute}")
        facts_name = f"guides_{label.replace(' ', '_')}"
        text, error = run_openroad(GUIDES_TCL, {"DATABASE": str(groute)}, args.out, facts_name, args.timeout)
        if text is None:
            expect(False, f"global routes of {groute}", error)
            findings.stop()
        grid, guides, unparsed = read_grid(text, f"{facts_name}.txt")
        expect(not unparsed, f"every line of the global routes of {groute} read",
               f"{len(unparsed)} unread, such as {unparsed[0] if unparsed else ''}")
        if not expect(grid is not None, f"{groute} gives its GCell grid and routing layers"):
            findings.stop()
        long_nets = [name for name in level_routed if sum(level_routed[name][1].values()) >= LONG_NET_UM
                     and level_extraction.get(name, [0.0])[0] > 0]
        unguided = [name for name in long_nets if name not in guides]
        expect(not unguided, f"every long net of {groute} has guides",
               f"{len(unguided)} without, such as {', '.join(unguided[:3])}")

        # the flow's own estimates at this stage, with the judged file
        text, error = run_openroad(CHECK_TCL, {"DATABASE": str(groute), "RC_FILE": str(args.output)}, args.out,
                                   f"stage_{facts_name}", args.timeout)
        if text is None:
            expect(False, f"estimate of {groute} with {args.output}", error)
            findings.stop()
        patterns = {key: rf"{key} (\S+) (\S+)" for key in ("PLACEMENT", "GLOBAL", "PINS")}
        patterns["GUIDES"] = r"GUIDES (\d+)"
        found, unparsed = parse(text, patterns, f"stage_{facts_name}.txt")
        expect(not unparsed, f"every line of the estimate of {groute} read",
               f"{len(unparsed)} unread, such as {unparsed[0] if unparsed else ''}")
        extracted = {name: level_extraction[name][0] for name in long_nets}
        for key, stage in (("PLACEMENT", "placement"), ("GLOBAL", "global-routing")):
            estimate = {plain(name): float(value) for name, value in found[key]}
            present = [name for name in long_nets if name in estimate]
            if expect(bool(present), f"long nets of {level_label(label)} in the {stage} estimate of {groute}"):
                stage_share, stage_median = share_within(estimate, extracted, present)
                say(f"{stage} estimate of {groute} with {args.output}: {100 * stage_share:.1f}% of "
                    f"{len(present)} long nets (of {len(long_nets)}) within {100 * TOLERANCE:.0f}%, median "
                    f"{stage_median:.3f}; not judged")
        measured.append((label, groute, level_extraction, [name for name in long_nets if name in guides],
                         density_rows(grid, guide_lengths(grid, guides)),
                         density_rows(grid, segment_lengths(grid, level_segments))))
    label, groute, fit_extraction, _, global_rows, routed_rows = measured[0]
    fit_nets = [name for name in global_rows if name in routed_rows and fit_extraction.get(name, [0.0])[0] > 0]
    if not expect(bool(fit_nets), f"nets of {groute} to fit the density model on"):
        findings.stop()
    global_model, global_quality = fit_density(global_rows, fit_nets, fit_extraction)
    routed_model, routed_quality = fit_density(routed_rows, fit_nets, fit_extraction)
    say(f"density model fitted on the global routes of {len(fit_nets)} nets of {groute}: "
        f"R squared {global_quality[0]:.3f}; on their routed wires: R squared {routed_quality[0]:.3f}")

    # Fit on every other net and measure on the long nets of the rest, so
    # that the fitted level's own figure is seen on nets the fit did not use.
    ordered = sorted(fit_nets)
    halves = (ordered[0::2], ordered[1::2])
    long_fit = set(measured[0][3])
    hits = checked = 0
    for train, test in (halves, halves[::-1]):
        half_model, _ = fit_density(global_rows, train, fit_extraction)
        judged = [name for name in test if name in long_fit]
        estimate = density_estimate(half_model, global_rows, judged, table_capacitance)
        hits += sum(1 for name in judged if abs(estimate[name] / fit_extraction[name][0] - 1) <= TOLERANCE)
        checked += len(judged)
    if expect(checked > 0, f"long nets of {groute} in both halves"):
        say(f"density model fitted on half the nets of {groute}, measured on the other half: "
            f"{100 * hits / checked:.1f}% of {checked} long nets within {100 * TOLERANCE:.0f}%; not judged")
    with open(args.out / "density_model.csv", "w") as table:
        table.write("layer,ground_pf_per_um,coupling_pf_per_um,routed_ground_pf_per_um,routed_coupling_pf_per_um\n")
        for layer in ROUTING_LAYERS:
            if layer in global_model or layer in routed_model:
                ground, coupling = global_model.get(layer, (0.0, 0.0))
                routed_ground, routed_coupling = routed_model.get(layer, (0.0, 0.0))
                table.write(f"{layer},{ground:.5E},{coupling:.5E},{routed_ground:.5E},{routed_coupling:.5E}\n")
                say(f"  {layer:10} ground {ground:.4E} pF/um, coupling {coupling:.4E} pF/um at full tracks")
    with open(args.out / "density_nets.csv", "w") as table:
        table.write("level,net,extracted_pf,global_route_density_pf,routed_density_pf\n")
        for label, groute, level_extraction, long_nets, global_rows, routed_rows in measured:
            if not expect(bool(long_nets), f"long nets of {groute} to measure the density model on"):
                continue
            extracted = {name: level_extraction[name][0] for name in long_nets}
            from_global = density_estimate(global_model, global_rows, long_nets, table_capacitance)
            from_routed = density_estimate(routed_model, routed_rows, long_nets, table_capacitance)
            for name in long_nets:
                table.write(f"{label},{name},{extracted[name]:.5f},{from_global[name]:.5f},"
                            f"{from_routed.get(name, 0.0):.5f}\n")
            global_share, global_median = share_within(from_global, extracted, long_nets)
            routed_share, routed_median = share_within(from_routed, extracted, long_nets)
            say(f"density model on the global routes, {label} ({groute}): {100 * global_share:.1f}% of "
                f"{len(long_nets)} nets within {100 * TOLERANCE:.0f}%, median {global_median:.3f}; "
                f"{100 * SHARE:.0f}% within {100 * spread(from_global, extracted, long_nets):.0f}%; not judged")
            say(f"  the same model on the routed wires and their own density: {100 * routed_share:.1f}% within, "
                f"median {routed_median:.3f}; not judged")

    if findings.failures:
        findings.stop()
    say("PASS")


if __name__ == "__main__":
    main()
