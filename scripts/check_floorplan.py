#!/usr/bin/env python3
# Floorplan and scan check of a placed level
import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

# Facts of one database, printed as JSON by an OpenROAD session.
FACTS_TCL = r"""
proc quote {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}
set before [info vars]
source flow/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set settings {}
foreach name [lsort [info vars]] {
  if {$name ni $before && $name ne "before" && ![array exists $name]} {
    lappend settings "[quote $name]: [quote [set $name]]"
  }
}
foreach lef $kit_lef {
  read_lef $lef
}
foreach block $hardened {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}
read_db $::env(DATABASE)
set block [ord::get_db_block]

proc box {rect} {
  return [format {[%.3f, %.3f, %.3f, %.3f]} [expr {[$rect xMin] / 1000.0}] [expr {[$rect yMin] / 1000.0}] \
    [expr {[$rect xMax] / 1000.0}] [expr {[$rect yMax] / 1000.0}]]
}

# macros and blocks
set macros {}
set used 0.0
set registers {}
set scan_open 0
set scan_joined 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros [format {{"name": %s, "master": "%s", "orient": "%s", "status": "%s", "box": %s}} \
      [quote [$inst getName]] [$master getName] [$inst getOrient] [$inst getPlacementStatus] [box [$inst getBBox]]]
  }
  set name [$master getName]
  if {[regexp {^sg13g2_(s?df\w+)$} $name]} {
    dict incr registers $name
    set scan_in [$inst findITerm SCD]
    if {$scan_in ne "NULL"} {
      if {[$scan_in getNet] eq "NULL"} {
        incr scan_open
      } else {
        incr scan_joined
      }
    }
  }
}
set core [$block getCoreArea]
set utilisation [expr {100.0 * $used / (double([$core dx]) * [$core dy])}]

# blockages
set blockages {}
foreach blockage [$block getBlockages] {
  lappend blockages [box [$blockage getBBox]]
}

# pins
set pins {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      lappend pins [format {{"name": %s, "signal": "%s", "layer": "%s", "box": %s}} \
        [quote [$term getName]] [$term getSigType] [[$shape getTechLayer] getName] [box $shape]]
    }
  }
}

# supply wiring layers
set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $supply_layers} {
          lappend supply_layers $layer
        }
      }
    }
  }
}

set facts [open $::env(FACTS) w]
puts $facts "{"
puts $facts "\"settings\": {[join $settings {, }]},"
puts $facts "\"die\": [box [$block getDieArea]], \"core\": [box $core],"
puts $facts "\"utilisation\": $utilisation,"
puts $facts "\"macros\": \[[join $macros {, }]\],"
puts $facts "\"registers\": {[join [lmap {k v} $registers {format {"%s": %d} $k $v}] {, }]},"
puts $facts "\"scan_open\": $scan_open, \"scan_joined\": $scan_joined,"
puts $facts "\"blockages\": \[[join $blockages {, }]\],"
puts $facts "\"pins\": \[[join $pins {, }]\],"
puts $facts "\"supply_layers\": \[[join [lmap layer $supply_layers {format {"%s"} $layer}] {, }]\]"
puts $facts "}"
close $facts
"""

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
ROW = 3.78
SITE = 0.48
GRID = 0.005


