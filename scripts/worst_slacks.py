#!/usr/bin/env python3
"""Worst setup and hold slack by mode from a per-endpoint slack table of scripts/endpoint_slacks.tcl."""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table")
    parser.add_argument("--label", default="")
    options = parser.parse_args()
    worst = {}
    try:
        with open(options.table, newline="") as stream:
            rows = csv.DictReader(stream, delimiter="\t")
            if rows.fieldnames != ["mode", "check", "endpoint", "slack_ns"]:
                raise ValueError(f"unexpected header {rows.fieldnames}")
            for number, row in enumerate(rows, start=2):
                key = (row["mode"], row["check"])
                try:
                    slack = float(row["slack_ns"])
                except ValueError:
                    raise ValueError(f"line {number}: unreadable slack {row['slack_ns']!r}") from None
                if key not in worst or slack < worst[key][0]:
                    worst[key] = (slack, row["endpoint"])
    except (OSError, ValueError) as error:
        print(f"worst_slacks: cannot run: {options.table}: {error}")
        return 1
    if {mode for mode, _ in worst} != {"func", "shift", "capture"}:
        print(f"worst_slacks: cannot run: {options.table} lacks a mode")
        return 1
    for (mode, check), (slack, endpoint) in sorted(worst.items()):
        print(f"FIGURE {options.label} {mode} {check} {slack:+.4f} ns at {endpoint}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
