#!/usr/bin/env python3
"""Write the verdict lines of sign-off logs as a short excerpt.

usage: signoff_excerpt.py HOW LEVEL=LOG... > runs/excerpts/NAME-signoff.txt

Each LOG is the log that make signoff-LEVEL writes (build/signoff/LEVEL.log).
HOW says where and how the runs were made; it goes into the first line. For
each level in turn, the excerpt keeps each check's verdict line and the
final verdict, and leaves out the notes and the figures. In a clone with no locked limits beside it,
the lock check's reason names a folder outside the project, so that reason
is reworded and marked as such. A log with no final verdict line is an
error.
"""
import re
import sys

VERDICT = re.compile(r"^(PASS|FAIL|OPEN|N/A)\s+\S+\s")
FINAL = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR)\b")
LOCK_NA = re.compile(r"^N/A\s+lock\s+")


def excerpt(log: str) -> list:
    kept = []
    final = None
    with open(log, encoding="utf-8") as source:
        for line in source:
            line = line.rstrip("\n")
            if FINAL.match(line):
                final = line
            elif LOCK_NA.match(line):
                kept.append("N/A   lock         [reason reworded here] the clone has no "
                            "locked limits beside it, so nothing was compared")
            elif VERDICT.match(line):
                kept.append(line)
    if final is None:
        raise ValueError(f"{log}: no final SIGNOFF line")
    return kept + [final]


def main() -> int:
    if len(sys.argv) < 3 or any("=" not in pair for pair in sys.argv[2:]):
        sys.stderr.write(__doc__)
        return 2
    how = sys.argv[1]
    sections = []
    try:
        for pair in sys.argv[2:]:
            level, log = pair.split("=", 1)
            sections.append((level, excerpt(log)))
    except (OSError, ValueError) as error:
        sys.stderr.write(f"{error}\n")
        return 1
    print(f"{how}, verdict lines (written by scripts/signoff_excerpt.py from the runs' logs)")
    for level, lines in sections:
        print()
        print(f"== {level}")
        for line in lines:
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