def facts_of(level, database):
    """Run OpenROAD on one database and return its facts."""
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "facts.tcl"
        script.write_text(FACTS_TCL)
        output = Path(folder) / "facts.json"
        environment = dict(os.environ, LEVEL=level, DATABASE=str(database), FACTS=str(output))
        environment.setdefault("BLOCK_VIEWS", "build/rds_part")
        result = subprocess.run(["openroad", "-no_init", "-threads", "4", "-exit", str(script)],
                                capture_output=True, text=True, env=environment, timeout=600)
        if result.returncode or not output.exists():
            sys.exit(f"check_floorplan: cannot read {database}:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
        return json.loads(output.read_text())


def number(settings, name):
    return float(settings[name])


def bit_order(name):
    """Sort key of a pin in bus order."""
    match = re.match(r"(.*?)\\?\[(\d+)\\?\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def clean(name):
    return name.replace("\\", "")


def side_of(box, die):
    """Which die edge a pin shape touches."""
    x1, y1, x2, y2 = box
    if abs(y2 - die[3]) < 0.01:
        return "north"
    if abs(y1 - die[1]) < 0.01:
        return "south"
    if abs(x1 - die[0]) < 0.01:
        return "west"
    if abs(x2 - die[2]) < 0.01:
        return "east"
    return "inside"


class Checker:
    def __init__(self, level, limits):
        self.level = level
        self.limits = limits
        self.failures = 0
        self.passes = 0

    def expect(self, condition, label, detail=""):
        """Report one check as it runs."""
        if condition:
            self.passes += 1
            print(f"check_floorplan: pass {label}")
        else:
            self.failures += 1
            print(f"check_floorplan: FAIL {label}{': ' + detail if detail else ''}")

    def common(self, floorplan, placed):
        """Checks that hold at every level."""
        settings = placed["settings"]
        die = placed["die"]
        self.expect(abs(die[2] - die[0] - number(settings, "die_width")) < 0.01
                    and abs(die[3] - die[1] - number(settings, "die_height")) < 0.01,
                    "outline", f"die {die}, settings {settings['die_width']} x {settings['die_height']}")

        # routing layers against the specification's limits
        routing = self.limits.get("routing", {})
        self.expect(settings["max_signal_layer"] == routing.get("top_layer"), "signal layers",
                    f"flow routes up to {settings['max_signal_layer']}, limit {routing.get('top_layer')}")
        grid_top = settings["grid_layers"].split()[-1]
        self.expect(grid_top == routing.get("top_supply_layer"), "grid layers",
                    f"grid up to {grid_top}, limit {routing.get('top_supply_layer')}")
        highest = LAYERS.index(settings["max_signal_layer"])
        high_pins = sorted({clean(pin["name"]) for pin in placed["pins"]
                            if pin["signal"] not in ("POWER", "GROUND") and LAYERS.index(pin["layer"]) > highest})
        self.expect(not high_pins, "signal pins within the signal layers", ", ".join(high_pins[:5]))
        supply_pins = {pin["layer"] for pin in placed["pins"] if pin["signal"] in ("POWER", "GROUND")}
        self.expect(supply_pins and supply_pins <= set(settings["grid_layers"].split()), "supply pins on the grid",
                    f"supply pins on {sorted(supply_pins)}")
        stray = set(placed["supply_layers"]) - set(settings["grid_layers"].split()) - {"Metal1", settings["bank_strap_layer"]}
        self.expect(not stray, "supply wiring on rails, straps and grid layers", f"also on {sorted(stray)}")

        # macros on the manufacturing grid, inside the die, apart
        boxes = [macro["box"] for macro in placed["macros"]]
        off_grid = [clean(macro["name"]) for macro in placed["macros"]
                    if any(abs(value / GRID - round(value / GRID)) > 1e-6 for value in macro["box"][:2])]
        self.expect(not off_grid, "macros on the manufacturing grid", ", ".join(off_grid))
        outside = [clean(macro["name"]) for macro in placed["macros"] if not inside(macro["box"], die)]
        self.expect(not outside, "macros inside the die", ", ".join(outside))
        overlaps = [(i, j) for i in range(len(boxes)) for j in range(i) if overlap(boxes[i], boxes[j]) > 0]
        self.expect(not overlaps, "macros apart", str(overlaps))
        loose = [clean(macro["name"]) for macro in placed["macros"] if macro["status"] not in ("FIRM", "LOCKED", "COVER")]
        self.expect(not loose, "macros fixed", ", ".join(loose))

        # scan
        plain = {name: count for name, count in placed["registers"].items() if not name.startswith("sg13g2_sdf")}
        self.expect(not plain, "every register is a scan register", str(plain))
        scan_inputs = [name for name in self.pins_by_name(placed) if name.startswith("scan_in")]
        self.expect(len(scan_inputs) == int(settings["scan_chains"]), "one scan input for each chain",
                    f"{len(scan_inputs)} scan inputs, {settings['scan_chains']} chains")
        stitched = settings.get("scan_stitched", "0") == "1"
        if stitched:
            self.expect(placed["scan_open"] == 0, "scan chains stitched", f"{placed['scan_open']} scan inputs open")
        else:
            self.expect(placed["scan_joined"] == 0, "scan chains not yet stitched",
                        f"{placed['scan_joined']} scan inputs joined while the settings say unstitched")

    def pins_by_name(self, facts):
        return {clean(pin["name"]): pin for pin in facts["pins"] if pin["signal"] not in ("POWER", "GROUND")}

    def sides(self, facts, rules):
        """Each pin lies on the edge that its pattern names."""
        die = facts["die"]
        wrong = []
        for name, pin in self.pins_by_name(facts).items():
            wanted = next((side for pattern, side in rules if re.fullmatch(pattern, name)), None)
            found = side_of(pin["box"], die)
            if wanted != found:
                wrong.append(f"{name} on {found}, expected {wanted}")
        self.expect(not wrong, "pin sides", "; ".join(wrong[:6]) + (f" and {len(wrong) - 6} more" if len(wrong) > 6 else ""))

    def partition(self, floorplan, placed):
        settings = placed["settings"]
        die, core = placed["die"], placed["core"]
        halo = number(settings, "bank_halo")
        channel = number(settings, "bank_pin_channel")

        # utilisation at the floorplan sets the width
        target = number(settings, "utilisation_target")
        found = floorplan["utilisation"]
        width = number(settings, "die_width")
        suggested = width * found / target
        self.expect(abs(found - target) <= 1.0, "utilisation at the floorplan",
                    f"{found:.1f}% against {target:.0f}%, a width of about {suggested:.0f} um would give it")
        print(f"check_floorplan: utilisation {found:.1f}% at the floorplan, {placed['utilisation']:.1f}% placed")

        # banks stacked at the east side from the top, pins facing south
        banks = sorted((macro for macro in placed["macros"] if macro["master"] == settings["bank_master"]),
                       key=lambda macro: -macro["box"][3])
        self.expect(len(banks) == int(settings["bank_count"]), "bank count", f"{len(banks)} banks")
        self.expect(all(bank["orient"] == "R0" for bank in banks), "banks' pins face south",
                    ", ".join(f"{clean(bank['name'])} {bank['orient']}" for bank in banks))
        self.expect(all(core[2] - bank["box"][2] <= halo + SITE + 0.01 for bank in banks), "banks at the east side")
        self.expect(bool(banks) and core[3] - banks[0]["box"][3] <= halo + ROW + 0.01, "banks aligned to the top")
        gaps = [upper["box"][1] - lower["box"][3] for upper, lower in zip(banks, banks[1:])]
        gaps += [banks[-1]["box"][1] - core[1]] if banks else []
        self.expect(all(gap >= channel for gap in gaps), "pin channel below each bank",
                    ", ".join(f"{gap:.1f}" for gap in gaps))
        missing = [clean(bank["name"]) for bank in banks
                   if not any(covers(blockage, grow(bank["box"], halo - 0.01)) for blockage in placed["blockages"])]
        self.expect(not missing, "keep-out around each bank", ", ".join(missing))

        # pins
        pins = self.pins_by_name(placed)
        self.sides(placed, [(r"core_clk|core_rst_n|part_id.*|scan_en|scan_mode|lnk_.*|evt_.*", "north"),
                            (r"res_.*", "south"), (r"chain_in_.*|scan_in.*", "west"),
                            (r"chain_out_.*|scan_out.*", "east")])
        clock = pins.get("core_clk")
        self.expect(clock is not None and abs((clock["box"][0] + clock["box"][2]) / 2 - (die[0] + die[2]) / 2) < 5.0,
                    "clock at the north centre")
        over = []
        for name, pin in pins.items():
            side = side_of(pin["box"], die)
            for bank in banks:
                west, south, east, north = grow(bank["box"], halo)
                if side == "north" and west < centre_x(pin["box"]) < east or side == "east" and south < centre_y(pin["box"]) < north:
                    over.append(name)
        self.expect(not over, "no pin over a bank", ", ".join(sorted(set(over))[:6]))
        layers = [name for name, pin in pins.items()
                  if pin["layer"] != settings["pin_layer_vertical" if side_of(pin["box"], die) in ("north", "south")
                                              else "pin_layer_horizontal"]]
        self.expect(not layers, "pin layers", ", ".join(layers[:6]))
        uneven = []
        for name, pin in pins.items():
            if name.startswith(("chain_in_", "scan_in")):
                partner = pins.get(name.replace("_in", "_out", 1))
                if partner is None or abs(centre_y(partner["box"]) - centre_y(pin["box"])) > 0.01:
                    uneven.append(name)
        self.expect(not uneven, "chain and scan pins at equal heights", ", ".join(uneven[:6]))
        link_x = [centre_x(pins[f"lnk_object[{32 * link}]"]["box"]) for link in range(3) if f"lnk_object[{32 * link}]" in pins]
        self.expect(len(link_x) == 3 and link_x == sorted(link_x), "links in order west to east", str(link_x))

    def top(self, floorplan, placed):
        settings = placed["settings"]
        die = placed["die"]
        part_width = number(settings, "part_width")
        west, channel, east_end = (number(settings, name) for name in ("west_end", "part_channel", "east_end"))
        band_low, band_high = number(settings, "part_band_bottom"), number(settings, "part_band_top")
        length = west + 4 * part_width + 3 * channel + east_end
        self.expect(abs(die[2] - die[0] - length) < 0.01, "die length from the partitions",
                    f"{die[2] - die[0]:.2f} against {length:.2f}")

        # partitions west to east in the partition band
        parts = sorted((macro for macro in placed["macros"] if macro["master"] == "rds_part"), key=lambda m: clean(m["name"]))
        self.expect(len(parts) == 4, "four partitions", f"{len(parts)} found")
        for index, part in enumerate(parts):
            x = west + index * (part_width + channel)
            self.expect(abs(part["box"][0] - x) < 0.01 and abs(part["box"][1] - band_low) < 0.01
                        and abs(part["box"][3] - band_high) < 0.01 and part["orient"] == "R0",
                        f"{clean(part['name'])} in place", f"{part['box']} {part['orient']}")
        if parts:
            self.expect(die[2] - parts[-1]["box"][2] >= east_end - 0.01, "east end beyond the last partition")

        # banks in the south band, pins facing north, around the centre gap
        centre = (die[0] + die[2]) / 2
        gap = number(settings, "centre_gap")
        banks = sorted((macro for macro in placed["macros"] if macro["master"] == settings["bank_master"]),
                       key=lambda m: m["box"][0])
        self.expect(len(banks) == 4, "four top banks", f"{len(banks)} found")
        self.expect(all(bank["orient"] == "MX" for bank in banks), "top banks' pins face north")
        self.expect(all(bank["box"][3] <= band_low for bank in banks), "top banks in the south band")
        self.expect(len(banks) == 4 and banks[1]["box"][2] <= centre - gap / 2 + 0.01
                    and banks[2]["box"][0] >= centre + gap / 2 - 0.01, "two banks each side of the centre gap")

        # pins
        pins = self.pins_by_name(placed)
        self.sides(placed, [(r"core_clk|core_rst_n|ring_.*|scan_.*", "west"), (r"rx\d+_.*", "north"),
                            (r"tx\d_.*", "south")])
        stray = [name for name, pin in pins.items() if name.startswith("tx")
                 and not centre - gap / 2 <= centre_x(pin["box"]) <= centre + gap / 2]
        self.expect(not stray, "tx pins in the centre gap", ", ".join(stray[:6]))
        misplaced = []
        for name, pin in pins.items():
            match = re.match(r"rx(\d+)_", name)
            if match and parts:
                part = parts[int(match.group(1)) // 3]
                if not part["box"][0] <= centre_x(pin["box"]) <= part["box"][2]:
                    misplaced.append(name)
        self.expect(not misplaced, "each link above its partition", ", ".join(misplaced[:6]))
        link_x = [centre_x(pins[f"rx{link}_data[0]"]["box"]) for link in range(12) if f"rx{link}_data[0]" in pins]
        self.expect(len(link_x) == 12 and link_x == sorted(link_x), "links in order west to east")


def inside(box, outer):
    return box[0] >= outer[0] - 1e-3 and box[1] >= outer[1] - 1e-3 and box[2] <= outer[2] + 1e-3 and box[3] <= outer[3] + 1e-3


def covers(outer, box):
    return inside(box, outer)


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def grow(box, amount):
    return [box[0] - amount, box[1] - amount, box[2] + amount, box[3] + amount]


def centre_x(box):
    return (box[0] + box[2]) / 2


def centre_y(box):
    return (box[1] + box[3]) / 2


def judge(level, floorplan, placed, limits):
    """Run every check of a level on its facts and return the checker."""
    checker = Checker(level, limits)
    checker.common(floorplan, placed)
    getattr(checker, "partition" if level == "rds_part" else "top")(floorplan, placed)
    return checker


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["rds_part", "rds_top"])
    parser.add_argument("folder", type=Path, help="the level's build folder with 2_floorplan.odb and 4_place.odb")
    args = parser.parse_args()
    limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())

    # read both databases, then judge
    print(f"check_floorplan: reading {args.folder}/2_floorplan.odb and 4_place.odb")
    floorplan = facts_of(args.level, args.folder / "2_floorplan.odb")
    placed = facts_of(args.level, args.folder / "4_place.odb")
    checker = judge(args.level, floorplan, placed, limits)
    print(f"{checker.passes} passed, {checker.failures} failed")
    sys.exit(1 if checker.failures else 0)


if __name__ == "__main__":
    main()
