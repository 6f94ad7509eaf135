#!/usr/bin/env python3
# RC fit check on doctored inputs
import argparse
import contextlib
import csv
import io
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import rc_fit  # noqa: E402

SPEF_TEXT = """*SPEF "ieee 1481-1999"
*DESIGN "small"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*C_UNIT 1 FF
*R_UNIT 1 OHM

*NAME_MAP
*1 first
*2 second

*D_NET *1 30.0
*CONN
*I *10:Y O
*I *11:A I
*CAP
1 *1:1 20.0
2 *1:1 *2:1 10.0
*RES
1 *10:Y *1:1 100.0
2 *1:1 *11:A 50.0
*END

*D_NET *2 25.0
*CAP
1 *2:1 15.0
2 *1:1 *2:1 10.0
*END
"""


def say(text):
    print(f"test_rc_fit: {text}", flush=True)


def quiet(function, *arguments):
    with contextlib.redirect_stdout(io.StringIO()):
        return function(*arguments)


# Judge made-up nets, without OpenROAD.
def synthetic_nets(count=40, length=300.0):
    routed = {f"n{i}": ("SIGNAL", {"Metal3": length}, {}) for i in range(count)}
    steiner = {name: length for name in routed}
    extraction = rc_fit.Extraction()
    extraction.nets = {name: [1.7e-4 * length, 0.1, 0.5e-4 * length, 1.7e-4 * length] for name in routed}
    placement = {name: 1.7e-4 * length for name in routed}
    return routed, steiner, extraction, placement


def judged(routed, steiner, extraction, placement, folder):
    findings = rc_fit.Findings()
    estimated = {"PLACEMENT": placement, "GLOBAL": dict(placement), "PINS": {name: 0.002 for name in placement}}
    quiet(rc_fit.judge, findings, list(routed), routed, steiner, extraction, estimated, {"Metal3": 1.7e-4}, folder)
    return findings.failures


def unit_cases(folder):
    results = []
    routed, steiner, extraction, placement = synthetic_nets()
    results.append(("matched nets pass", judged(routed, steiner, extraction, placement, folder) == []))

    shifted = {name: value * 1.2 for name, value in placement.items()}
    results.append(("estimate 20% high fails", judged(routed, steiner, extraction, shifted, folder) != []))

    # Eight misses in forty leave 80% within.
    some = dict(placement)
    for name in list(some)[:8]:
        some[name] *= 0.8
    results.append(("80% within fails", judged(routed, steiner, extraction, some, folder) != []))

    lost = dict(placement)
    lost.pop("n3")
    results.append(("a long net without estimate fails", judged(routed, steiner, extraction, lost, folder) != []))

    short = synthetic_nets(length=150.0)
    results.append(("no long net fails", judged(*short, folder) != []))

    # SPEF reading
    spef = folder / "small.spef"
    spef.write_text(SPEF_TEXT)
    extraction = rc_fit.read_spef(spef)
    read = (extraction.capacitance("first"), extraction.coupling("first"), extraction.resistance("first"))
    results.append(("SPEF totals, coupling and resistance read",
                    all(abs(value - expected) < 1e-9 for value, expected in zip(read, (0.030, 0.010, 0.150)))
                    and extraction.pin_capacitance == "NONE" and extraction.uneven() == []))
    spef.write_text(SPEF_TEXT.replace("*D_NET *2 25.0", "*D_NET *2 40.0"))
    results.append(("SPEF total apart from its entries found", rc_fit.read_spef(spef).uneven() == ["second"]))
    spef.write_text(SPEF_TEXT.replace('"PIN_CAP NONE"', '"PIN_CAP INPUT_OUTPUT"'))
    results.append(("SPEF with pin capacitance found", rc_fit.read_spef(spef).pin_capacitance == "INPUT_OUTPUT"))
    spef.write_text(SPEF_TEXT.replace(' "PIN_CAP NONE"', ""))
    results.append(("SPEF silent on pin capacitance found", rc_fit.read_spef(spef).pin_capacitance is None))

    found, unparsed = rc_fit.parse("NET a SIGNAL 2 Metal2=1.0 Via1=2\nNET b\n",
                                   {"NET": r"NET (\S+) (\S+) \d+ ?(\S*) ?(\S*)"}, "facts")
    results.append(("an unread facts line reported", len(found["NET"]) == 1 and len(unparsed) == 1))

    results += density_cases()
    return results


