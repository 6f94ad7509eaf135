#!/usr/bin/env python3
# Test of the base digest on a broken copy of a real layout
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).with_name("base_digest.py")


def say(text):
    print(f"test_base_digest: {text}", flush=True)


def run(def_path, expect=None):
    command = [sys.executable, str(SCRIPT), str(def_path)] + (["--expect", expect] if expect else [])
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="Digest the partition's final DEF, then see the digest check "
                                     "fail on a copy with one cell moved by one site and on a copy without its "
                                     "components.")
    parser.add_argument("--def", dest="def_path", type=Path, default=Path("build/rds_part/final.def"))
    parser.add_argument("--out", type=Path, default=Path("build/checks/test_base_digest"))
    args = parser.parse_args()
    if not args.def_path.is_file():
        say(f"missing input {args.def_path}")
        say("FAIL (inputs missing)")
        sys.exit(1)
    args.out.mkdir(parents=True, exist_ok=True)
    failed = 0

    # unbroken
    code, output = run(args.def_path)
    found = re.search(r"digest ([0-9a-f]{64})", output)
    if code or not found:
        say(f"FAIL unbroken: exit {code}\n{output}")
        sys.exit(1)
    digest = found.group(1)
    code, output = run(args.def_path, digest)
    good = code == 0 and "PASS" in output
    say(f"{'ok' if good else 'FAIL'} unbroken: exit {code}")
    failed += not good

    # one cell moved by one site
    text = args.def_path.read_text()
    start = text.index("\nCOMPONENTS ")
    match = re.compile(r"\+ PLACED \( (-?\d+) (-?\d+) \)").search(text, start)
    moved = args.out / "moved.def"
    moved.write_text(f"{text[:match.start()]}+ PLACED ( {int(match.group(1)) + 480} {match.group(2)} ){text[match.end():]}")
    code, output = run(moved, digest)
    good = code == 1 and "FAIL the base differs" in output
    say(f"{'ok' if good else 'FAIL'} one cell moved: exit {code}")
    failed += not good

    # components missing
    empty = args.out / "empty.def"
    empty.write_text(re.sub(r"\nCOMPONENTS \d+ ;.*?\nEND COMPONENTS", "\n", text, flags=re.S))
    code, output = run(empty, digest)
    good = code == 1 and "no COMPONENTS section" in output
    say(f"{'ok' if good else 'FAIL'} no components: exit {code}")
    failed += not good

    print(f"{3 - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
