#!/usr/bin/env python3
# Scan chain check of a stitched level
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

# Connections of one database, printed as JSON by an OpenROAD session.
FACTS_TCL = r"""
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
foreach lef $kit_lef {
  read_lef $lef
}
foreach block $hardened {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

set facts [open $::env(FACTS) w]
puts $facts "{\"instances\": {"
set first 1
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins "[quote [[$iterm getMTerm] getName]]: [quote [$net getName]]"
    }
  }
  set box [$inst getBBox]
  puts -nonewline $facts [format {%s%s: {"master": "%s", "block": %s, "x": %.2f, "y": %.2f, "pins": {%s}}} \
    [expr {$first ? "" : ",\n"}] [quote [$inst getName]] [$master getName] [expr {[$master isBlock] ? "true" : "false"}] \
    [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}] [join $pins {, }]]
  set first 0
}
puts $facts "\n}, \"ports\": {"
set first 1
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  puts -nonewline $facts [format {%s%s: {"direction": "%s", "net": %s}} [expr {$first ? "" : ",\n"}] \
    [quote [$bterm getName]] [$bterm getIoType] [quote [$net getName]]]
  set first 0
}
puts $facts "\n}}"
close $facts
"""

# What the specification asks of each level's chains: their clock, the
# blocks that each passes after its own segment, in order, and the return
# registers that may follow the last block.
CHAINS = {
    "rds_part": [{"clock": "core_clk", "blocks": [], "returns": 0} for _ in range(8)],
    "rds_top": [{"clock": "core_clk", "blocks": ["u_part0", "u_part1", "u_part2", "u_part3"], "returns": 1}
                for _ in range(8)] + [{"clock": "ring_clk", "blocks": [], "returns": 0}],
}

# Cells that pass a signal on: buffers, delay cells and inverters by their
# input and output pins.
REPEATERS = {r"sg13g2_(buf|dlygate\w*)_\d+": ("A", "X", False), r"sg13g2_inv_\d+": ("A", "Y", True)}
CLOCK_GATES = r"sg13g2_s?lgcp_\d+"


def facts_of(level, database):
    """Run OpenROAD on one database and return its connections."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "facts.tcl"
        script.write_text(FACTS_TCL)
        output = Path(folder) / "facts.json"
        environment = dict(os.environ, LEVEL=level, DATABASE=str(database), FACTS=str(output))
        environment.setdefault("BLOCK_VIEWS", "build/rds_part")
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)],
                                capture_output=True, text=True, env=environment, timeout=900)
        if result.returncode or not output.exists():
            sys.exit(f"check_scan: cannot read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.loads(output.read_text())


def repeater(master):
    for pattern, pins in REPEATERS.items():
        if re.fullmatch(pattern, master):
            return pins
    return None


class Network:
    """Drivers and loads of every net."""

    def __init__(self, facts):
        self.facts = facts
        self.loads = {}
        self.driver = {}
        for name, inst in facts["instances"].items():
            for pin, net in inst["pins"].items():
                if self.is_output(inst, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for name, port in facts["ports"].items():
            if port["direction"] == "INPUT":
                self.driver[port["net"]] = ("port", name)
            else:
                self.loads.setdefault(port["net"], []).append(("port", name))

    def is_output(self, inst, pin):
        master = inst["master"]
        if inst["block"]:
            return pin.startswith(("scan_out", "res_", "chain_out_"))
        if repeater(master):
            return pin == repeater(master)[1]
        return pin in ("Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO")

    def net(self, inst, pin):
        return self.facts["instances"][inst]["pins"].get(pin)

    def clock_of(self, name):
        """The port whose clock reaches a register, through buffers and gates."""
        net = self.net(name, "CLK")
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "port":
                return pin
            master = self.facts["instances"][source]["master"]
            if re.fullmatch(CLOCK_GATES, master):
                net = self.net(source, "CLK")
            elif repeater(master):
                net = self.net(source, repeater(master)[0])
            else:
                return None
        return None

    def source_port(self, net):
        """The port that drives a net through repeaters, or None."""
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, pin = self.driver[net]
            if source == "port":
                return pin
            pins = repeater(self.facts["instances"][source]["master"])
            if not pins:
                return None
            net = self.net(source, pins[0])
        return None

    def has_reset(self, name):
        """Whether the reset, not a tie cell, drives a register's reset pin."""
        net = self.net(name, "RESET_B")
        if net is None or net not in self.driver:
            return False
        source = self.driver[net][0]
        return source == "port" or not self.facts["instances"][source]["master"].startswith("sg13g2_tie")

    def scan_loads(self, net):
        """Scan loads that a net reaches through repeaters, each with its inversions."""
        found = []
        stack = [(net, False, 0)]
        while stack:
            current, inverted, depth = stack.pop()
            if depth > 64:
                continue
            for inst, pin in self.loads.get(current, []):
                if inst == "port":
                    if pin.startswith("scan_out"):
                        found.append((inst, pin, inverted))
                    continue
                master = self.facts["instances"][inst]["master"]
                pins = repeater(master)
                if pins and pin == pins[0]:
                    output = self.net(inst, pins[1])
                    if output:
                        stack.append((output, inverted ^ pins[2], depth + 1))
                elif pin == "SCD" or (self.facts["instances"][inst]["block"] and pin.startswith("scan_in")):
                    found.append((inst, pin, inverted))
        return found


def bus_index(pin):
    match = re.search(r"\[(\d+)\]$", pin)
    return int(match.group(1)) if match else None


