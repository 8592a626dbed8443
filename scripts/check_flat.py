#!/usr/bin/env python3
# ============================================================================
# check_flat.py : flat setup and hold slack of a level
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

# Setup is signed off at SS alone, hold at SS and FF.
SETUP_CORNERS = ("SS",)
HOLD_CORNERS  = ("SS", "FF")

FIGURE = re.compile(r"^flat: (setup|hold) (-?[0-9.]+|INF|-INF)\s*$")
CANNOT = re.compile(r"^flat: (cannot run.*)$")
SESSION = re.compile(r"^(?P<mode>[a-z]+)_(?P<corner>[A-Z]+)\.log$")


def read_session(path):
    """Setup and hold slack in ps from the log of one session."""
    if not os.path.isfile(path):
        raise ValueError(f"no log {path}")
    figures = {}
    for line in open(path, errors="replace"):
        line = line.rstrip()
        refused = CANNOT.match(line)
        if refused:
            raise ValueError(f"{os.path.basename(path)}: {refused.group(1)}")
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2).replace("INF", "inf"))
    if set(figures) != {"setup", "hold"}:
        raise ValueError(f"{os.path.basename(path)}: no slack reported, see {path}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold slack of a level at each mode and corner.")
    parser.add_argument("logs", nargs="+", help="MODE_CORNER.log of each session")
    parser.add_argument("--pending", help="file of open items to update")
    parser.add_argument("--key", default="flat-timing", help="key of this check's row")
    args = parser.parse_args()

    misses = []
    try:
        for path in args.logs:
            session = SESSION.match(os.path.basename(path))
            if not session:
                raise ValueError(f"log name {path} is not MODE_CORNER.log")
            mode, corner = session.group("mode"), session.group("corner")
            figures = read_session(path)
            for kind, corners in (("setup", SETUP_CORNERS), ("hold", HOLD_CORNERS)):
                checked = corner in corners
                met = figures[kind] >= 0 or not checked
                state = "pass" if met and checked else ("MISS" if not met else "    ")
                print(f"  {state}  {mode:<6} {corner}  {kind:<5} {figures[kind]:8.1f} ps")
                if not met:
                    misses.append(f"{kind} {mode} {corner} {figures[kind]:.1f} ps")
    except (OSError, ValueError) as error:
        message = f"cannot check: {error}".replace(os.getcwd() + os.sep, "")
        print(f"  FAIL  {message}")
        if args.pending:
            pending.update(args.pending, args.key, message)
        return 2

    if misses:
        print(f"  MISS  flat timing: {'; '.join(misses)}")
        if args.pending:
            pending.update(args.pending, args.key, "flat slack " + "; ".join(misses))
        return 1
    print("  pass  flat timing: no negative setup at SS, no negative hold at SS or FF")
    if args.pending:
        pending.update(args.pending, args.key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
