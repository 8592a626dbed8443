#!/usr/bin/env python3
# ============================================================================
# pending.py : rows of the project's own checks in signoff/pending
# ============================================================================
import fcntl
import os
import sys

KEY_WIDTH = 28


def update(path, key, reason=None):
    """Set the row under key to reason, or remove it when reason is None."""
    if ":" in key or not key or " " in key:
        raise ValueError(f"pending key '{key}' must be one word without a colon")
    if reason is None and not os.path.exists(path):
        return
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)

    # Other checks may update the file at the same time, so the whole
    # read and rewrite happens under one lock.
    with open(path, "a+") as handle:
        fcntl.flock(handle, fcntl.LOCK_EX)
        handle.seek(0)
        rows = [line.rstrip("\n") for line in handle if line.strip()]
        kept = [row for row in rows if row.split(None, 1)[0] != key]
        if reason is not None:
            reason = " ".join(reason.split())
            kept.append(f"{key:<{KEY_WIDTH - 1}} {reason}")
        if kept != rows:
            handle.seek(0)
            handle.truncate()
            handle.write("".join(row + "\n" for row in kept))
        fcntl.flock(handle, fcntl.LOCK_UN)
    if reason is None and os.path.getsize(path) == 0:
        os.remove(path)


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: pending.py FILE KEY [REASON]  (no REASON removes the row)", file=sys.stderr)
        return 2
    update(sys.argv[1], sys.argv[2], sys.argv[3] if len(sys.argv) == 4 else None)
    return 0


if __name__ == "__main__":
    sys.exit(main())
