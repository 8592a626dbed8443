#!/usr/bin/env python3
# ============================================================================
# cell_models.py : kit cell models for every threshold in one file
# ============================================================================
import argparse
import re
import sys

PRIMITIVE = re.compile(r"^primitive\s+(\w+).*?^endprimitive[^\n]*\n", re.M | re.S)
SUFFIX = re.compile(r"_ASAP7_75t_R\b")

# Flop outputs change one step after the clock edge. The kit models have no
# delays, so without this a flop behind a longer chain of clock buffers or
# gates would take its neighbour's new value in the same shift.
FLOP_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:QN?|Q)\s*,\s*int_fwire_IQN?\s*\);)", re.M)


def main():
    parser = argparse.ArgumentParser(description="Merge the kit's cell models for every threshold.")
    parser.add_argument("output")
    parser.add_argument("models", nargs="+", help="models of the regular threshold cells")
    parser.add_argument("--thresholds", default="R,L,SL")
    parser.add_argument("--flop-delay", default="0.01", help="flop output delay in ns, 0 for none")
    args = parser.parse_args()

    primitives = {}
    cells = []
    for path in args.models:
        text = open(path).read()
        for match in PRIMITIVE.finditer(text):
            primitives.setdefault(match.group(1), match.group(0))
        text = PRIMITIVE.sub("", text)
        if float(args.flop_delay) > 0:
            text = FLOP_OUTPUT.sub(rf"\1#({args.flop_delay}) \2", text)
        cells.append(text)
    if not primitives:
        print("cell_models: no primitives found in the models", file=sys.stderr)
        return 1

    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.writelines(primitives.values())
        for threshold in args.thresholds.split(","):
            for text in cells:
                handle.write(SUFFIX.sub(f"_ASAP7_75t_{threshold}", text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
