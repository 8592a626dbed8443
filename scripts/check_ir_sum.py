#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py : static drop of the top and a partition added
# ============================================================================
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

LIMIT_PCT = 3.0

SHARE = re.compile(r"^\s*(-?[0-9.]+(?:[eE][-+]?[0-9]+)?) %")


def rail_drops(path):
    """Drop in percent of the supply on each rail, from a sign-off report."""
    if not os.path.isfile(path):
        raise ValueError(f"no sign-off report {path}")
    with open(path) as stream:
        report = json.load(stream)
    if report.get("early"):
        raise ValueError(f"{path} is of an early run, which has no drop")
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{path} holds no ir check")
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        match = SHARE.match(item.get("text", ""))
        if not name.startswith("drop/"):
            continue
        if item.get("status") == "error" or not match:
            raise ValueError(f"{path}: {name} was not measured ({item.get('text', '')[:80]})")
        drops[name.split("/", 1)[1]] = float(match.group(1))
    if not drops:
        raise ValueError(f"{path}: the ir check measured no rail")
    return drops


def main():
    parser = argparse.ArgumentParser(description="Static drop of the top and its worst partition, added per rail.")
    parser.add_argument("--top", required=True, help="report.json of the top")
    parser.add_argument("--partitions", nargs="+", required=True, help="report.json of each partition")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT)
    parser.add_argument("--pending", help="file of open items to update")
    parser.add_argument("--key", default="ir-sum", help="key of this check's row")
    args = parser.parse_args()

    try:
        top = rail_drops(args.top)
        partitions = {path: rail_drops(path) for path in args.partitions}
        missing = [f"{rail} in {os.path.relpath(path)}" for path, drops in partitions.items()
                   for rail in top if rail not in drops]
        if missing:
            raise ValueError(f"no drop for {', '.join(missing)}")
    except (OSError, ValueError) as error:
        message = f"cannot check: {error}".replace(os.getcwd() + os.sep, "")
        print(f"  FAIL  {message}")
        if args.pending:
            pending.update(args.pending, args.key, message)
        return 2

    misses = []
    for rail in sorted(top):
        path, worst = max(((path, drops[rail]) for path, drops in partitions.items()), key=lambda entry: entry[1])
        total = top[rail] + worst
        met = total <= args.limit
        print(f"  {'pass' if met else 'MISS'}  {rail:<5} top {top[rail]:.3f}% + {os.path.relpath(path)} "
              f"{worst:.3f}% = {total:.3f}% (at most {args.limit:g}%)")
        if not met:
            misses.append(f"{rail} {total:.2f}% (top {top[rail]:.2f} + partition {worst:.2f})")

    if args.pending:
        reason = f"static drop over {args.limit:g}%: " + "; ".join(misses) if misses else None
        pending.update(args.pending, args.key, reason)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
