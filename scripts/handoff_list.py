#!/usr/bin/env python3
# ============================================================================
# handoff_list.py : manifest of one hand-off folder
# ============================================================================
import argparse
import csv
import hashlib
import os
import re
import subprocess
import sys

MANIFEST = "MANIFEST.csv"
SPEF_DESIGN = re.compile(r'^\*DESIGN\s+"([^"]+)"')
SPEF_NAME = re.compile(r"^(.+)_(SS|TT|FF)\.spef$")
SDC_DESIGN = re.compile(r"^current_design\s+(\S+)")
SDC_NAME = re.compile(r"^(.+)_(SS|TT|FF)\.(func|shift)\.sdc$")
SDC_SOURCE = re.compile(r"^\s*source\s")
DEF_DESIGN = re.compile(r"^DESIGN\s+(\S+)\s*;")
DEF_NAME = re.compile(r"^(.+)\.def$")


class HandoffError(Exception):
    pass


def source_commit(root):
    """HEAD of the checkout, with ' dirty' when anything is uncommitted."""
    try:
        head = subprocess.run(["git", "-C", root, "rev-parse", "HEAD"], check=True,
                              capture_output=True, text=True).stdout.strip()
        status = subprocess.run(["git", "-C", root, "status", "--porcelain"], check=True,
                                capture_output=True, text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise HandoffError(f"cannot read the commit of {root}: {error}")
    return f"{head} dirty" if status.strip() else head


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def spef_design(path):
    with open(path, errors="replace") as stream:
        for _ in range(20):
            match = SPEF_DESIGN.match(stream.readline())
            if match:
                return match.group(1)
    return None


def sdc_faults(path, level):
    """A plain SDC names its level and sources no procedures."""
    design = None
    faults = []
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            match = SDC_DESIGN.match(line)
            if match and design is None:
                design = match.group(1)
            if SDC_SOURCE.match(line):
                faults.append(f"sources a file in line {number}")
    if design != level:
        faults.insert(0, f"describes {design or 'no design'}, not {level}")
    return faults


def def_design(path):
    with open(path, errors="replace") as stream:
        for _ in range(40):
            match = DEF_DESIGN.match(stream.readline())
            if match:
                return match.group(1)
    return None


def check_files(folder, expected):
    """Relative paths of the folder's files, which must be exactly those expected."""
    found = set()
    for parent, _, names in os.walk(folder):
        for name in names:
            relative = os.path.relpath(os.path.join(parent, name), folder)
            if relative != MANIFEST:
                found.add(relative)

    faults = [f"missing {path}" for path in sorted(set(expected) - found)]
    faults += [f"not expected {path}" for path in sorted(found - set(expected))]
    for path in sorted(found & set(expected)):
        full = os.path.join(folder, path)
        if os.path.getsize(full) == 0:
            faults.append(f"empty {path}")
            continue

        # A SPEF must describe the level that its name gives.
        name = os.path.basename(path)
        match = SPEF_NAME.match(name)
        if match:
            design = spef_design(full)
            if design != match.group(1):
                faults.append(f"{path} describes {design or 'no design'}, not {match.group(1)}")

        # A plain SDC and a DEF must do so too.
        match = SDC_NAME.match(name)
        if match:
            faults += [f"{path} {fault}" for fault in sdc_faults(full, match.group(1))]
        match = DEF_NAME.match(name)
        if match:
            design = def_design(full)
            if design != match.group(1):
                faults.append(f"{path} describes {design or 'no design'}, not {match.group(1)}")
    if faults:
        raise HandoffError("; ".join(faults))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description="Check a hand-off folder and write its manifest.")
    parser.add_argument("folder")
    parser.add_argument("--root", required=True, help="checkout the folder is built from")
    parser.add_argument("--expect", nargs="+", required=True, help="every file the folder must hold")
    args = parser.parse_args()

    try:
        if not os.path.isdir(args.folder):
            raise HandoffError(f"no folder {args.folder}")
        commit = source_commit(args.root)
        files = check_files(args.folder, args.expect)
    except (OSError, HandoffError) as error:
        print(f"FAIL  handoff {os.path.basename(os.path.normpath(args.folder))}: {error}")
        return 1

    total = 0
    with open(os.path.join(args.folder, MANIFEST), "w", newline="") as stream:
        table = csv.writer(stream, lineterminator="\n")
        table.writerow(["path", "bytes", "sha256", "commit"])
        for path in files:
            full = os.path.join(args.folder, path)
            size = os.path.getsize(full)
            total += size
            table.writerow([path, size, sha256(full), commit])

    print(f"pass  handoff {os.path.basename(os.path.normpath(args.folder))}: "
          f"{len(files)} files, {total / 1e6:.1f} MB, commit {commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
