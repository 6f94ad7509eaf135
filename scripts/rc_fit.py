#!/usr/bin/env python3
# Wire RC fitted from the routed partition's extraction
import argparse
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

# A layer's fit stands on at least this much routing.
LEAST_LAYER_UM = 2000.0
LEAST_LAYER_NETS = 20
LEAST_CUTS = 200

# Print each routed net's length on every layer and its vias on every cut
# layer, then its Steiner length from a placement estimate at one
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

# Estimate with the written file, as the flow will, and print each net's wire
# capacitance.
CHECK_TCL = r"""
source flow/kit.tcl
foreach liberty [dict get $kit_liberty slow] {
  read_liberty $liberty
}
read_db $::env(DATABASE)
source $::env(RC_FILE)
estimate_parasitics -placement
set corner [sta::cmd_scene]
set facts [open $::env(FACTS) w]
foreach net [get_nets *] {
  puts $facts "ESTIMATE [get_full_name $net] [format %.6f [expr {[$net wire_capacitance $corner max] * 1e12}]]"
}
close $facts
puts "DONE"
"""


def say(text):
    print(f"rc_fit: {text}", flush=True)


def plain(name):
    return name.replace("\\", "")


def read_spef(path):
    """Total wire capacitance in pF and summed resistance in kilohm of every net."""
    units = {"C": 1.0, "R": 1e-3}
    scale = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}
    names = {}
    nets = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head in ("*C_UNIT", "*R_UNIT"):
                units[head[1]] = float(words[1]) * scale[words[2].upper()]
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and head.startswith("*") and head[1:].isdigit() and len(words) == 2:
                names[head] = plain(words[1])
            elif head == "*D_NET":
                section = "net"
                current = plain(names.get(words[1], words[1]))
                nets[current] = [float(words[2]) * units["C"], 0.0]
            elif head == "*RES":
                section = "res"
            elif head in ("*CAP", "*CONN"):
                section = "other"
            elif head == "*END":
                section = None
                current = None
            elif section == "res" and current is not None and len(words) >= 4:
                nets[current][1] += float(words[3]) * units["R"]
    return nets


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
    parser.add_argument("--output", type=Path, default=Path("flow/layer_rc.tcl"), help="the set_layer_rc file written")
    parser.add_argument("--check-only", action="store_true", help="judge the existing file without writing it")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each OpenROAD session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/rc_fit"))
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    def expect(condition, label, detail=""):
        say(f"pass {label}" if condition else f"FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            failures.append(label)

    # inputs
    pairs = [(args.odb, args.spef)] + [tuple(pair) for pair in args.also]
    needed = [item for odb, spef in pairs for item in (("routed database", odb), ("extraction", spef))]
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
    routed, steiner, extracted = {}, {}, {}
    for index, (odb, spef) in enumerate(pairs):
        prefix = f"{index}:" if index else ""
        say(f"reading the routed wires of {odb}")
        text, error = run_openroad(FACTS_TCL, {"DATABASE": str(odb)}, args.out, f"routed_{index}", args.timeout)
        if text is None:
            say(f"FAIL routed lengths: {error}")
            sys.exit(1)
        for name, kind, lengths, cuts in re.findall(r"^NET (\S+) (\S+) \d+ ?(\S*) ?(\S*)$", text, re.M):
            layer_lengths = {key: float(value) for key, value in (item.split("=") for item in lengths.split(",") if item)}
            cut_counts = {key: int(value) for key, value in (item.split("=") for item in cuts.split(",") if item)}
            routed[prefix + plain(name)] = (kind, layer_lengths, cut_counts)
        steiner.update({prefix + plain(name): float(length)
                        for name, length in re.findall(r"^STEINER (\S+) (\S+)$", text, re.M)})
        say(f"reading {spef}")
        extracted.update({prefix + name: value for name, value in read_spef(spef).items()})
    nets = [name for name in routed if name in extracted and sum(routed[name][1].values()) > 0]
    say(f"{len(routed)} routed nets, {len(extracted)} extracted, {len(nets)} in both")
    expect(len(nets) >= 0.9 * max(1, len(routed)), "extraction covers the routed nets",
           f"{len(routed) - len(nets)} routed nets have no extraction")
    expect(bool(nets), "nets to fit")
    if not nets:
        say(f"FAIL ({len(failures)} finding{'' if len(failures) == 1 else 's'})")
        sys.exit(1)
    platform_layers, platform_cuts = read_platform(PLATFORM_RC)
    technology, technology_cuts = read_technology(TECHNOLOGY_LEF)

    # Fit resistance and capacitance per micron of each layer, and each cut's resistance.
    layers = [layer for layer in ROUTING_LAYERS if any(layer in routed[name][1] for name in nets)]
    cuts = [cut for cut in CUT_LAYERS if any(cut in routed[name][2] for name in nets)]
    rows = [[routed[name][1].get(layer, 0.0) for layer in layers] for name in nets]
    capacitance = least_squares(rows, [extracted[name][0] for name in nets])
    c_quality = quality(rows, [extracted[name][0] for name in nets], capacitance)
    rows = [[routed[name][1].get(layer, 0.0) for layer in layers] + [routed[name][2].get(cut, 0) for cut in cuts]
            for name in nets]
    resistance = least_squares(rows, [extracted[name][1] for name in nets])
    r_quality = quality(rows, [extracted[name][1] for name in nets], resistance)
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

    # Scale the placement estimate to extraction on the long nets of each kind.
    estimates = {}
    for kind in ("SIGNAL", "CLOCK"):
        chosen = [name for name in nets if routed[name][0] == kind and steiner.get(name, 0) > 0
                  and sum(routed[name][1].values()) >= LONG_NET_UM]
        if len(chosen) < 10:
            chosen = [name for name in nets if routed[name][0] == kind and steiner.get(name, 0) > 0]
        if not chosen:
            if kind == "SIGNAL":
                expect(False, "signal nets for the estimate", "none routed")
            else:
                say("no clock net routed; the clock estimate takes the signal figures")
            continue
        c_value = statistics.median(extracted[name][0] / steiner[name] for name in chosen)
        r_value = statistics.median(extracted[name][1] / steiner[name] for name in chosen)
        estimates[kind] = (r_value, c_value)
        say(f"{kind.lower()} estimate from {len(chosen)} nets: {r_value:.4E} kohm/um, {c_value:.4E} pF/um a Steiner micron")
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
        header = [f"# Generated by scripts/rc_fit.py from {sources}; do not edit",
                  "", "# per layer and cut, in kilohm and picofarad a micron"]
        args.output.write_text("\n".join(header + lines + ["", "# placement estimate a Steiner micron"] +
                                         wire_lines) + "\n")
        say(f"wrote {args.output}")
    estimated = {}
    for index, (odb, _) in enumerate(pairs):
        prefix = f"{index}:" if index else ""
        text, error = run_openroad(CHECK_TCL, {"DATABASE": str(odb), "RC_FILE": str(args.output)}, args.out,
                                   f"estimate_{index}", args.timeout)
        if text is None:
            expect(False, f"placement estimate of {odb} with the written file", error)
            say(f"FAIL ({len(failures)} finding{'' if len(failures) == 1 else 's'})")
            sys.exit(1)
        estimated.update({prefix + plain(name): float(value)
                          for name, value in re.findall(r"^ESTIMATE (\S+) (\S+)$", text, re.M)})
    long_nets = [name for name in nets if sum(routed[name][1].values()) >= LONG_NET_UM and name in estimated
                 and extracted[name][0] > 0]
    missing = [name for name in nets if sum(routed[name][1].values()) >= LONG_NET_UM and name not in estimated]
    expect(not missing, "every long net estimated", f"{len(missing)} without, such as {', '.join(missing[:3])}")
    ratios = sorted((estimated[name] / extracted[name][0], name) for name in long_nets)
    within = [name for ratio, name in ratios if abs(ratio - 1) <= TOLERANCE]
    with open(args.out / "long_nets.csv", "w") as table:
        table.write("net,kind,routed_um,steiner_um,estimated_pf,extracted_pf,ratio\n")
        for ratio, name in ratios:
            table.write(f"{name},{routed[name][0]},{sum(routed[name][1].values()):.1f},{steiner.get(name, 0):.1f},"
                        f"{estimated[name]:.5f},{extracted[name][0]:.5f},{ratio:.3f}\n")
    if ratios:
        say(f"{len(ratios)} nets longer than {LONG_NET_UM:.0f} um: estimate over extraction from {ratios[0][0]:.2f} "
            f"to {ratios[-1][0]:.2f}, median {ratios[len(ratios) // 2][0]:.2f}; table in {args.out / 'long_nets.csv'}")
        for ratio, name in ratios[:3] + ratios[-3:]:
            say(f"  {ratio:5.2f} {name} ({routed[name][0].lower()}, {sum(routed[name][1].values()):.0f} um routed)")
    share = len(within) / len(ratios) if ratios else 0.0
    expect(len(ratios) > 0 and share >= SHARE,
           f"placement estimate within {100 * TOLERANCE:.0f}% of extraction on {100 * share:.1f}% of "
           f"{len(ratios)} nets longer than {LONG_NET_UM:.0f} um, at least {100 * SHARE:.0f}%")

    if failures:
        say(f"FAIL ({len(failures)} finding{'' if len(failures) == 1 else 's'})")
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()