# The density model on a made-up grid of 10 um GCells with 0.5 um tracks.
def small_grid():
    edges = [0, 10000, 20000, 30000, 40000]
    return rc_fit.Grid(edges, edges, {"Metal2": (False, 500), "Metal3": (True, 500)}, 1000.0)


def density_cases():
    results = []
    grid = small_grid()

    # A guide over three GCells runs two GCells centre to centre; one a GCell long carries none.
    cells = rc_fit.guide_lengths(grid, {"a": [("Metal3", 0, 10000, 30000, 20000), ("Metal2", 0, 10000, 10000, 20000)],
                                        "b": [("Metal3", 10000, 10000, 20000, 20000)]})
    results.append(("guide length centre to centre",
                    cells["a"] == {"Metal3": {(0, 1): 5.0, (1, 1): 10.0, (2, 1): 5.0}} and cells["b"] == {}))

    cells = rc_fit.segment_lengths(grid, {"a": [("Metal3", 5000, 15000, 25000, 15000)],
                                          "b": [("Metal2", 15000, 5000, 15000, 12000)]})
    results.append(("routed segment split at GCell edges",
                    cells["a"] == {"Metal3": {(0, 1): 5.0, (1, 1): 10.0, (2, 1): 5.0}}
                    and cells["b"] == {"Metal2": {(1, 0): 5.0, (1, 1): 2.0}}))

    # Two nets through one GCell each take one of its 20 tracks.
    rows = rc_fit.density_rows(grid, {"a": {"Metal3": {(1, 1): 10.0}}, "b": {"Metal3": {(1, 1): 10.0}}})
    results.append(("other nets' share of the tracks", rows["a"]["Metal3"] == (10.0, 10.0 * 1 / 20)))

    # A model fitted from nets made with known figures gives them back.
    ground, coupling = 1.0e-4, 2.0e-4
    rows = {f"n{i}": {"Metal3": (100.0 + 10 * i, (100.0 + 10 * i) * (i % 7) / 10)} for i in range(40)}
    extraction = {name: [ground * length + coupling * crowded] for name, row in rows.items()
                  for length, crowded in row.values()}
    model, _ = rc_fit.fit_density(rows, list(rows), extraction)
    results.append(("ground and coupling fitted back",
                    abs(model["Metal3"][0] / ground - 1) < 1e-3 and abs(model["Metal3"][1] / coupling - 1) < 1e-3))
    estimate = rc_fit.density_estimate(model, rows, list(rows), {})
    within, _ = rc_fit.share_within(estimate, {name: value[0] for name, value in extraction.items()}, list(rows))
    results.append(("fitted model within 10% on its own nets", within == 1.0))

    # A density model that leaves coupling out misses nets in crowded GCells.
    flat = rc_fit.density_estimate({"Metal3": (ground + coupling * 0.3, 0.0)}, rows, list(rows), {})
    within, _ = rc_fit.share_within(flat, {name: value[0] for name, value in extraction.items()}, list(rows))
    results.append(("model without coupling misses", within < rc_fit.SHARE))

    estimate = rc_fit.density_estimate(model, {"c": {"TopMetal1": (100.0, 0.0)}}, ["c"], {"TopMetal1": 1.1e-4})
    results.append(("a layer outside the model takes the table's figure", abs(estimate["c"] - 0.011) < 1e-12))

    # Global-route facts
    text = "UNITS 1000\nGCELLS X 0,10000,20000\nGCELLS Y 0,10000\nLAYER Metal3 HORIZONTAL 500\n" \
        "GUIDE a Metal3 0 0 20000 10000\n"
    grid, guides, unparsed = rc_fit.read_grid(text, "guides")
    results.append(("global-route facts read", grid is not None and guides == {"a": [("Metal3", 0, 0, 20000, 10000)]}
                    and unparsed == []))
    grid, _, unparsed = rc_fit.read_grid(text.replace("GCELLS Y 0,10000\n", "") + "GUIDE b\n", "guides")
    results.append(("global-route facts without a grid or with an unread line found",
                    grid is None and len(unparsed) == 1))
    return results


