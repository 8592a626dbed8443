#!/usr/bin/env python3
# ============================================================================
# check_clock_ports.py : clock arrival at the port registers of a level
# ============================================================================
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pending

# Tree from a root gate to the port registers, in ps, by the module that the
# gate sits in. The specification, section 9.4 (Bank loop and root-gate
# enables), budgets about 100 ps for the walker, whose enable from
# seq_req_valid is the tightest. It states no figure for the other gates,
# nor any limit on the arrival or spread at the port registers.
GATE_LIMITS_PS = {"dcw_walker": 100.0}

NUMBER = r"-?[0-9]+(?:\.[0-9]+)?"
FIGURES = rf"min (?P<min>{NUMBER}) mean (?P<mean>{NUMBER}) max (?P<max>{NUMBER}) spread (?P<spread>{NUMBER})"
SCOPE = re.compile(r"^clock: scope (?P<scope>\S+) module (?P<module>\S+) ports (?P<ports>[0-9]+) "
                   r"registers (?P<registers>[0-9]+) inputs (?P<inputs>[0-9]+) outputs (?P<outputs>[0-9]+)$")
PORTS = re.compile(rf"^clock: ports (?P<scope>\S+) clock (?P<clock>\S+) registers (?P<registers>[0-9]+) {FIGURES}$")
GATE = re.compile(rf"^clock: gate (?P<scope>\S+) (?P<gate>\S+) registers (?P<registers>[0-9]+) "
                  rf"outside (?P<outside>[0-9]+)(?: {FIGURES})?$")
CANNOT = re.compile(r"^clock: (cannot run.*)$")
DONE = "clock: done"
ERROR = re.compile(r"^(Error|\[ERROR)")
SESSION = re.compile(r"^(?P<mode>[a-z]+)_(?P<corner>[A-Z]+)\.log$")


def figures(match):
    return {name: float(match.group(name)) for name in ("min", "mean", "max", "spread") if match.group(name)}


def read_session(path):
    """Scopes, port figures and gate figures from the log of one session."""
    if not os.path.isfile(path):
        raise ValueError(f"no log {path}")
    name = os.path.basename(path)
    scopes, ports, gates = {}, {}, {}
    finished = False
    for number, line in enumerate(open(path, errors="replace"), start=1):
        line = line.rstrip()
        refused = CANNOT.match(line)
        if refused:
            raise ValueError(f"{name}: {refused.group(1)}")
        if ERROR.match(line):
            raise ValueError(f"{name}: the timer stopped, {line.strip()}")
        if not line.startswith("clock:"):
            continue
        if finished:
            raise ValueError(f"{name}, line {number}: output after the end of the session")
        scope, port, gate = SCOPE.match(line), PORTS.match(line), GATE.match(line)
        if line == DONE:
            finished = True
        elif scope:
            scopes[scope.group("scope")] = {key: scope.group(key) for key in ("module",)} | \
                {key: int(scope.group(key)) for key in ("ports", "registers", "inputs", "outputs")}
        elif port:
            ports[(port.group("scope"), port.group("clock"))] = figures(port) | {"registers": int(port.group("registers"))}
        elif gate:
            gates[gate.group("scope")] = figures(gate) | {"gate": gate.group("gate"),
                                                           "registers": int(gate.group("registers")),
                                                           "outside": int(gate.group("outside"))}
        else:
            raise ValueError(f"{name}, line {number}: cannot parse '{line}'")
    if not finished:
        raise ValueError(f"{name}: the session did not finish, see {path}")
    return scopes, ports, gates


