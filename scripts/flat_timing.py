#!/usr/bin/env python3
# Flat timing of rds_top with its partitions
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift")
PARTITIONS = [f"u_part{index}" for index in range(4)]
INFINITE_NS = 1e20

# Read both levels' final netlists, link the top with every partition under
# its instance, and annotate each level's parasitics.
LOAD_TCL = r"""
proc result {key value} {
  puts "RESULT $key $value"
}

source flow/kit.tcl
foreach liberty [dict get $kit_liberty $::env(KIT_CORNER)] {
  read_liberty $liberty
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design rds_top
foreach instance $::env(PARTITIONS) {
  if {[get_property [get_cells $instance] ref_name] ne "rds_part"} {
    error "$instance is no rds_part"
  }
  read_spef -path $instance $::env(PART_SPEF)
}
read_spef $::env(TOP_SPEF)

# Read last the nets that run through partition pins, each joined across its
# pins, so that both levels' wire is timed on them.
read_spef $::env(JOINED_SPEF)

# Time the clocks through the built trees, with the port budgets taken from
# the mean arrival as sign-off takes them.
set ::clock_tree_built 1
sta::set_gated_clk_checks_enabled 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
"""

TIMING_TCL = r"""
proc nanoseconds {seconds} {
  return [format %.4f [sta::time_sta_ui $seconds]]
}

# slack
foreach {check side} {setup max hold min} {
  result ${check}_wns [nanoseconds [sta::worst_slack_cmd $side]]
  result ${check}_tns [nanoseconds [sta::total_negative_slack_cmd $side]]
  report_checks -path_delay $side -group_path_count $::env(PATHS) -format full_clock_expanded -digits 3 \
    > $::env(REPORTS)_$check.rpt
  puts "PATHS $check"
  report_checks -path_delay $side -group_path_count $::env(PATHS) -sort_by_slack -format end -digits 3
  puts "END PATHS"
}

# unconstrained endpoints
with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints
}
puts "UNCONSTRAINED"
puts $text
puts "END UNCONSTRAINED"
"""

ANNOTATION_TCL = r"""
# Give each unannotated driver the number of other pins on its net, so that
# outputs left open are told apart from nets that a SPEF missed, and mark the
# partly annotated drivers whose net runs through a partition pin.
proc crosses {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set pins [$pin connected_pin_iterator]
  } elseif {[get_ports -quiet $name] ne ""} {
    set pins [[get_nets $name] connected_pin_iterator]
  } else {
    return 0
  }
  set found 0
  while {[$pins has_next]} {
    if {[[$pins next] is_hierarchical]} {
      set found 1
    }
  }
  $pins finish
  return $found
}

with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set section ""
foreach line [split $text "\n"] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count kind]} {
    set section [expr {$kind eq "unannotated" ? "full" : "partial"}]
    result annotation_$section $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set driver $name
    if {$section eq "partial"} {
      set across [crosses $name]
    }
    if {$section eq "full"} {
      set net ""
      set pin [get_pins -quiet $name]
      if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
      } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
      }
      set others 0
      if {$net ne ""} {
        set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      }
      puts "UNANNOTATED $others $name"
    }
  } elseif {[regexp {^  (\S.*)$} $line -> name]} {
    puts "PARTIAL $across $driver $name"
  }
}
puts "DONE"
"""


def owner(name):
    """The partition instance that a pin or net lies in, or the top."""
    head = name.split("/", 1)[0]
    return head if head in PARTITIONS and "/" in name else "top"


SCALE = {"FF": 1e-3, "PF": 1.0, "NF": 1e3, "OHM": 1e-3, "KOHM": 1.0}


