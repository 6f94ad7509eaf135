#!/usr/bin/env python3
# Spare report check on broken copies of a DEF with spares
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
import spare_report  # noqa: E402

SCRIPT = Path(__file__).parent / "spare_report.py"
LEVEL = "rds_part"
SPARE_LINE = re.compile(r"^(\s*- (spare_(\d+)_\d+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$", re.M)
ISLAND_LINE = re.compile(r"^(\s*- (spare_(\d+)_(?:tieoff_)?\d+) (\S+) .*\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)"
                         r"( \).*)$", re.M)
SPARE_PIN = re.compile(r" \( (spare_(\d+)_\d+) (\S+) \)")


class Damage(Exception):
    pass


def say(text):
    print(f"test_spare_report: {text}", flush=True)


def bounds(text, keyword):
    start = text.index(f"\n{keyword} ")
    return start, text.index(f"\nEND {keyword}", start)


def replace_section(text, keyword, edit):
    start, end = bounds(text, keyword)
    return text[:start] + edit(text[start:end]) + text[end:]


def spare_masters(text):
    start, end = bounds(text, "COMPONENTS")
    return {match.group(2): match.group(4) for match in SPARE_LINE.finditer(text, start, end)}


def tied_input(text, kit):
    """The first tied spare input, a flop's clock aside: (net statement start, spare, pin, island)."""
    masters = spare_masters(text)
    start, end = bounds(text, "NETS")
    for match in SPARE_PIN.finditer(text, start, end):
        spare, island, pin = match.group(1), match.group(2), match.group(3)
        if spare in masters and pin in kit[masters[spare]][2] and pin != "CLK":
            return match, spare, pin, island
    raise Damage("no spare input on any net")


def remove_type(text, mix, kit):
    master = next(iter(mix))
    removed = {name for name, spare_master in spare_masters(text).items() if spare_master == master}
    if not removed:
        raise Damage(f"no spare of {master}")

    # Drop the components and their pins on the tie nets.
    def components(body):
        body = re.sub(rf"^\s*- spare_\d+_\d+ {re.escape(master)} .*\n", "", body, flags=re.M)
        count = int(re.search(r"COMPONENTS (\d+) ;", body).group(1))
        return body.replace(f"COMPONENTS {count} ;", f"COMPONENTS {count - len(removed)} ;", 1)

    def nets(body):
        return SPARE_PIN.sub(lambda match: "" if match.group(1) in removed else match.group(0), body)

    text = replace_section(text, "COMPONENTS", components)
    return replace_section(text, "NETS", nets), master


def one_corner(text, mix, kit):
    start, end = bounds(text, "COMPONENTS")
    placed = [(int(x), int(y)) for x, y in re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text[start:end])]
    corner = (min(x for x, _ in placed), min(y for _, y in placed))
    origins = {}
    for match in ISLAND_LINE.finditer(text, start, end):
        x, y = origins.get(match.group(3), (None, None))
        origins[match.group(3)] = (min(int(match.group(5)), x if x is not None else int(match.group(5))),
                                   min(int(match.group(6)), y if y is not None else int(match.group(6))))
    if not origins:
        raise Damage("no island")

    # Shift each island as a block so that its lower left sits in the corner.
    def move(match):
        x, y = origins[match.group(3)]
        return (f"{match.group(1)}{int(match.group(5)) - x + corner[0]} {int(match.group(6)) - y + corner[1]}"
                f"{match.group(7)}")

    text = replace_section(text, "COMPONENTS", lambda body: ISLAND_LINE.sub(move, body))
    return text, f"{len(origins)} islands to ({corner[0]}, {corner[1]})"


def untie_input(text, mix, kit):
    match, spare, pin, _ = tied_input(text, kit)
    return text[:match.start()] + text[match.end():], f"{spare}/{pin}"


def tie_in_other_island(text, mix, kit):
    match, spare, pin, island = tied_input(text, kit)
    text = text[:match.start()] + text[match.end():]
    start, end = bounds(text, "NETS")
    other = re.compile(r"\( spare_(\d+)_tieoff_\d+ \S+ \)")
    target = next((found for found in other.finditer(text, start, end) if found.group(1) != island), None)
    if target is None:
        raise Damage("no tie net of another island")
    text = text[:target.end()] + f" ( {spare} {pin} )" + text[target.end():]
    return text, f"{spare}/{pin}"


def use_every_spare(text, mix, kit):
    masters = spare_masters(text)
    master = next(iter(mix))
    spares = [name for name, spare_master in masters.items() if spare_master == master]
    if not spares:
        raise Damage(f"no spare of {master}")
    start, end = bounds(text, "NETS")
    net = re.compile(r"^\s*- (?!spare_)\S+ \( (?!PIN )\S+ \S+ \) \( \S+ \S+ \)", re.M).search(text, start, end)
    if net is None:
        raise Damage("no net of the logic")
    pins = "".join(f" ( {spare} {kit[master][3][0]} )" for spare in spares)
    text = text[:net.end()] + pins + text[net.end():]
    return text, master


