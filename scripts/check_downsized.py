#!/usr/bin/env python3
"""Sign-off setup slack of every endpoint behind a cell that the global-route stage made smaller."""
import argparse
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

NAME = "downsize_floor"


def read_downsized(path):
    cells = []
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames != ["cell", "from", "to", "endpoint", "slack_ns"]:
            raise ValueError(f"{path}: unexpected header {rows.fieldnames}")
        for number, row in enumerate(rows, start=2):
            if not row["cell"] or not row["endpoint"]:
                raise ValueError(f"{path}:{number}: a row without cell or endpoint")
            cells.append(row)
    return cells


def read_signoff(path):
    """Worst setup slack of each endpoint over the modes, from scripts/endpoint_slacks.tcl."""
    slacks = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or "slack_ns" not in rows.fieldnames:
            raise ValueError(f"{path}: no slack table header")
        for number, row in enumerate(rows, start=2):
            if row["check"] != "setup":
                continue
            try:
                slack = float(row["slack_ns"])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable slack {row['slack_ns']!r}") from None
            slacks[row["endpoint"]] = min(slack, slacks.get(row["endpoint"], slack))
    if not slacks:
        raise ValueError(f"{path}: no setup slack")
    return slacks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--downsized", required=True, help="the global-route stage's list of resized cells")
    parser.add_argument("--slacks", required=True, help="sign-off parasitics timed at the slow corner, per endpoint")
    parser.add_argument("--settings", required=True, help="flow settings that hold downsize_floor_ns")
    parser.add_argument("--log", required=True, help="log of each endpoint's slack")
    parser.add_argument("--pending", help="pending list that gets a row under the key downsize_floor on a miss")
    options = parser.parse_args()
    try:
        found = re.search(r"^set downsize_floor_ns ([0-9.]+)$", open(options.settings).read(), re.M)
        if not found:
            raise ValueError(f"{options.settings}: no downsize_floor_ns")
        options.floor = float(found[1])
        cells = read_downsized(options.downsized)
        slacks = read_signoff(options.slacks)
    except (OSError, ValueError) as error:
        return verdict(options, 1, f"cannot run: {error}")

    endpoints = {}
    for cell in cells:
        if cell["endpoint"] == "none":
            continue
        endpoints.setdefault(cell["endpoint"], []).append(cell)
    missing = [name for name in endpoints if name not in slacks]
    if missing:
        return verdict(options, 1, f"cannot run: {len(missing)} endpoints have no sign-off slack, such as {missing[0]}")

    below = []
    with open(options.log, "w") as log:
        log.write("endpoint\tsignoff_slack_ns\tglobal_route_slack_ns\tcells\n")
        for name in sorted(endpoints, key=lambda item: slacks[item]):
            stage = min(float(cell["slack_ns"]) for cell in endpoints[name])
            cell_list = ",".join(f"{cell['cell']}:{cell['from']}>{cell['to']}" for cell in endpoints[name])
            log.write(f"{name}\t{slacks[name]:.4f}\t{stage:.4f}\t{cell_list}\n")
            if slacks[name] < options.floor:
                below.append(name)
    worst = min(endpoints, key=lambda item: slacks[item])
    print(f"FIGURE downsized_cells {len(cells)}")
    print(f"FIGURE downsized_endpoints {len(endpoints)}")
    print(f"FIGURE downsized_worst_slack_ns {slacks[worst]:.4f}")
    if below:
        return verdict(options, 1, f"FAIL {len(below)} endpoints under {options.floor} ns, worst {worst} at {slacks[worst]:.4f} ns")
    return verdict(options, 0, f"PASS {len(endpoints)} endpoints of {len(cells)} downsized cells at {slacks[worst]:.4f} ns or more, "
                               f"floor {options.floor} ns, log in {options.log}")


def verdict(options, status, text):
    print(f"{NAME}: {text}")
    if options.pending:
        record(NAME, status == 0, text, options.pending)
    return status


if __name__ == "__main__":
    sys.exit(main())
