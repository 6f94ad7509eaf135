#!/usr/bin/env python3
# Scan shift through every chain of a stitched netlist
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

LEVELS = ("rds_part", "rds_top")
PARTITIONS = [f"u_part{index}" for index in range(4)]
CHAINS = {"rds_part": 8, "rds_top": 9}
CLOCK_OF_CHAIN = {"rds_part": ["core_clk"] * 8, "rds_top": ["core_clk"] * 8 + ["ring_clk"]}
KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2/libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/nonexistent")) / "platforms/ihp-sg13g2"
LIBERTY = [PLATFORM / "lib/sg13g2_stdcell_slow_1p08V_125C.lib",
           KIT / "sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"]
CELL_MODELS = [KIT / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", KIT / "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_MODELS = [KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
               KIT / "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
SYNCHRONISERS = ("rds_sync", "rds_reset_sync")
RESETS = ("core_rst_n", "ring_rst_n")

# The kit's flop models change Q in the same time step as their clock, so a
# flop behind a deeper branch of a zero-delay tree would take its neighbour's
# new value. Each flop's outputs are delayed in the simulation copy instead.
Q_DELAY_NS = 0.1

EXPORT_TCL = r"""
read_db $::env(DATABASE)
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      incr signals [expr {[$term getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)
"""


def say(tool, text):
    print(f"{tool}: {text}", flush=True)


# Liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.sequential = False
        self.clock_gate = False

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == "input"]

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == "output"]

    def passes(self):
        """(input, output, inverts) for a buffer or inverter, else None."""
        inputs, outputs = self.inputs(), self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r"[\s()]", "", self.function.get(outputs[0], ""))
        if function == inputs[0]:
            return inputs[0], outputs[0], False
        if function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            return inputs[0], outputs[0], True
        return None

    def scan(self):
        return self.sequential and "SCD" in self.direction


def read_liberty(paths):
    """Pin directions and functions, flops and clock gates of every cell."""
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
            body = text[start:end]
            cell = Cell(name)
            cell.sequential = bool(re.search(r"^\s*(ff|latch|ff_bank)\s*\(", body, re.M))
            cell.clock_gate = "clock_gating_integrated_cell" in body
            for match in re.finditer(r"^\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)(?=^\s*(?:pin|bus)\s*\(|\Z)",
                                     body, re.M | re.S):
                pin = match.group(2)
                way = re.search(r"direction\s*:\s*\"?(\w+)", match.group(3))
                if way:
                    cell.direction[pin] = way.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", match.group(3))
                if function:
                    cell.function[pin] = function.group(1)
            cells[name] = cell
    return cells


