#!/usr/bin/env python3
# ============================================================================
# check_idle_power.py : standard-cell idle power against the workload's
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

LIMIT_PCT      = 15.0
IDLE_MIN_CYCLES = 2000
ANNOTATED_MIN  = 0.95
LEVELS         = ("top", "u_walker", "u_bank0", "u_bank1", "u_bank2", "u_bank3")
WINDOW_FIGURES = ("idle_start_ns", "idle_end_ns", "busy_start_ns", "busy_end_ns")

FIGURE    = re.compile(r"^FIGURE (\w+) (-?[0-9.]+)\s*$")
TIMESCALE = re.compile(r"\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end", re.S)
SECONDS   = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
NUMBER    = r"([0-9.]+(?:[eE][-+]?[0-9]+)?)"
WINDOW    = re.compile(r"^power: window (\w+) ([0-9]+) ([0-9]+)\s*$")
ANNOTATED = re.compile(r"^power: annotated ([0-9]+) of ([0-9]+) pins\s*$")
DESIGN    = re.compile(rf"^power: design {NUMBER} {NUMBER} {NUMBER} {NUMBER}\s*$")
LEVEL     = re.compile(rf"^power: level (\w+)\s+(cells|sram)\s+([0-9]+) {NUMBER} {NUMBER} {NUMBER} {NUMBER}\s*$")
CANNOT    = re.compile(r"^power: cannot run, (.*)$")


class CannotCheck(Exception):
    pass


# ============================================================================
# Simulation logs and the dump
# ============================================================================
def read_run(path, what):
    """FIGURE values of a testbench run that passed."""
    if not os.path.isfile(path):
        raise CannotCheck(f"no log of the {what} run {path}")
    figures = {}
    verdict = None
    for line in open(path, errors="replace"):
        line = line.rstrip()
        match = FIGURE.match(line)
        if match:
            figures[match.group(1)] = float(match.group(2))
        elif line.startswith("BENCH PASS") or line.startswith("BENCH FAIL"):
            verdict = line
    if verdict != "BENCH PASS":
        raise CannotCheck(f"the {what} run did not pass ({verdict or 'no verdict'}), see {path}")
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise CannotCheck(f"the {what} run printed no {', '.join(missing)}, see {path}")
    return figures


def dump_step(path):
    """Length of one step of the dump in ns."""
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise CannotCheck(f"no dump {path}")
    with open(path, errors="replace") as stream:
        header = stream.read(4096)
    match = TIMESCALE.search(header)
    if not match:
        raise CannotCheck(f"no timescale in the header of {path}")
    return int(match.group(1)) * SECONDS[match.group(2)] * 1e9


def span(args):
    """Dump span around both windows of the RTL run, in ns."""
    figures = read_run(args.log, "RTL workload")
    first = min(figures[name] for name in WINDOW_FIGURES) - args.margin
    last = max(figures[name] for name in WINDOW_FIGURES) + args.margin
    print(f"{max(first, 0.0):.1f} {last:.1f}")


def windows(args):
    """Each window of the netlist run in dump steps, for the timer."""
    figures = read_run(args.log, "netlist workload")
    for name in ("dump_start_ns", "dump_end_ns"):
        if name not in figures:
            raise CannotCheck(f"the netlist run printed no {name}, so nothing was dumped, see {args.log}")
    step = dump_step(args.vcd)
    for window in ("idle", "busy"):
        start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
        if end <= start:
            raise CannotCheck(f"the {window} window ends at {end:.1f} ns, before it starts at {start:.1f} ns")
        if start < figures["dump_start_ns"] or end > figures["dump_end_ns"]:
            raise CannotCheck(f"the {window} window {start:.1f} to {end:.1f} ns lies outside the dump "
                              f"{figures['dump_start_ns']:.1f} to {figures['dump_end_ns']:.1f} ns")
        print(f"{window} {round(start / step)} {round(end / step)}")


# ============================================================================
# Timer logs
# ============================================================================
def read_power(path, window):
    """Window, annotation and power per level and kind from one session."""
    if not os.path.isfile(path):
        raise CannotCheck(f"no power log {path}")
    result = {"levels": {}}
    for line in open(path, errors="replace"):
        line = line.rstrip()
        refused = CANNOT.match(line)
        if refused:
            raise CannotCheck(f"the timer of the {window} window stopped, {refused.group(1)}")
        for pattern, key in ((WINDOW, "window"), (ANNOTATED, "annotated"), (DESIGN, "design")):
            match = pattern.match(line)
            if match:
                result[key] = match.groups()
        match = LEVEL.match(line)
        if match:
            level, kind = match.group(1), match.group(2)
            result["levels"][(level, kind)] = [float(value) for value in match.groups()[3:]]
    for key in ("window", "annotated", "design"):
        if key not in result:
            raise CannotCheck(f"{os.path.basename(path)}: no {key} line, see {path}")
    if result["window"][0] != window:
        raise CannotCheck(f"{os.path.basename(path)} holds the {result['window'][0]} window, not the {window} one")
    missing = [level for level in LEVELS if (level, "cells") not in result["levels"]]
    if missing:
        raise CannotCheck(f"{os.path.basename(path)}: no cell power of {', '.join(missing)}")

    # The level sums must add up to the design's own total, so that no cell
    # is left out or counted twice.
    design = float(result["design"][3])
    summed = sum(values[3] for values in result["levels"].values())
    if design <= 0 or abs(summed - design) > 1e-3 * design:
        raise CannotCheck(f"{os.path.basename(path)}: levels add up to {summed:.4e} W, the design to {design:.4e} W")
    return result


