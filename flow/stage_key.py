#!/usr/bin/env python3
# Content key of a stage's inputs
import argparse
import hashlib
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("key", type=Path)
    parser.add_argument("inputs", nargs="*", type=Path)
    parser.add_argument("--text", action="append", default=[])
    args = parser.parse_args()

    # hash names and contents
    digest = hashlib.sha256()
    for text in args.text:
        digest.update(f"text {text}\n".encode())
    for path in args.inputs:
        digest.update(f"file {path}\n".encode())
        with open(path, "rb") as stream:
            for chunk in iter(lambda: stream.read(1 << 20), b""):
                digest.update(chunk)
    key = digest.hexdigest() + "\n"

    # Rewrite the key only when it changes, so that its date marks the last
    # change of content and make reruns only what depends on it.
    if args.key.exists() and args.key.read_text() == key:
        return
    args.key.parent.mkdir(parents=True, exist_ok=True)
    args.key.write_text(key)
    print(f"stage_key: {args.key} changed")


if __name__ == "__main__":
    main()
