#!/usr/bin/env python3
# ============================================================================
# spare_list.py : spare cells of a routed level from its DEF
# ============================================================================
import argparse
import csv
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NET_START = re.compile(r"^\s*-\s+(\S+)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;")


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    """Components as name -> (cell, x, y, orientation), and the components on tie nets of spares."""
    scale = 1000.0
    components = {}
    tied = set()
    section = None
    net_name = None
    with open(path, errors="replace") as stream:
        for line in stream:
            match = UNITS.match(line)
            if match:
                scale = float(match.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, cell, _, x, y, orient = match.groups()
                    components[unescape(name)] = (cell, int(x) / scale, int(y) / scale, orient)
            elif section == "nets":
                match = NET_START.match(line)
                if match:
                    net_name = unescape(match.group(1))
                if net_name and re.search(r"spare_[^.]*low$", net_name):
                    for component, _ in PIN.findall(line):
                        if component != "PIN":
                            tied.add(unescape(component))
    return components, tied


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a routed level.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    args = parser.parse_args()

    try:
        components, tied = read_def(args.def_file)
    except OSError as error:
        print(f"FAIL  spares: {error}")
        return 1
    spares = sorted(name for name in components if re.match(r"^(.*\.)?spare_", name))
    if not spares:
        print(f"FAIL  spares: no spare cell in {args.def_file}")
        return 1

    # A spare is free while it is still on its group's tie net.
    free = 0
    with open(args.output, "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["instance", "cell", "x_um", "y_um", "orientation", "state"])
        for name in spares:
            cell, x, y, orient = components[name]
            state = "free" if name in tied else "used"
            free += state == "free"
            table.writerow([name, cell, f"{x:.3f}", f"{y:.3f}", orient, state])
    print(f"spares: {len(spares)} cells, {free} free, in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
