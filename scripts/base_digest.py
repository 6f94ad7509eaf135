#!/usr/bin/env python3
# Digest of a layout's base layers
import argparse
import hashlib
import re
import sys
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+))?")


def say(text):
    print(f"base_digest: {text}", flush=True)


def digest_of(path):
    """Digest of every component's name, master, status, place and orientation, in name order."""
    text = path.read_text()
    start = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
    end = re.search(r"^END COMPONENTS", text, re.M)
    if not start or not end or end.start() < start.end():
        raise ValueError(f"{path}: no COMPONENTS section")
    rows = []
    for match in COMPONENT.finditer(text, start.end(), end.start()):
        placement = PLACEMENT.search(match.group(3))
        if not placement:
            raise ValueError(f"{path}: component {match.group(1)} has no placement")
        rows.append(" ".join([match.group(1), match.group(2), *[field or "" for field in placement.groups()]]))
    if len(rows) != int(start.group(1)):
        raise ValueError(f"{path}: {len(rows)} components read, the section gives {start.group(1)}")
    digest = hashlib.sha256("\n".join(sorted(rows)).encode()).hexdigest()
    return digest, len(rows)


def main():
    parser = argparse.ArgumentParser(description="Digest of the cells, places and orientations of a DEF, which "
                                     "fix its base layers, compared with a recorded digest if one is given.")
    parser.add_argument("def_path", type=Path)
    parser.add_argument("--expect", help="the digest recorded for the release")
    args = parser.parse_args()

    # read
    if not args.def_path.is_file():
        say(f"FAIL missing {args.def_path}")
        sys.exit(1)
    try:
        digest, count = digest_of(args.def_path)
    except ValueError as error:
        say(f"FAIL {error}")
        sys.exit(1)
    say(f"{args.def_path}: {count} components, digest {digest}")

    # compare
    if args.expect is None:
        return
    if digest != args.expect:
        say(f"FAIL the base differs from the recorded {args.expect}")
        sys.exit(1)
    say("PASS the base equals the recorded one")


if __name__ == "__main__":
    main()