class Spef:
    """The header, units and chosen nets of one SPEF file."""

    def __init__(self, path, wanted):
        self.header = []
        self.names = {}
        self.units = {"C": 1.0, "R": 1.0}
        self.divider = "/"
        self.delimiter = ":"
        self.nets = []
        self.ports = set()
        net = None
        section = "header"
        with open(path) as spef:
            for line in spef:
                words = line.split()
                if not words:
                    continue
                head = words[0]
                if section == "header" and head not in ("*NAME_MAP", "*PORTS", "*D_NET"):
                    self.header.append(line.rstrip("\n"))
                    if head in ("*C_UNIT", "*R_UNIT"):
                        self.units[head[1]] = float(words[1]) * SCALE[words[2].upper()]
                    elif head == "*DIVIDER":
                        self.divider = words[1]
                    elif head == "*DELIMITER":
                        self.delimiter = words[1]
                    continue
                if head in ("*NAME_MAP", "*PORTS"):
                    section = head
                elif head == "*D_NET":
                    section = "net"
                    net = {"name": self.name(words[1]), "total": float(words[2]), "conns": [], "caps": [], "res": []}
                elif head == "*CONN":
                    section = "conns"
                elif head == "*CAP":
                    section = "caps"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    if net and wanted(self, net):
                        self.nets.append(net)
                    net = None
                elif section == "*NAME_MAP" and len(words) == 2:
                    self.names[head] = words[1]
                elif section == "*PORTS":
                    self.ports.add(self.name(head))
                elif section in ("conns", "caps", "res") and net is not None:
                    net[section].append(words)

    def name(self, token):
        """A net, pin or node name with its name map index replaced."""
        if not token.startswith("*"):
            return token
        head, mark, tail = token.partition(self.delimiter)
        return self.names.get(head, head) + mark + tail


def joined_spef(top_path, part_path, target):
    """Write the top's nets that run through partition pins, each with the
    partitions' wire behind those pins joined in; return their count."""
    # read_spef -path keeps a partition's wire behind a pin apart from the
    # top's wire in front of it, and sta then times the whole net on one of
    # the two, so the halves are joined at the pin here.
    part = Spef(part_path, lambda spef, net: any(words[0] == "*P" for words in net["conns"]))
    behind = {part.name(words[1]): net for net in part.nets for words in net["conns"] if words[0] == "*P"}
    prefixes = tuple(f"{instance}:" for instance in PARTITIONS)
    top = Spef(top_path, lambda spef, net: any(words[0] == "*I" and spef.name(words[1]).startswith(prefixes)
                                               for words in net["conns"]))
    capacitance = part.units["C"] / top.units["C"]
    resistance = part.units["R"] / top.units["R"]
    divider = top.divider

    def inner(instance, token, port):
        """A partition node as the top sees it; a port's node is the top's pin node."""
        name = part.name(token)
        if name == port or name in part.ports:
            return f"{instance}{top.delimiter}{name}"
        if part.divider != divider:
            name = re.sub(rf"(?<!\\){re.escape(divider)}", "\\" + divider, name)
        head, mark, tail = name.rpartition(part.delimiter)
        if not mark:
            return f"{instance}{divider}{name}"
        return f"{instance}{divider}{head}{top.delimiter}{tail}"

    lines = list(top.header)
    for net in top.nets:
        conns = [[words[0], top.name(words[1])] + words[2:] for words in net["conns"]]
        caps = [[top.name(word) for word in words[1:-1]] + words[-1:] for words in net["caps"]]
        res = [[top.name(word) for word in words[1:-1]] + words[-1:] for words in net["res"]]
        total = net["total"]
        for kind, node, *_ in list(conns):
            instance, _, port = node.partition(top.delimiter)
            if kind != "*I" or instance not in PARTITIONS or port not in behind:
                continue
            half = behind[port]
            total += half["total"] * capacitance
            conns += [["*I", inner(instance, words[1], port)] + words[2:] for words in half["conns"] if words[0] == "*I"]
            caps += [[inner(instance, word, port) for word in words[1:-1]] + [f"{float(words[-1]) * capacitance:.6g}"]
                     for words in half["caps"]]
            res += [[inner(instance, word, port) for word in words[1:-1]] + [f"{float(words[-1]) * resistance:.6g}"]
                    for words in half["res"]]
        lines += ["", f"*D_NET {net['name']} {total:.6g}", "*CONN"] + [" ".join(words) for words in conns]
        lines += ["*CAP"] + [f"{index + 1} {' '.join(words)}" for index, words in enumerate(caps)]
        lines += ["*RES"] + [f"{index + 1} {' '.join(words)}" for index, words in enumerate(res)]
        lines.append("*END")
    Path(target).write_text("\n".join(lines) + "\n")
    return len(top.nets)


def default_spef(level, corner):
    return Path(f"build/signoff/{level}/parasitics/{CORNERS[corner]}.spef")


def check_inputs(paths, tool="flat_timing"):
    """Stop with the list of inputs that do not exist yet."""
    missing = [f"{label} {path}" for label, path in paths if not Path(path).is_file()]
    if missing:
        for line in missing:
            print(f"{tool}: missing {line}")
        print(f"{tool}: FAIL (inputs missing)")
        sys.exit(1)


def partitions_of(netlist):
    """The instances of rds_part in the top's netlist."""
    return sorted(re.findall(r"^\s*rds_part\s+(\S+)\s*\(", Path(netlist).read_text(), re.M))