def judge(corner, session, expected_scopes, own_scope, clocks):
    """Printed rows, faults that stop the check, and misses of a limit."""
    scopes, ports, gates = session
    faults, misses = [], []

    for scope in expected_scopes:
        if scope not in scopes:
            faults.append(f"{corner}: no figures for {scope}")
        elif scopes[scope]["registers"] == 0:
            faults.append(f"{corner}: no port registers found in {scope}")
        if scope not in gates:
            faults.append(f"{corner}: no root gate figures for {scope}")
    for clock in clocks:
        if ports.get((own_scope, clock), {}).get("registers", 0) == 0:
            faults.append(f"{corner}: no port registers of {clock} in {own_scope}")

    # port registers by clock
    for (scope, clock), row in sorted(ports.items()):
        print(f"  {corner}  {scope:<10} {clock:<9} {row['registers']:5d} port registers  "
              f"min {row['min']:6.1f}  mean {row['mean']:6.1f}  max {row['max']:6.1f}  "
              f"spread {row['spread']:5.1f} ps  (no limit stated)")

    # root gate to the port registers behind it
    for scope, row in sorted(gates.items()):
        module = scopes.get(scope, {}).get("module", "?")
        if row["registers"] == 0:
            faults.append(f"{corner}: no port register behind the root gate of {scope}")
            print(f"  {corner}  {scope:<10} root gate {row['gate']}: no port register behind it")
            continue
        limit = GATE_LIMITS_PS.get(module)
        if limit is None:
            state = "(no limit stated)"
        elif row["max"] <= limit:
            state = f"pass, budget {limit:.0f}"
        else:
            state = f"MISS, budget {limit:.0f}"
            misses.append(f"{scope} root gate to port registers {row['max']:.1f} ps at {corner} (budget {limit:.0f})")
        print(f"  {corner}  {scope:<10} root gate {row['registers']:5d} port registers  "
              f"min {row['min']:6.1f}  mean {row['mean']:6.1f}  max {row['max']:6.1f} ps  {state}  ({row['gate']})")
    return faults, misses


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at the port registers of a level, by mode and corner.")
    parser.add_argument("level", help="level whose own ports are checked")
    parser.add_argument("logs", nargs="+", help="MODE_CORNER.log of each session")
    parser.add_argument("--scopes", nargs="+", default=[], help="partition instances measured besides the level")
    parser.add_argument("--clocks", nargs="+", default=["clk"], help="clocks that must reach the level's port registers")
    parser.add_argument("--pending", help="file of open items to update")
    parser.add_argument("--key", help="key of this check's row, clock-ports-LEVEL by default")
    args = parser.parse_args()
    key = args.key or f"clock-ports-{args.level}"
    expected_scopes = [args.level] + args.scopes

    faults, misses, summary = [], [], []
    for path in args.logs:
        session = SESSION.match(os.path.basename(path))
        if not session:
            faults.append(f"log name {path} is not MODE_CORNER.log")
            continue
        corner = f"{session.group('mode')} {session.group('corner')}"
        try:
            figures_read = read_session(path)
        except (OSError, ValueError) as error:
            faults.append(str(error))
            continue
        session_faults, session_misses = judge(corner, figures_read, expected_scopes, args.level, args.clocks)
        faults += session_faults
        misses += session_misses
        scopes, ports, gates = figures_read
        own = [row for (scope, clock), row in ports.items() if scope == args.level]
        behind = [row["max"] for row in gates.values() if row["registers"]]
        if own and behind:
            count = sum(row["registers"] for row in own)
            spread = max(row["spread"] for row in own)
            summary.append(f"{corner} {count} port registers, spread {spread:.1f} ps, "
                           f"root gate to port registers at most {max(behind):.1f} ps")

    if faults:
        message = "cannot check, " + "; ".join(faults[:3]).replace(os.getcwd() + os.sep, "")
        print(f"FAIL  clock ports {args.level}: {message}")
        if args.pending:
            pending.update(args.pending, key, message)
        return 2
    if misses:
        message = "; ".join(misses)
        print(f"FAIL  clock ports {args.level}: {message}")
        if args.pending:
            pending.update(args.pending, key, message)
        return 1
    print(f"pass  clock ports {args.level}: {'; '.join(summary)}")
    if args.pending:
        pending.update(args.pending, key)
    return 0


if __name__ == "__main__":
    sys.exit(main())