# netlists

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[A-Za-z_][\w$]*|[()\[\]{}.,;:=#]|\S")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"}


def clean(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Every bit of a declared name, most significant first."""
        if name not in self.ranges:
            return [(name, None)]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [(name, index) for index in range(high, low + step, step)]


class NetlistError(Exception):
    pass


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "")
    if base == "b":
        text = digits
    elif base == "h":
        text = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        text = format(int(digits), "b")
    text = text.rjust(int(width), "0")[-int(width):]
    return [("'" + bit.lower(), None) for bit in text]


def read_netlist(paths):
    """Modules of structural Verilog files, by name."""
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", Path(path).read_text(), flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        module = None

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise NetlistError(f"{path}: expected {value!r} at {' '.join(tokens[position:position + 8])}")
            position += 1

        def number():
            nonlocal position
            value = int(tokens[position])
            position += 1
            return value

        def expression():
            """The bits of a connection, most significant first."""
            nonlocal position
            token = tokens[position]
            if token == "{":
                position += 1
                bits = []
                while tokens[position] != "}":
                    bits += expression()
                    if tokens[position] == ",":
                        position += 1
                position += 1
                return bits
            if "'" in token:
                position += 1
                return constant_bits(token)
            name = clean(token)
            position += 1
            if tokens[position] == "[":
                position += 1
                high = number()
                if tokens[position] == ":":
                    position += 1
                    low = number()
                    expect("]")
                    step = -1 if high >= low else 1
                    return [(name, index) for index in range(high, low + step, step)]
                expect("]")
                return [(name, high)]
            return module.bits(name)

        while position < len(tokens):
            token = tokens[position]
            if token == "module":
                module = Module(clean(tokens[position + 1]))
                position += 2
                if tokens[position] == "(":
                    while tokens[position] != ")":
                        position += 1
                        if tokens[position] not in (",", ")"):
                            module.ports.append(clean(tokens[position]))
                            position += 1
                    position += 1
                expect(";")
            elif token == "endmodule":
                modules[module.name] = module
                module = None
                position += 1
            elif token in KEYWORDS:
                kind = token
                position += 1
                span = None
                if tokens[position] == "[":
                    position += 1
                    high = number()
                    expect(":")
                    span = (high, number())
                    expect("]")
                while True:
                    name = clean(tokens[position])
                    position += 1
                    if span:
                        module.ranges[name] = span
                    if kind in ("input", "output", "inout"):
                        module.direction[name] = kind
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif token == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            elif module is not None:
                cell = clean(token)
                position += 1
                if tokens[position] == "#":
                    raise NetlistError(f"{path}: parameters on {cell} in {module.name}")
                name = clean(tokens[position])
                position += 1
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(".")
                    pin = clean(tokens[position])
                    position += 1
                    expect("(")
                    pins[pin] = [] if tokens[position] == ")" else expression()
                    expect(")")
                position += 1
                expect(";")
                module.instances.append((cell, name, pins))
            else:
                raise NetlistError(f"{path}: unexpected {token!r} outside a module")
    return modules


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


class Flat:
    """Leaf cells of a design with its hierarchy expanded and nets joined."""

    def __init__(self, modules, top, cells):
        self.cells = cells
        self.parent = {}
        self.leaves = []
        self.top = modules[top]
        self.ports = {}
        self.hierarchy_pins = {}
        for port in self.top.ports:
            for bit in self.top.bits(port):
                self.ports[bit_name(bit)] = self.top.direction.get(port, "input")
        self.expand(modules, self.top, "")
        self.loads = {}
        self.drivers = {}
        for index, (cell, name, pins) in enumerate(self.leaves):
            kind = cells.get(cell)
            for pin, net in pins.items():
                way = kind.direction.get(pin) if kind else None
                if way == "output":
                    self.drivers.setdefault(self.find(net), []).append((index, pin))
                elif way == "input":
                    self.loads.setdefault(self.find(net), []).append((index, pin))
        for name, way in self.ports.items():
            if way == "input":
                self.drivers.setdefault(self.find(name), []).append((None, name))

    def find(self, net):
        parent = self.parent
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # Keep a constant as the root, and otherwise the name nearer the
            # top, so that reports name top nets.
            if second.startswith("'") or not first.startswith("'") and first.count("/") > second.count("/"):
                first, second = second, first
            self.parent[second] = first

    def expand(self, modules, module, prefix):
        def net(bit):
            if bit[0].startswith("'"):
                return f"{bit[0]}#{prefix}{id(bit)}"
            return prefix + bit_name(bit)

        for left, right in module.assigns:
            self.join(net(left), net(right))
        for cell, name, pins in module.instances:
            if cell in modules:
                child = modules[cell]
                inner = f"{prefix}{name}/"
                for pin, bits in pins.items():
                    formal = child.bits(pin)
                    if not bits:
                        continue
                    if len(formal) != len(bits):
                        raise NetlistError(f"{prefix}{name}: {len(bits)} bits on {pin}, which has {len(formal)}")
                    for outer, bit in zip(bits, formal):
                        self.join(net(outer), inner + bit_name(bit))
                        self.hierarchy_pins[inner + bit_name(bit)] = (prefix + name, bit_name(bit))
                self.expand(modules, child, inner)
            else:
                flat_pins = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        flat_pins[pin] = net(bits[0])
                    else:
                        for offset, bit in enumerate(bits):
                            flat_pins[f"{pin}[{len(bits) - 1 - offset}]"] = net(bit)
                self.leaves.append((cell, prefix + name, flat_pins))

    def cell(self, index):
        return self.cells.get(self.leaves[index][0])

    def net_of(self, index, pin):
        net = self.leaves[index][2].get(pin)
        return self.find(net) if net else None


# chains

def free_spare_flop(leaf):
    """A spare flop whose data, scan and reset pins all sit on its island's tie nets."""
    _, name, pins = leaf
    if not re.search(r"(^|/)spare_\d+_\d+$", name):
        return False
    return all(pins.get(pin) and re.search(r"(^|/)spare_\d+_tie_\d+$", pins[pin])
               for pin in ("D", "SCD", "SCE", "RESET_B"))


def synchroniser_instances(rtl):
    """Instance names of the synchroniser modules in the RTL."""
    names = set()
    pattern = re.compile(rf"^\s*({'|'.join(SYNCHRONISERS)})\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", re.M | re.S)
    for path in sorted(Path(rtl).glob("*.sv")):
        names |= {match.group(2) for match in pattern.finditer(path.read_text())}
    return names


class Chains:
    def __init__(self, flat, level, synchronisers):
        self.flat = flat
        self.level = level
        self.synchronisers = synchronisers
        self.clock_cache = {}
        self.partition_outputs = {flat.find(name): name.split("/")[0] for name in flat.hierarchy_pins
                                  if re.fullmatch(r"u_part\d/scan_out\[\d+\]", name)}
        self.output_ports = {}
        for name, way in flat.ports.items():
            if way == "output":
                self.output_ports.setdefault(flat.find(name), []).append(name)

    def continuation(self, start, polarity):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters."""
        found = []
        seen = set()
        crossed = set()
        queue = [(start, polarity)]
        while queue:
            net, inverted = queue.pop()
            if net in seen or net.startswith("'"):
                continue
            seen.add(net)
            if net in self.partition_outputs:
                crossed.add(self.partition_outputs[net])
            for name in self.output_ports.get(net, []):
                if name.startswith("scan_out["):
                    found.append(("port", name, inverted))
            for index, pin in self.flat.loads.get(net, []):
                cell = self.flat.cell(index)
                if cell is None:
                    continue
                if cell.scan() and pin == "SCD":
                    found.append(("flop", index, inverted))
                elif cell.passes():
                    _, output, inverts = cell.passes()
                    following = self.flat.net_of(index, output)
                    if following:
                        queue.append((following, inverted ^ inverts))
        return found, crossed

    def clock_of(self, index):
        """The clock port that reaches a flop, through buffers, inverters and clock gates, and whether inverted."""
        net = self.flat.net_of(index, "CLK")
        inverted = False
        path = []
        while net is not None:
            if net in self.clock_cache:
                root, more = self.clock_cache[net]
                inverted ^= more
                break
            path.append((net, inverted))
            drivers = self.flat.drivers.get(net, [])
            if len(drivers) != 1:
                root = f"{len(drivers)} drivers on {net}"
                break
            driver, pin = drivers[0]
            if driver is None:
                root = pin
                break
            cell = self.flat.cell(driver)
            if cell is None:
                root = f"{self.flat.leaves[driver][1]} (no Liberty view)"
                break
            if cell.clock_gate:
                net = self.flat.net_of(driver, "CLK")
            elif cell.passes():
                source, _, inverts = cell.passes()
                inverted ^= inverts
                net = self.flat.net_of(driver, source)
            else:
                root = f"{self.flat.leaves[driver][1]} ({cell.name})"
                break
        else:
            root = "an open clock pin"
        for step, before in path:
            self.clock_cache[step] = (root, inverted ^ before)
        return root, inverted

    def first_stage(self, index):
        """Why a flop is a synchroniser's first stage, or an empty string."""
        flat = self.flat
        name = flat.leaves[index][1].split("/")[-1]
        for instance in self.synchronisers:
            if re.search(rf"(^|\.){re.escape(instance)}\.first\$", name):
                return f"named as the first stage of {instance}"
        data = flat.net_of(index, "D")
        source = self.source_of(data)
        if source is None:
            return ""
        kind, what = source
        if kind == "constant":
            for pin in ("RESET_B", "SET_B"):
                reset = self.source_of(flat.net_of(index, pin))
                if reset and reset[0] == "port" and reset[1] in RESETS:
                    return f"its data is constant and {reset[1]} resets it"
        if kind == "port" and what in RESETS:
            return f"its data is the reset pin {what}"
        if kind == "flop" and self.clock_of(what)[0] != self.clock_of(index)[0]:
            return f"its data comes from {flat.leaves[what][1]} on {self.clock_of(what)[0]}"
        return ""

    def source_of(self, net):
        """What drives a net through buffers and inverters: a port, a constant, a flop or other logic."""
        flat = self.flat
        for _ in range(64):
            if net is None:
                return None
            if net.startswith("'"):
                return ("constant", net)
            drivers = flat.drivers.get(net, [])
            if len(drivers) != 1:
                return None
            driver, pin = drivers[0]
            if driver is None:
                return ("port", pin)
            cell = flat.cell(driver)
            if cell is None:
                return ("logic", driver)
            if cell.name.startswith("sg13g2_tie"):
                return ("constant", cell.name)
            if cell.sequential and not cell.clock_gate:
                return ("flop", driver)
            if not cell.passes():
                return ("logic", driver)
            net = flat.net_of(driver, cell.passes()[0])
        return None

    def trace(self, chain):
        """Follow one chain from its scan input; return its flops, ends, findings and output polarity."""
        flat = self.flat
        start = f"scan_in[{chain}]"
        if start not in flat.ports:
            return [], {}, [f"the level has no port {start}"], False
        net, inverted = flat.find(start), False
        flops, ends, problems = [], {}, []
        seen = set()
        while True:
            found, crossed = self.continuation(net, inverted)
            if len(found) != 1:
                where = flat.leaves[flops[-1]][1] if flops else start
                problems.append(f"broken after {where}: " + ("no scan input or output follows" if not found else
                                f"{len(found)} scan inputs or outputs follow, such as {describe(flat, found[:3])}"))
                return flops, ends, problems, inverted
            kind, target, inverted = found[0]
            for partition in crossed:
                if flops:
                    ends[partition] = flops[-1]
            if kind == "port":
                if target != f"scan_out[{chain}]":
                    problems.append(f"ends at {target}")
                if flops:
                    ends[self.level] = flops[-1]
                return flops, ends, problems, inverted
            if target in seen:
                problems.append(f"loops back to {flat.leaves[target][1]}")
                return flops, ends, problems, inverted
            seen.add(target)
            flops.append(target)
            cell = flat.cell(target)
            following = [(flat.net_of(target, pin), inverted ^ (pin == "Q_N")) for pin in cell.outputs()
                         if flat.net_of(target, pin)]
            if len(following) != 1:
                # Follow whichever of Q and Q_N carries the chain.
                reached = [(candidate, polarity) for candidate, polarity in following
                           if self.continuation(candidate, polarity)[0]]
                following = reached[:1] or following[:1]
            if not following:
                problems.append(f"{flat.leaves[target][1]} drives nothing")
                return flops, ends, problems, inverted
            net, inverted = following[0]


def describe(flat, found):
    return ", ".join(target if kind == "port" else flat.leaves[target][1] for kind, target, _ in found) or "none"


def segments(flat, flops, level):
    """Runs of the chain by partition instance or the level's own flops, in order."""
    runs = []
    for index in flops:
        name = flat.leaves[index][1]
        group = name.split("/")[0] if "/" in name else ("top" if level == "rds_top" else level)
        if runs and runs[-1][0] == group:
            runs[-1][1] += 1
        else:
            runs.append([group, 1])
    return runs


# simulation

INSTANCE = re.compile(r"^([ \t]*)(\\\S+|[A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)


def delayed_copy(paths, cells, target):
    """Write a simulation copy of netlists in which every flop's outputs come a moment after its clock edge."""
    count = 0
    pieces = ["`timescale 1ns/1ps\n"]
    for path in paths:
        text = Path(path).read_text()
        out = []
        last = 0
        for match in INSTANCE.finditer(text):
            indent, cell, name, body = match.groups()
            kind = cells.get(clean(cell))
            if cell in ("module", "assign") or not kind or not kind.sequential or kind.clock_gate:
                continue
            wires, assigns = [], []

            def delay(pin_match):
                nonlocal count
                pin, connection = pin_match.group(1), pin_match.group(2).strip()
                if not connection:
                    return pin_match.group(0)
                count += 1
                inner = f"flop_output_{count}"
                wires.append(f"{indent}wire {inner};\n")
                assigns.append(f"\n{indent}assign #{Q_DELAY_NS} {connection} = {inner};")
                return f".{pin}({inner})"

            body = re.sub(r"\.(Q|Q_N)\s*\(([^()]*)\)", delay, body)
            out.append(text[last:match.start()])
            out.append("".join(wires) + f"{indent}{cell} {name} ({body});" + "".join(assigns))
            last = match.end()
        out.append(text[last:])
        pieces.append("".join(out))
    target.write_text("".join(pieces))
    return count


def run(command, log, timeout, cwd=None):
    """Run a tool; return its output, or None with the reason."""
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None, f"timed out after {timeout} s"
    except FileNotFoundError as error:
        return None, str(error)
    log.write_text(result.stdout + result.stderr)
    if result.returncode:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]
        return None, (lines[0] if lines else f"exit {result.returncode}")
    return result.stdout, ""


def netlist_files(tool, paths, out, timeout):
    """Netlists of the inputs, written from a database where one is given."""
    missing = [f"{label} {path}" for label, path in paths if not path.is_file()]
    for line in missing:
        say(tool, f"missing {line}")
    if missing:
        return None
    found = []
    for label, path in paths:
        if path.suffix == ".odb":
            netlist = out / f"{path.parent.name}_{path.stem}.v"
            say(tool, f"writing the netlist of {path}")
            script = out / "export.tcl"
            script.write_text(EXPORT_TCL)
            environment = dict(os.environ, DATABASE=str(path), NETLIST=str(netlist))
            try:
                result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)],
                                        capture_output=True, text=True, env=environment, timeout=timeout)
            except subprocess.TimeoutExpired:
                say(tool, f"writing the netlist of {path} timed out")
                return None
            if result.returncode or not netlist.is_file():
                say(tool, f"cannot write the netlist of {path}: {(result.stdout + result.stderr)[-500:]}")
                return None
            path = netlist
        found.append(path)
    return found


