#!/usr/bin/env python3
"""Rows of the project's own checks in signoff/pending: one row a key, kept while the check misses."""
import argparse
import fcntl
import os
import sys

PENDING = "signoff/pending"


def record(key, passed, text, path=PENDING):
    """Writes or replaces the row of key on a miss, and removes it on a pass. The late change's checks
    set PENDING_KEY_PREFIX, so that their rows stand beside the frozen chip's."""
    key = os.environ.get("PENDING_KEY_PREFIX", "") + key
    if ":" in key or not key.strip():
        raise ValueError(f"pending key {key!r} must be a word without a colon")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)

    # Other checks and the sign-off run may update the file at the same time
    with open(path, "a+") as stream:
        fcntl.flock(stream, fcntl.LOCK_EX)
        stream.seek(0)
        rows = [row for row in stream.read().splitlines() if row.split(maxsplit=1)[:1] != [key]]
        if not passed:
            rows.append(f"{key:<24}  {' '.join(text.split())}")
        stream.seek(0)
        stream.truncate()
        stream.write("".join(row + "\n" for row in rows))
        if not rows:
            os.remove(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("key")
    parser.add_argument("text", nargs="?", default="")
    parser.add_argument("--pass", dest="passed", action="store_true", help="remove the row")
    parser.add_argument("--pending", default=PENDING)
    options = parser.parse_args()
    record(options.key, options.passed, options.text, options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
