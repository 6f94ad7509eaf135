#!/usr/bin/env python3
# Test of the repair reach report on copies of a real layout
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("repair_reach.py")


def say(text):
    print(f"test_repair_reach: {text}", flush=True)


def run(before, after, out):
    result = subprocess.run([sys.executable, str(SCRIPT), "rds_part", "--before", str(before), "--after", str(after),
                             "--out", str(out)], capture_output=True, text=True, timeout=900)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Run the repair reach report on the partition's final DEF against "
                                     "itself, against a copy with one wire moved, and on broken copies.")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/rds_part/final.def"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_repair_reach"))
    args = parser.parse_args()
    if not args.def_path.is_file():
        say(f"missing input {args.def_path}")
        say("FAIL (inputs missing)")
        print("0 passed, 1 failed")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)
    text = args.def_path.read_text()
    results = []

    # the same layout on both sides
    code, output = run(args.def_path, args.def_path, args.out / "same")
    results.append(("same", code == 0 and "nets: 0 with changed wiring" in output, output))

    # one wire moved by one track
    start = text.index("\nNETS ")
    match = re.compile(r"\+ ROUTED (Metal\d) \( (\d+) (\d+) \)").search(text, start)
    moved = args.out / "moved.def"
    moved.write_text(f"{text[:match.start()]}+ ROUTED {match.group(1)} ( {int(match.group(2)) + 480} {match.group(3)} )"
                     f"{text[match.end():]}")
    code, output = run(args.def_path, moved, args.out / "moved")
    results.append(("moved", code == 0 and "nets: 1 with changed wiring" in output
                    and f"{match.group(1)}     changed on 1 nets" in output, output))

    # no nets
    empty = args.out / "no_nets.def"
    empty.write_text(re.sub(r"\nNETS \d+ ;.*?\nEND NETS", "\n", text, flags=re.S))
    code, output = run(args.def_path, empty, args.out / "no_nets")
    results.append(("no_nets", code == 1 and "no NETS section" in output, output))

    # a wire that starts with a repeated coordinate
    garbled = args.out / "garbled.def"
    garbled.write_text(f"{text[:match.start()]}+ ROUTED {match.group(1)} ( * {match.group(3)} ){text[match.end():]}")
    code, output = run(args.def_path, garbled, args.out / "garbled")
    results.append(("garbled", code == 1 and "starts a wire with '*'" in output, output))

    # missing input
    code, output = run(args.def_path, args.out / "absent.def", args.out / "absent")
    results.append(("absent", code == 1 and "FAIL (inputs missing)" in output, output))

    failed = 0
    for name, good, output in results:
        say(f"{'ok' if good else 'FAIL'} {name}")
        if not good:
            failed += 1
            for line in output.splitlines()[-5:]:
                say(f"  {line}")
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