def level_inputs(args):
    """Label and path of each netlist that a level needs, top first."""
    paths = [(f"{args.level} netlist", args.netlist)]
    if args.level == "rds_top":
        paths.append(("rds_part netlist", args.part_netlist))
    return paths


def add_netlist_arguments(parser):
    parser.add_argument("level", choices=LEVELS)
    parser.add_argument("--netlist", type=Path, help="the level's netlist (.v) or database (.odb); "
                        "default: the level's final netlist, build/LEVEL/final.v")
    parser.add_argument("--part-netlist", type=Path, default=Path("build/rds_part/final.v"),
                        help="the partition's netlist or database, linked under u_part0 to u_part3 at the top")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool")


class Judge:
    def __init__(self, tool):
        self.tool = tool
        self.failures = []

    def expect(self, condition, label, detail=""):
        """Report one finding as it is made."""
        say(self.tool, f"pass {label}" if condition else f"FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)

    def finish(self):
        if self.failures:
            say(self.tool, f"FAIL ({len(self.failures)} finding{'' if len(self.failures) == 1 else 's'})")
            sys.exit(1)
        say(self.tool, "PASS")


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a level from scan_in to scan_out and "
                                     "shift a pattern through all of them in Icarus with the kit's cell models.")
    add_netlist_arguments(parser)
    parser.add_argument("--bits", type=int, default=64, help="pattern bits shifted through each chain")
    parser.add_argument("--rtl", type=Path, default=Path("rtl"), help="RTL that names the synchronisers")
    parser.add_argument("--bench", type=Path, default=Path("tb/scan_shift_tb.sv"))
    parser.add_argument("--out", type=Path, help="default: build/checks/scan_shift/LEVEL")
    args = parser.parse_args()
    args.netlist = args.netlist or Path(f"build/{args.level}/final.v")
    args.out = args.out or Path(f"build/checks/scan_shift/{args.level}")
    args.out.mkdir(parents=True, exist_ok=True)
    tool = "scan_shift"
    judge = Judge(tool)

    # inputs
    for label, path in [("bench", args.bench)] + [("cell models", path) for path in CELL_MODELS] + \
            [("Liberty", path) for path in LIBERTY]:
        if not path.is_file():
            say(tool, f"missing {label} {path}")
            say(tool, "FAIL (inputs missing)")
            sys.exit(1)
    files = netlist_files(tool, level_inputs(args), args.out, args.timeout)
    if files is None:
        say(tool, "FAIL (inputs missing)")
        sys.exit(1)

    # Read the cells and the netlist, with partitions under their instances.
    say(tool, f"reading {', '.join(map(str, files))}")
    cells = read_liberty(LIBERTY)
    try:
        modules = read_netlist(files)
        if args.level not in modules:
            raise NetlistError(f"no module {args.level} in {files[0]}")
        if args.level == "rds_top" and "rds_part" not in modules:
            raise NetlistError(f"no module rds_part in {files[1]}")
        flat = Flat(modules, args.level, cells)
    except NetlistError as error:
        judge.expect(False, "netlist read", str(error))
        judge.finish()
    unknown = sorted({cell for cell, _, _ in flat.leaves if cell not in cells})
    judge.expect(not unknown, "every cell has a Liberty view", ", ".join(unknown[:5]))
    if args.level == "rds_top":
        present = sorted({name.split("/")[0] for _, name, _ in flat.leaves if "/" in name})
        judge.expect(present == PARTITIONS, "partitions linked", " ".join(present))

    # trace
    chains = Chains(flat, args.level, synchroniser_instances(args.rtl))
    flops = [index for index, (cell, _, _) in enumerate(flat.leaves)
             if cell in cells and cells[cell].sequential and not cells[cell].clock_gate]

    # Free spare flops stay off the chains, held in reset with every input
    # but the clock on their island's tie nets. A used one must be on a chain.
    spares = [index for index in flops if free_spare_flop(flat.leaves[index])]
    flops = [index for index in flops if index not in set(spares)]
    say(tool, f"{len(spares)} free spare flops off the chains")
    plain = [flat.leaves[index][1] for index in flops if not cells[flat.leaves[index][0]].scan()]
    judge.expect(not plain, "every flop is a scan flop", f"{len(plain)} are not, such as {', '.join(plain[:3])}")
    chained = set()
    lengths, inversions = [], []
    for chain in range(CHAINS[args.level]):
        members, ends, problems, inverted = chains.trace(chain)
        chained |= set(members)
        runs = segments(flat, members, args.level)
        layout = ", ".join(f"{group} {count}" for group, count in runs)
        last = f", ends on {flat.leaves[members[-1]][1]}" if members else ""
        say(tool, f"chain {chain}: {len(members)} flop{'' if len(members) == 1 else 's'} ({layout or 'none'})"
            f"{', inverting' if inverted else ''}{last}")
        judge.expect(not problems, f"chain {chain} runs from scan_in[{chain}] to scan_out[{chain}]", "; ".join(problems))

        # one clock, rising edges
        clocks = {}
        for index in members:
            root, falling = chains.clock_of(index)
            clocks.setdefault(f"{root}{' falling' if falling else ''}", []).append(flat.leaves[index][1])
        wanted = CLOCK_OF_CHAIN[args.level][chain]
        if members:
            judge.expect(list(clocks) == [wanted], f"chain {chain} stays on {wanted}",
                         "; ".join(f"{len(names)} on {clock}, such as {names[0]}" for clock, names in clocks.items()))

        # order of the top's chains
        if args.level == "rds_top" and chain < 8 and members:
            order = [group for group, _ in runs]
            inner = [group for group in order if group != "top"]
            judge.expect(order[:1] == ["top"] and inner == PARTITIONS and order[1:5] == PARTITIONS,
                         f"chain {chain} runs through a top segment and then partitions 0 to 3", " > ".join(order))

        # Judge each level's chain end once, however many levels end on it.
        judged = set()
        for where, index in sorted(ends.items(), key=lambda item: item[0] == args.level):
            if index in judged:
                continue
            judged.add(index)
            reason = chains.first_stage(index)
            judge.expect(not reason, f"chain {chain} ends in {where} on no synchroniser's first stage",
                         f"{flat.leaves[index][1]}: {reason}")
        ok = not problems and bool(members)
        lengths.append(len(members) if ok else 0)
        inversions.append(int(inverted))
    unchained = [flat.leaves[index][1] for index in flops if index not in chained]
    judge.expect(not unchained, f"every one of {len(flops)} flops is on a chain",
                 f"{len(unchained)} are not, such as {', '.join(unchained[:3])}")

    # Shift a pattern through every traced chain.
    if not any(lengths):
        judge.expect(False, "shift simulation", "no chain was traced whole")
        judge.finish()
    copy = args.out / "netlist_sim.v"
    delayed = delayed_copy(files, cells, copy)
    say(tool, f"simulating {sum(1 for length in lengths if length)} chains, {max(lengths) + args.bits} shift cycles "
        f"({delayed} flop outputs delayed by {Q_DELAY_NS} ns)")
    binary = args.out / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"]
    command += ["-DTOP"] if args.level == "rds_top" else []
    command += [str(args.bench), str(copy)] + [str(path) for path in CELL_MODELS + SRAM_MODELS] + ["-DFUNCTIONAL"]
    text, error = run(command, args.out / "compile.log", args.timeout)
    if text is None:
        judge.expect(False, "bench compiles", f"{error}, see {args.out / 'compile.log'}")
        judge.finish()
    plusargs = [f"+bits={args.bits}"] + [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    plusargs += [f"+invert{chain}={value}" for chain, value in enumerate(inversions)]
    text, error = run(["vvp", "-n", str(binary)] + plusargs, args.out / "simulation.log", args.timeout)
    if text is None:
        judge.expect(False, "shift simulation", f"{error}, see {args.out / 'simulation.log'}")
        judge.finish()
    results = {int(chain): (int(length), int(first), int(errors)) for chain, length, first, errors in
               re.findall(r"^CHAIN (\d+) LENGTH (\d+) FIRST (-?\d+) ERRORS (\d+)$", text, re.M)}
    for chain, length in enumerate(lengths):
        if not length:
            continue
        if chain not in results:
            judge.expect(False, f"chain {chain} shift", f"no result, see {args.out / 'simulation.log'}")
            continue
        _, first, errors = results[chain]
        judge.expect(first == length and errors == 0,
                     f"chain {chain} shifts {args.bits} bits out after exactly {length} cycles",
                     f"first known bit after {first} cycles, {errors} of {args.bits} bits wrong")
    judge.finish()


if __name__ == "__main__":
    main()
