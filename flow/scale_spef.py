#!/usr/bin/env python3
# Scale a SPEF's capacitances
import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a SPEF with every capacitance times a factor, "
                                     "as sign-off takes the kit's nominal extraction to its slow and fast corners.")
    parser.add_argument("spef", type=Path)
    parser.add_argument("output", type=Path)
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    # Scale the *D_NET totals and each *CAP entry, ground or coupling.
    section = None
    scaled = 0
    with open(args.spef) as source, open(args.output, "w") as target:
        for line in source:
            words = line.split()
            if words and words[0] == "*D_NET":
                words[2] = f"{float(words[2]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                section = None
            elif words and words[0].startswith("*"):
                section = words[0]
            elif section == "*CAP" and len(words) in (3, 4) and re.fullmatch(r"\d+", words[0]):
                words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                line = " ".join(words) + "\n"
                scaled += 1
            target.write(line)
    print(f"scale_spef: {scaled} capacitances times {args.factor} in {args.output}")


if __name__ == "__main__":
    main()