# Run the whole check on the routed partition and on doctored copies.
def rescale_spef(source, target, factor_of, pin_capacitance=None):
    """Copy a SPEF with each net's total and capacitances times its factor."""
    names = {}
    factor = 1.0
    section = None
    with open(source) as spef, open(target, "w") as copy:
        for line in spef:
            words = line.split()
            head = words[0] if words else ""
            if head == "*DESIGN_FLOW" and pin_capacitance:
                line = re.sub(r'"PIN_CAP \w+"', f'"PIN_CAP {pin_capacitance}"', line)
            elif head == "*NAME_MAP":
                section = "map"
            elif section == "map" and len(words) == 2 and head[1:].isdigit():
                names[head] = rc_fit.plain(words[1])
            elif head == "*D_NET":
                section = "net"
                factor = factor_of(rc_fit.plain(names.get(words[1], words[1])))
                line = f"*D_NET {words[1]} {float(words[2]) * factor:.6g}\n"
            elif head == "*CAP":
                section = "cap"
            elif head in ("*RES", "*CONN", "*END"):
                section = None
            elif section == "cap" and len(words) in (3, 4):
                line = " ".join(words[:-1] + [f"{float(words[-1]) * factor:.6g}"]) + "\n"
            copy.write(line)


def scale_rc_file(source, target, factor):
    """Copy an RC file with every wire capacitance times a factor."""
    text = re.sub(r"(-capacitance )(\S+)", lambda match: f"{match.group(1)}{float(match.group(2)) * factor:.5E}",
                  Path(source).read_text())
    Path(target).write_text(text)


def check(label, arguments, folder):
    out = folder / label
    command = [sys.executable, "scripts/rc_fit.py", "--out", str(out)] + [str(item) for item in arguments]
    say(f"running the check: {label}")
    result = subprocess.run(command, capture_output=True, text=True)
    (folder / f"{label}.log").write_text(result.stdout + result.stderr)
    lines = result.stdout.splitlines()
    verdict = "PASS" if result.returncode == 0 and lines and lines[-1] == "rc_fit: PASS" else "FAIL"
    share = re.search(r"placement estimate \(Steiner, set_wire_rc, on the routed placement\) within \d+% of "
                      r"extraction on ([\d.]+)%", result.stdout)
    say(f"  {verdict}, exit {result.returncode}" + (f", {share.group(1)}% within" if share else ""))
    return verdict, float(share.group(1)) if share else None, result.stdout, out