def garble_placement(text, mix, kit):
    start, end = bounds(text, "COMPONENTS")
    match = SPARE_LINE.search(text, start, end)
    if match is None:
        raise Damage("no spare")
    line = f"{match.group(1)}{match.group(5)}{match.group(7)}"
    return text[:match.start()] + line + text[match.end():], match.group(2)


# damage: its description, its edit of the DEF and the line the check must print
DAMAGE = {
    "missing_type": ("Every spare of the mix's first type is removed, with its pins.", remove_type,
                     "FAIL {}: 0 free and 0 used, [0-9]+ placed by the flow"),
    "one_corner": ("Every island is moved into the lower left corner of the core.", one_corner,
                   "FAIL .*largest distance .* um, at most"),
    "untied_input": ("One free spare input is taken off its tie net.", untie_input, "  {} .* not connected"),
    "foreign_tie": ("One free spare input is tied off in another island.", tie_in_other_island,
                    "  {} .* tied off in island"),
    "no_free_spare": ("Every spare of the mix's first type drives a net of the logic.", use_every_spare,
                      "FAIL {}: 0 free$"),
    "garbled_placement": ("A spare's placement loses its y coordinate.", garble_placement,
                          "FAIL .*:[0-9]+: unparsed placement of {}"),
}


def run_check(def_path, spares, log):
    result = subprocess.run([sys.executable, str(SCRIPT), LEVEL, "--def", str(def_path), "--spares", str(spares)],
                            capture_output=True, text=True, timeout=600)
    output = result.stdout + result.stderr
    log.write_text(output)
    verdicts = [line for line in output.splitlines() if line.startswith(("spare_report: PASS", "spare_report: FAIL ("))]
    return result.returncode, output, verdicts[-1].removeprefix("spare_report: ") if verdicts else "no verdict line"


def main():
    parser = argparse.ArgumentParser(description="Break copies of the partition's final DEF and see spare_report.py "
                                     "fail on each, and pass on the unbroken DEF.")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path(f"build/{LEVEL}/final.def"))
    parser.add_argument("--spares", type=Path, default=Path("flow/spares.json"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_spare_report"))
    args = parser.parse_args()

    # inputs
    missing = [str(path) for path in (args.def_path, args.spares) if not path.is_file()]
    if not os.environ.get("FLOW_HOME"):
        missing.append("$FLOW_HOME (the kit's cell LEF)")
    for name in missing:
        say(f"missing input {name}")
    if missing:
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    try:
        mix = spare_report.read_config(args.spares, LEVEL)[0]
        kit = spare_report.read_lef(Path(os.environ["FLOW_HOME"]) / spare_report.KIT_LEF)
    except spare_report.InputError as error:
        say(f"FAIL {error}")
        print("0 passed, 1 failed")
        sys.exit(1)
    text = args.def_path.read_text()
    args.out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0

    # Expect a pass on the unbroken DEF.
    say(f"unbroken: {args.def_path}, {len(spare_masters(text))} spares")
    code, output, verdict = run_check(args.def_path, args.spares, args.out / "unbroken.log")
    good = code == 0 and verdict.startswith("PASS")
    say(f"{'ok' if good else 'FAIL'} unbroken: exit {code}, {verdict}")
    if not good:
        for line in [line for line in output.splitlines() if "FAIL" in line][:5]:
            say(f"  {line}")
    passed += good
    failed += not good

    # Break each copy and expect a failure with its finding.
    for name, (description, edit, finding) in DAMAGE.items():
        say(f"{name}: {description.rstrip('.')}")
        copy = args.out / f"{name}.def"
        try:
            broken, detail = edit(text, mix, kit)
        except (Damage, ValueError, IndexError) as error:
            say(f"FAIL {name}: cannot break {args.def_path}: {error}")
            failed += 1
            continue
        copy.write_text(broken)
        code, output, verdict = run_check(copy, args.spares, args.out / f"{name}.log")
        pattern = finding.format(re.escape(detail))
        hits = [line for line in output.splitlines() if re.search(pattern, line)]
        caught = code == 1 and verdict.startswith("FAIL") and bool(hits)
        say(f"{'ok' if caught else 'FAIL'} {name}: exit {code}, {verdict}")
        for line in hits[:2]:
            say(f"  {line}")
        if caught:
            copy.unlink()
        else:
            say(f"  expected a line like /{pattern}/, see {args.out / (name + '.log')} and {copy}")
        passed += caught
        failed += not caught

    # Expect a failure on a DEF that is not there.
    say("missing_def: the DEF does not exist")
    absent = args.out / "absent.def"
    absent.unlink(missing_ok=True)
    code, output, verdict = run_check(absent, args.spares, args.out / "missing_def.log")
    caught = code == 1 and verdict.startswith("FAIL") and "missing DEF" in output
    say(f"{'ok' if caught else 'FAIL'} missing_def: exit {code}, {verdict}")
    passed += caught
    failed += not caught

    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
