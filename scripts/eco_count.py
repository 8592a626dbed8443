#!/usr/bin/env python3
# ============================================================================
# eco_count.py : cells an ECO added, removed, resized or moved
# ============================================================================
import argparse
import re
import sys

PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class CountError(Exception):
    pass


def read_components(path):
    """Master, place and orientation of every component of a DEF."""
    try:
        text = open(path).read()
    except OSError as error:
        raise CountError(f"cannot read {path}: {error.strerror}")
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise CountError(f"{path} has no COMPONENTS section")
    components = {}
    for entry in section.group(2).split(";"):
        words = entry.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise CountError(f"{path}: cannot read the component '{' '.join(words[:4])}'")
        place = PLACEMENT.search(entry)
        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
        components[words[1]] = (words[2], location)
    if len(components) != int(section.group(1)):
        raise CountError(f"{path} states {section.group(1)} components but lists {len(components)}")
    return components


def count(base, eco):
    kinds = {"added": [], "removed": [], "resized": [], "moved": []}
    fill = {"added": 0, "removed": 0}
    for name, (master, location) in eco.items():
        base_master, base_location = base.get(name, (None, None))
        if PHYSICAL.match(master) and (master, location) != (base_master, base_location):
            fill["added"] += 1
            if base_master:
                fill["removed"] += 1
            continue
        if name not in base:
            kinds["added"].append(name)
            continue
        if master != base_master:
            kinds["resized"].append(name)
        if location != base_location:
            kinds["moved"].append(name)
    for name, (master, _) in base.items():
        if name not in eco:
            if PHYSICAL.match(master):
                fill["removed"] += 1
            else:
                kinds["removed"].append(name)
    return kinds, fill


def main():
    parser = argparse.ArgumentParser(description="Count the cells that an ECO changed against its base layout.")
    parser.add_argument("base", help="DEF of the base layout")
    parser.add_argument("eco", help="DEF of the ECO layout")
    parser.add_argument("--limit", type=int, default=200, help="most cells added and moved together")
    parser.add_argument("--list", action="store_true", help="name every changed cell")
    args = parser.parse_args()

    try:
        kinds, fill = count(read_components(args.base), read_components(args.eco))
    except CountError as error:
        print(f"FAIL  eco count: cannot run, {error}")
        return 1

    for kind, names in kinds.items():
        print(f"{'cells ' + kind:<22} {len(names):>6}")
    print(f"{'fillers added':<22} {fill['added']:>6}")
    print(f"{'fillers removed':<22} {fill['removed']:>6}")
    if args.list:
        for kind, names in kinds.items():
            for name in sorted(names):
                print(f"  {kind:<8} {name}")

    changed = len(kinds["added"]) + len(kinds["moved"])
    if changed > args.limit:
        print(f"FAIL  eco count: {changed} cells added or moved, limit {args.limit}")
        return 1
    print(f"pass  eco count: {changed} cells added or moved, limit {args.limit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