def run_session(script, environment, log, timeout):
    """Run one sta session and return its output, or None when it failed."""
    try:
        result = subprocess.run(["sta", "-no_init", "-exit", str(script)], capture_output=True, text=True,
                                env=environment, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text(f"timed out after {timeout} s\n")
        return None, "timed out"
    log.write_text(result.stdout + result.stderr)
    if result.returncode or "DONE" not in result.stdout.splitlines():
        errors = [line for line in (result.stdout + result.stderr).splitlines() if "Error" in line]
        return None, errors[-1] if errors else f"exit {result.returncode}"
    return result.stdout, ""


def session_environment(args, corner, extra):
    return dict(os.environ, KIT_CORNER=corner, PART_NETLIST=str(args.part_netlist), TOP_NETLIST=str(args.top_netlist),
                PARTITIONS=" ".join(PARTITIONS), PART_SPEF=str(args.part_spef[corner]),
                TOP_SPEF=str(args.top_spef[corner]), JOINED_SPEF=str(args.out / f"joined_{corner}.spef"), **extra)


def join_corners(args, tool):
    """Write each corner's joined nets for the sessions to read."""
    for corner in args.corners:
        count = joined_spef(args.top_spef[corner], args.part_spef[corner], args.out / f"joined_{corner}.spef")
        print(f"{tool}: {corner}: {count} top nets through partition pins joined to the partitions' wire", flush=True)


def section(text, name):
    match = re.search(rf"^{name}\n(.*?)^END {name}$", text, re.M | re.S)
    return match.group(1) if match else None


class Judge:
    def __init__(self):
        self.failures = []

    def expect(self, condition, label, detail=""):
        """Report one finding as it is made."""
        print(f"flat_timing: pass {label}" if condition else f"flat_timing: FAIL {label}{': ' + detail if detail else ''}")
        if not condition:
            self.failures.append(label)


def judge_session(judge, name, text, log):
    """Judge the slack, constraints and annotation of one mode and corner."""
    results = dict(re.findall(r"^RESULT (\S+) (\S+)$", text, re.M))
    for check in ("setup", "hold"):
        wns, tns = results.get(f"{check}_wns"), results.get(f"{check}_tns")
        if wns is None or tns is None:
            judge.expect(False, f"{name} {check} slack", f"not reported, see {log}")
            continue
        if abs(float(wns)) > INFINITE_NS:
            judge.expect(False, f"{name} {check} slack", "no constrained path")
            continue
        judge.expect(float(wns) >= 0, f"{name} {check} WNS {float(wns):.3f} ns TNS {float(tns):.3f} ns")
    for check, block in re.findall(r"^PATHS (\w+)\n(.*?)^END PATHS$", text, re.M | re.S):
        rows = [line for line in block.splitlines() if re.search(r"\((MET|VIOLATED)\)\s*$", line)]
        print(f"flat_timing: {name} worst {check} paths")
        for row in rows:
            print(f"  {row.strip()}")

    # unconstrained endpoints
    block = section(text, "UNCONSTRAINED")
    if block is None:
        judge.expect(False, f"{name} constrained endpoints", f"check_setup gave no report, see {log}")
    else:
        match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", block)
        count = int(match.group(1)) if match else 0
        names = [line.strip() for line in block.splitlines() if line.startswith("  ")]
        judge.expect(count == 0, f"{name} constrained endpoints",
                     f"{count} unconstrained, such as {', '.join(names[:4])}" if count else "")

    judge_annotation(judge, name, text, log)


def judge_annotation(judge, name, text, log, alone=False):
    """Judge that each SPEF annotates every loaded net of its level."""
    results = dict(re.findall(r"^RESULT (\S+) (\S+)$", text, re.M))
    if "annotation_full" not in results or "annotation_partial" not in results:
        judge.expect(False, f"{name} parasitics", f"no annotation report, see {log}")
        return
    missed = {}
    # An open output reads 0 other pins, or -1 where the reader made a net
    # without pins for it, as for the spare cells' outputs.
    for others, driver in re.findall(r"^UNANNOTATED (-?\d+) (.*)$", text, re.M):
        if int(others) > 0:
            missed.setdefault(owner(driver), []).append(driver)
    partial = {}
    for across, driver, load in re.findall(r"^PARTIAL (\d) (\S+) (\S+)$", text, re.M):
        where = " through a partition pin" if across == "1" else ""
        partial.setdefault(owner(driver), []).append(f"{driver} to {load}{where}")
    lost = [line for line in text.splitlines() if re.search(r"\.spef line \d+", line)]
    for level in ["top"] + ([] if alone else PARTITIONS):
        spef = "rds_part's SPEF" if alone else "rds_top's SPEF" if level == "top" else f"rds_part's SPEF under {level}"
        found = missed.get(level, []) + partial.get(level, [])
        judge.expect(not found, f"{name} {spef} annotates every net",
                     f"{len(found)} drivers without it, such as {', '.join(found[:3])}" if found else "")
    judge.expect(not lost, f"{name} SPEF names found in the netlists",
                 f"{len(lost)} not found, such as {lost[0].strip()}" if lost else "")


def main():
    parser = argparse.ArgumentParser(description="Flat timing of rds_top with each partition's final netlist and "
                                     "parasitics under u_part0 to u_part3, the nets through partition pins joined "
                                     "across them, in every mode at the slow and fast corners.")
    parser.add_argument("--top-netlist", type=Path, default=Path("build/signoff/rds_top/layout/final.v"))
    parser.add_argument("--part-netlist", type=Path, default=Path("build/signoff/rds_part/layout/final.v"))
    for level, short in (("rds_top", "top"), ("rds_part", "part")):
        for corner in CORNERS:
            parser.add_argument(f"--{short}-spef-{corner}", type=Path, default=default_spef(level, corner))
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--paths", type=int, default=5, help="worst paths reported per check")
    parser.add_argument("--jobs", type=int, default=2, help="sta sessions at once")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--out", type=Path, default=Path("build/checks/flat_timing"))
    args = parser.parse_args()
    args.top_spef = {corner: getattr(args, f"top_spef_{corner}") for corner in CORNERS}
    args.part_spef = {corner: getattr(args, f"part_spef_{corner}") for corner in CORNERS}

    # inputs
    inputs = [("top netlist", args.top_netlist), ("partition netlist", args.part_netlist)]
    for corner in args.corners:
        inputs += [(f"top {corner} SPEF", args.top_spef[corner]), (f"partition {corner} SPEF", args.part_spef[corner])]
    inputs += [(f"{mode} constraints", Path(f"constraints/rds_top_{mode}.sdc")) for mode in args.modes]
    check_inputs(inputs)
    found = partitions_of(args.top_netlist)
    if found != PARTITIONS:
        print(f"flat_timing: the top's netlist holds rds_part as {found or 'nothing'}, not {' '.join(PARTITIONS)}")
        print("flat_timing: FAIL")
        sys.exit(1)

    # Run one session for each mode and corner.
    args.out.mkdir(parents=True, exist_ok=True)
    script = args.out / "flat_timing.tcl"
    script.write_text(LOAD_TCL + TIMING_TCL + ANNOTATION_TCL)
    join_corners(args, "flat_timing")
    sessions = [(mode, corner) for mode in args.modes for corner in args.corners]

    def session(pair):
        mode, corner = pair
        name = f"{mode}_{corner}"
        print(f"flat_timing: timing {mode} at the {corner} corner", flush=True)
        environment = session_environment(args, corner, {
            "SDC": f"constraints/rds_top_{mode}.sdc", "PATHS": str(args.paths), "REPORTS": str(args.out / name)})
        return run_session(script, environment, args.out / f"{name}.log", args.timeout)

    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        outputs = list(pool.map(session, sessions))

    # Judge each session.
    judge = Judge()
    table = []
    for (mode, corner), (text, error) in zip(sessions, outputs):
        name = f"{mode} {corner}"
        log = args.out / f"{mode}_{corner}.log"
        if text is None:
            judge.expect(False, f"{name} session", f"{error}, see {log}")
            continue
        judge_session(judge, name, text, log)
        results = dict(re.findall(r"^RESULT (\S+) (\S+)$", text, re.M))
        table.append((mode, corner, *(results.get(key, "none") for key in
                                      ("setup_wns", "setup_tns", "hold_wns", "hold_tns"))))

    # summary
    print(f"flat_timing: {'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for row in table:
        print(f"flat_timing: {row[0]:6} {row[1]:6} " + " ".join(f"{value:>10}" for value in row[2:]))

    print(f"flat_timing: reports in {args.out}")
    if judge.failures:
        print(f"flat_timing: FAIL ({len(judge.failures)} finding{'' if len(judge.failures) == 1 else 's'})")
        sys.exit(1)
    print("flat_timing: PASS")


if __name__ == "__main__":
    main()