def synchroniser_seconds(facts, network):
    """Each synchroniser's first stage with the register whose data input it
    drives. Synthesis may name that second stage after the signal it drives."""
    instances = facts["instances"]
    seconds = {}
    for name, inst in instances.items():
        if not re.match(r".*\.first\$", name) or "SCD" not in inst["pins"]:
            continue
        output = inst["pins"].get("Q")
        for other, pin in network.loads.get(output, []):
            if pin == "D" and other != "port" and re.match(r"sg13g2_s?df", instances[other]["master"]):
                seconds[name] = other
    return seconds


def free_spare_flop(name, inst):
    """A spare flop whose data, scan and reset pins all sit on its island's tie nets."""
    if not re.fullmatch(r"spare_\d+_\d+", name):
        return False
    pins = [inst["pins"].get(pin) for pin in ("D", "SCD", "SCE", "RESET_B")]
    return all(net is not None and re.fullmatch(r"spare_\d+_tie_\d+", net) for net in pins)


def judge(level, facts):
    """Trace every chain from its scan input and return the failures, with notes."""
    network = Network(facts)
    instances = facts["instances"]
    registers = {name for name, inst in instances.items() if "SCD" in inst["pins"] or
                 (re.match(r"sg13g2_s?df", inst["master"]) and "SCD" not in inst["pins"])}

    # Free spare flops stay off the chains, held in reset with every input
    # but the clock on their island's tie nets. A used one must be on a chain.
    spares = {name for name in registers if free_spare_flop(name, instances[name])}
    registers -= spares
    expected = CHAINS[level]
    seconds = synchroniser_seconds(facts, network)
    failures, notes = [], []
    seen = {}

    # every register on a chain, with the scan enable
    for name in sorted(registers):
        if "SCD" not in instances[name]["pins"]:
            failures.append(f"{name}: scan input open")
        if network.source_port(instances[name]["pins"].get("SCE")) != "scan_en":
            failures.append(f"{name}: scan enable not driven from scan_en")

    for index, rule in enumerate(expected):
        label = f"chain {index}"
        port = f"scan_in[{index}]"
        if port not in facts["ports"]:
            failures.append(f"{label}: no port {port}")
            continue
        net = facts["ports"][port]["net"]
        order, blocks, length, previous = [], [], 0.0, None
        returns = []
        end = None
        for _ in range(len(registers) + 16):
            loads = network.scan_loads(net)
            if len(loads) != 1:
                failures.append(f"{label}: after {order[-1] if order else port} the chain reaches "
                                f"{len(loads)} scan loads: {loads[:4]}")
                break
            inst, pin, inverted = loads[0]
            if inverted:
                failures.append(f"{label}: inverted before {inst}/{pin}")
            if inst == "port":
                end = pin
                break
            if instances[inst]["block"]:
                if bus_index(pin) != index:
                    failures.append(f"{label}: enters {inst} at {pin}")
                blocks.append(inst)
                net = network.net(inst, f"scan_out[{index}]")
                continue
            if inst in seen:
                failures.append(f"{label}: {inst} already on {seen[inst]}")
                break
            seen[inst] = label
            if blocks:
                returns.append(inst)
                if blocks != rule["blocks"] or len(returns) > rule["returns"]:
                    failures.append(f"{label}: {inst} after block {blocks[-1]}")
            if previous in seconds and seconds[previous] != inst:
                failures.append(f"{label}: synchroniser first stage {previous} is followed by {inst}, "
                                f"not its second stage {seconds[previous]}")
            clock = network.clock_of(inst)
            if clock != rule["clock"]:
                failures.append(f"{label}: {inst} is clocked by {clock}, not {rule['clock']}")
            if previous is not None:
                length += abs(instances[inst]["x"] - instances[previous]["x"]) + \
                    abs(instances[inst]["y"] - instances[previous]["y"])
            order.append(inst)
            previous = inst
            net = network.net(inst, "Q")
        if previous in seconds:
            failures.append(f"{label}: ends on synchroniser first stage {previous}")
        if previous is not None and (returns or not blocks) and not network.has_reset(previous):
            failures.append(f"{label}: ends on {previous}, which has no reset, so its output is unknown after reset")
        if end != f"scan_out[{index}]":
            failures.append(f"{label}: ends at {end}, not scan_out[{index}]")
        if blocks != rule["blocks"]:
            failures.append(f"{label}: passes blocks {blocks}, not {rule['blocks']}")
        if not order:
            failures.append(f"{label}: no register of its own")
        notes.append(f"{label}: {len(order) - len(returns)} registers on {rule['clock']}, then "
                     f"{' '.join(blocks) or 'no block'}"
                     f"{', then ' + str(len(returns)) + ' return register' if returns else ''}, "
                     f"{length:.0f} um between registers")

    missing = sorted(registers - set(seen))
    if missing:
        failures.append(f"{len(missing)} registers on no chain: {', '.join(missing[:5])}")
    extra = sorted(port for port in facts["ports"] if re.fullmatch(r"scan_in\[\d+\]", port) and bus_index(port) >= len(expected))
    if extra:
        failures.append(f"scan inputs beyond the specification's chains: {extra}")
    notes.append(f"{len(registers)} scan registers, {len(seconds)} synchronisers, {len(spares)} free spare flops "
                 "off the chains")
    return failures, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("database", type=Path)
    args = parser.parse_args()

    print(f"check_scan: reading {args.database}")
    failures, notes = judge(args.level, facts_of(args.level, args.database))
    for note in notes:
        print(f"check_scan: {note}")
    for failure in failures:
        print(f"check_scan: FAIL {failure}")
    print(f"check_scan: {'FAIL' if failures else 'PASS'} {args.level}, {len(failures)} failures")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
