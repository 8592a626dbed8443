#!/usr/bin/env python3
# ============================================================================
# scan_lengths.py : chain lengths of a level as testbench arguments
# ============================================================================
import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CHAINS, PARTITION_CHAINS, read_chain_file
from layout_files import LayoutError


def main():
    parser = argparse.ArgumentParser(description="Print +length<N>=<flops> for every chain of a level.")
    parser.add_argument("level", choices=sorted(CHAINS))
    parser.add_argument("--build", default="build")
    args = parser.parse_args()

    def chains_of(level):
        path = os.path.join(args.build, level, "scan_chains.txt")
        chains = read_chain_file(path)
        missing = [index for index in CHAINS[level] if not chains.get(index)]
        if missing:
            raise LayoutError(f"{path} has no flops on chains {missing}")
        return chains

    lengths = {}
    try:
        own = chains_of(args.level)
        for index in CHAINS[args.level]:
            lengths[index] = len(own[index])
        if args.level == "dcw_top":
            partitions = {}
            for index, (inst, chain) in PARTITION_CHAINS.items():
                level = "dcw_walker" if inst == "u_walker" else "dcw_bank"
                partitions.setdefault(level, chains_of(level))
                lengths[index] = len(partitions[level][chain])
    except (LayoutError, OSError) as error:
        print(f"scan_lengths: {error}", file=sys.stderr)
        return 1

    print(" ".join(f"+length{index}={length}" for index, length in sorted(lengths.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
