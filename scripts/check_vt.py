#!/usr/bin/env python3
# ============================================================================
# check_vt.py : share of SLVT cells in netlists and layouts
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

LIMIT_PCT = 35.0

CELL = re.compile(r"^[A-Za-z0-9]+_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MACRO = re.compile(r"^(fakeram|fakeregfile|dcw_)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def masters(path):
    """Master of every instance in a Verilog netlist or the components of a DEF."""
    if not os.path.isfile(path):
        raise OSError(f"no netlist or layout at {path}")
    found = []
    if path.endswith(".def"):
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = DEF_COMPONENT.match(line)
                if match:
                    found.append(match.group(2))
    else:
        for line in open(path):
            match = VERILOG_INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                found.append(match.group(1))
    return found


def count(path):
    """Cells by threshold, leaving out taps, fillers, decaps and macros."""
    counts = {"R": 0, "L": 0, "SL": 0}
    unknown = set()
    for master in masters(path):
        if PHYSICAL.match(master) or MACRO.match(master):
            continue
        match = CELL.match(master)
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.add(master)
    if unknown:
        raise ValueError(f"{path}: no threshold known for {sorted(unknown)[:5]}")
    if not sum(counts.values()):
        raise ValueError(f"{path}: no standard cells found")
    return counts


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the cells of netlists or DEFs.")
    parser.add_argument("files", nargs="+", help="FILE or FILE@N for a block placed N times")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--pending", help="file of open items to update")
    parser.add_argument("--key", default="slvt", help="key of this check's row")
    args = parser.parse_args()

    total = {"R": 0, "L": 0, "SL": 0}
    try:
        for item in args.files:
            path, _, times = item.partition("@")
            placed = int(times) if times else 1
            counts = count(path)
            cells = sum(counts.values())
            for threshold in total:
                total[threshold] += counts[threshold] * placed
            print(f"  {os.path.relpath(path):<40} x{placed}  {cells:>7} cells  "
                  f"RVT {counts['R']:>6}  LVT {counts['L']:>6}  SLVT {counts['SL']:>6}  "
                  f"{100.0 * counts['SL'] / cells:5.1f}% SLVT")
    except (OSError, ValueError) as error:
        print(f"  FAIL  cannot check: {error}")
        if args.pending:
            pending.update(args.pending, args.key, f"cannot check: {error}")
        return 2

    cells = sum(total.values())
    share = 100.0 * total["SL"] / cells
    met = share <= args.limit
    print(f"  {'pass' if met else 'MISS'}  SLVT {total['SL']} of {cells} cells, {share:.1f}% (at most {args.limit:.0f}%)")
    if args.pending:
        reason = None if met else f"SLVT {share:.1f}% of {cells} cells, limit {args.limit:.0f}%"
        pending.update(args.pending, args.key, reason)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