def flow_cases(odb, groute, placed, spef, folder):
    results = []
    table = folder / "layer_rc.tcl"

    # Fit a table from the routed partition; its verdict is the design's, not the test's.
    verdict, share, text, out = check("intact", ["--odb", odb, "--groute", groute, "--spef", spef, "--output", table,
                                                 "--run", "test"], folder)
    results.append(("intact inputs judged", share is not None and table.is_file()))
    if share is None:
        return results
    results.append(("written table names its generator and run",
                    table.read_text().startswith("# Generated by scripts/rc_fit.py from") and "(run test)" in
                    table.read_text()))
    results.append(("density model measured", "density model on the global routes, fitted" in text
                    and (out / "density_model.csv").is_file()))

    # An extraction equal to the placement estimate on every long net passes.
    with open(out / "long_nets.csv") as rows:
        estimate = {row["net"]: float(row["placement_pf"]) / float(row["extracted_pf"]) for row in csv.DictReader(rows)}
    matched = folder / "matched.spef"
    rescale_spef(spef, matched, lambda name: estimate.get(name, 1.0))
    verdict, share, _, _ = check("matched", ["--odb", odb, "--groute", groute, "--spef", matched, "--output", table,
                                             "--check-only"], folder)
    results.append(("extraction matched to the estimate passes", verdict == "PASS" and share == 100.0))

    # Each broken input fails.
    shifted = folder / "shifted.spef"
    rescale_spef(matched, shifted, lambda name: 1.2)
    verdict, share, text, _ = check("shifted", ["--odb", odb, "--groute", groute, "--spef", shifted, "--output", table, "--check-only"],
                                    folder)
    results.append(("extraction 20% high fails", verdict == "FAIL" and "FAIL placement estimate" in text))

    corrupted = folder / "corrupted_rc.tcl"
    scale_rc_file(table, corrupted, 1.25)
    verdict, share, text, _ = check("corrupted", ["--odb", odb, "--groute", groute, "--spef", matched, "--output", corrupted,
                                                  "--check-only"], folder)
    results.append(("RC table 25% high fails", verdict == "FAIL" and "FAIL placement estimate" in text))

    with_pins = folder / "with_pins.spef"
    rescale_spef(matched, with_pins, lambda name: 1.0, pin_capacitance="INPUT_OUTPUT")
    verdict, _, text, _ = check("with_pins", ["--odb", odb, "--groute", groute, "--spef", with_pins, "--output", table, "--check-only"],
                                folder)
    results.append(("extraction with pin capacitance fails",
                    verdict == "FAIL" and "leaves pin capacitance out" in text))

    verdict, _, _, _ = check("missing", ["--odb", odb, "--groute", groute, "--spef", folder / "none.spef", "--output", table,
                                         "--check-only"], folder)
    results.append(("missing extraction fails", verdict == "FAIL"))

    broken = folder / "broken.odb"
    broken.write_text("not a database\n")
    verdict, _, _, _ = check("crash", ["--odb", broken, "--spef", matched, "--output", table, "--check-only"], folder)
    results.append(("unreadable database fails", verdict == "FAIL"))

    # The density model's inputs: missing, unreadable and without guides
    verdict, _, _, _ = check("missing_groute", ["--odb", odb, "--groute", folder / "none.odb", "--spef", matched,
                                                "--output", table, "--check-only"], folder)
    results.append(("missing global-routed database fails", verdict == "FAIL"))
    verdict, _, text, _ = check("broken_groute", ["--odb", odb, "--groute", broken, "--spef", matched,
                                                  "--output", table, "--check-only"], folder)
    results.append(("unreadable global-routed database fails", verdict == "FAIL" and "FAIL global routes of" in text))
    verdict, _, text, _ = check("unguided", ["--odb", odb, "--groute", placed, "--spef", matched, "--output", table,
                                             "--check-only"], folder)
    results.append(("database without global routes fails",
                    verdict == "FAIL" and "gives its GCell grid and routing layers" in text))

    verdict, _, _, _ = check("timeout", ["--odb", odb, "--groute", groute, "--spef", matched, "--output", table, "--check-only",
                                         "--timeout", "1"], folder)
    results.append(("time-out fails", verdict == "FAIL"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Run the RC fit check on made-up nets and on doctored copies of a "
                                     "routed database's extraction; each broken input must fail.")
    parser.add_argument("--odb", type=Path, default=Path("build/rds_part/final.odb"))
    parser.add_argument("--groute", type=Path, default=Path("build/rds_part/6_groute.odb"))
    parser.add_argument("--placed", type=Path, default=Path("build/rds_part/4_place.odb"),
                        help="a database before global route")
    parser.add_argument("--spef", type=Path, default=Path("build/rds_part/final.spef"))
    parser.add_argument("--scratch", type=Path, default=Path("build/checks/test_rc_fit"))
    parser.add_argument("--unit-only", action="store_true", help="skip the runs that need OpenROAD")
    args = parser.parse_args()
    args.scratch.mkdir(parents=True, exist_ok=True)

    say("judging made-up nets")
    results = unit_cases(args.scratch)
    if not args.unit_only:
        missing = [str(path) for path in (args.odb, args.groute, args.placed, args.spef) if not path.is_file()]
        if missing:
            say(f"missing {', '.join(missing)}")
            results.append(("routed partition to test on", False))
        else:
            results += flow_cases(args.odb, args.groute, args.placed, args.spef, args.scratch)

    passed = failed = 0
    for name, good in results:
        say(f"{'ok' if good else 'FAIL'} {name}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