def cell_power(result, level=None, part=3):
    """Standard-cell power in W, of one level or of all, SRAM macros left out."""
    return sum(values[part] for (name, kind), values in result["levels"].items()
               if kind == "cells" and (level is None or name == level))


def sram_power(result):
    return sum(values[3] for (name, kind), values in result["levels"].items() if kind == "sram")


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def judge(args):
    """Ratio of idle to busy standard-cell power against the limit."""
    figures = read_run(args.log, "netlist workload")
    idle = read_power(args.idle, "idle")
    busy = read_power(args.busy, "busy")

    # power table
    print(f"  power in mW at {args.corner}, standard cells per level, SRAM macros apart")
    print(f"  {'window':<8}{'top':>9}{'walker':>9}{'bank0':>9}{'bank1':>9}{'bank2':>9}{'bank3':>9}"
          f"{'cells':>9}{'srams':>9}{'total':>9}")
    for name, result in (("idle", idle), ("busy", busy)):
        row = "".join(f"{milliwatts(cell_power(result, level)):>9}" for level in LEVELS)
        print(f"  {name:<8}{row}{milliwatts(cell_power(result)):>9}{milliwatts(sram_power(result)):>9}"
              f"{milliwatts(float(result['design'][3])):>9}")

    # annotation
    shares = {}
    for name, result in (("idle", idle), ("busy", busy)):
        dumped, pins = (int(value) for value in result["annotated"])
        shares[name] = dumped / pins if pins else 0.0
        print(f"  {name} window {figures[f'{name}_start_ns']:.1f} to {figures[f'{name}_end_ns']:.1f} ns, "
              f"{dumped} of {pins} pins annotated from the dump ({100 * shares[name]:.1f}%)")

    misses = []
    for name, share in shares.items():
        if share < ANNOTATED_MIN:
            misses.append(f"{name} window has {100 * share:.1f}% of pins annotated from the dump "
                          f"(at least {100 * ANNOTATED_MIN:.0f}%)")
    idle_cycles = (figures["idle_end_ns"] - figures["idle_start_ns"]) / args.period_ns
    if idle_cycles < IDLE_MIN_CYCLES - 0.5:
        misses.append(f"idle window {idle_cycles:.0f} cycles (at least {IDLE_MIN_CYCLES})")
    overlap = min(figures["idle_end_ns"], figures["busy_end_ns"]) - max(figures["idle_start_ns"], figures["busy_start_ns"])
    if overlap > 0:
        misses.append(f"idle and busy windows overlap by {overlap:.1f} ns")

    # A dump without toggles gives leakage alone, so dynamic power of zero
    # in either window means that no activity was read.
    for name, result in (("idle", idle), ("busy", busy)):
        if cell_power(result, part=0) + cell_power(result, part=1) <= 0:
            misses.append(f"no dynamic power in the {name} window, so no activity was read")

    idle_cells, busy_cells = cell_power(idle), cell_power(busy)
    if busy_cells <= 0:
        raise CannotCheck("no standard-cell power in the busy window")
    ratio = 100 * idle_cells / busy_cells
    judged = "over" if ratio > LIMIT_PCT else "at most"
    figure = (f"ratio {ratio:.2f}% {judged} {LIMIT_PCT:.0f}%, standard cells {milliwatts(idle_cells)} mW idle, "
              f"{milliwatts(busy_cells)} mW busy, {args.corner} corner")

    if ratio > LIMIT_PCT or misses:
        reason = "; ".join([figure] + misses)
        print(f"FAIL  idle power: {reason}")
        if args.pending:
            pending.update(args.pending, args.key, reason)
        return 1
    print(f"pass  idle power: {figure}, {100 * min(shares.values()):.1f}% of pins annotated")
    if args.pending:
        pending.update(args.pending, args.key)
    return 0


# ============================================================================
# Command line
# ============================================================================
def main():
    parser = argparse.ArgumentParser(description="Standard-cell idle power against the sustained workload's.")
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("span", help="dump span in ns from the RTL run")
    command.add_argument("log")
    command.add_argument("--margin", type=float, default=100.0, help="ns before and after the windows")

    command = commands.add_parser("windows", help="each window in dump steps from the netlist run")
    command.add_argument("log")
    command.add_argument("vcd")

    command = commands.add_parser("judge", help="ratio of the two windows against the limit")
    command.add_argument("log", help="log of the netlist run")
    command.add_argument("--idle", required=True, help="timer log of the idle window")
    command.add_argument("--busy", required=True, help="timer log of the busy window")
    command.add_argument("--corner", default="TT")
    command.add_argument("--period-ns", type=float, default=1.0, help="clock period of the run")
    command.add_argument("--pending", help="file of open items to update")
    command.add_argument("--key", default="idle-power", help="key of this check's row")
    args = parser.parse_args()

    try:
        if args.command == "span":
            span(args)
        elif args.command == "windows":
            windows(args)
        else:
            return judge(args)
    except (OSError, ValueError, CannotCheck) as error:
        message = f"cannot run, {error}".replace(os.getcwd() + os.sep, "")
        if args.command != "judge":
            print(message)
            return 2
        print(f"FAIL  idle power: {message}")
        if args.pending:
            pending.update(args.pending, args.key, message)
        return 2
    return 0


if __name__ == "__main__":
    sys.exit(main())
