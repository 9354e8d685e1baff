#!/usr/bin/env python3
# ==============================================================================
# scale_spef.py - capacitance of a SPEF file scaled for a corner
# ==============================================================================

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description="Scale every capacitance of a SPEF file")
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--factor", type=float, required=True)
    args = parser.parse_args()

    nets = 0
    section = None
    with open(args.source) as reader, open(args.target, "w") as writer:
        for number, line in enumerate(reader, 1):
            words = line.split()
            if line.startswith("*"):
                section = words[0] if words[0] in ("*CAP", "*RES") else None
                if words[0] == "*D_NET":
                    if len(words) != 3:
                        sys.exit(f"scale_spef: {args.source}, line {number}: cannot read {line.strip()!r}")
                    words[2] = f"{float(words[2]) * args.factor:.6g}"
                    line = " ".join(words) + "\n"
                    nets += 1
            elif section == "*CAP" and words:
                try:
                    words[-1] = f"{float(words[-1]) * args.factor:.6g}"
                except ValueError:
                    sys.exit(f"scale_spef: {args.source}, line {number}: cannot read {line.strip()!r}")
                line = " ".join(words) + "\n"
            writer.write(line)
    if nets == 0:
        sys.exit(f"scale_spef: {args.source} holds no net")
    print(f"scale_spef: {nets} nets, capacitance x{args.factor}")


if __name__ == "__main__":
    main()
