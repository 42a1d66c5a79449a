#!/usr/bin/env python3
"""Parts of the hold repair margin, from per-endpoint slack tables of one layout and its changes."""
import argparse
import csv
import math
import sys

# Endpoints under this sign-off hold slack decide a part, since a repair to the margin leaves them
# there; the others have slack to lose
NEAR_NS = 0.25
MODES = ("func", "shift", "capture")


def read_table(path, corner):
    """Hold slack by (mode, endpoint). Tables of a flow session name scenes, sign-off tables name modes."""
    slacks = {}
    with open(path, newline="") as stream:
        rows = csv.DictReader(stream, delimiter="\t")
        if rows.fieldnames is None or "slack_ns" not in rows.fieldnames or "endpoint" not in rows.fieldnames:
            raise ValueError(f"{path}: no slack table header")
        for number, row in enumerate(rows, start=2):
            if row["check"] not in ("hold", "setup"):
                raise ValueError(f"{path}:{number}: unknown check {row['check']!r}")
            if row["check"] != "hold":
                continue
            if "mode" in row:
                mode = row["mode"]
            else:
                scene = row["scene"]
                mode = "func" if scene in ("slow", "fast") else scene.rsplit("_", 1)[0]
                if scene.rsplit("_", 1)[-1] != corner:
                    continue
            if mode not in MODES:
                raise ValueError(f"{path}:{number}: unknown mode {mode!r}")
            try:
                slack = float(row["slack_ns"])
            except ValueError:
                raise ValueError(f"{path}:{number}: unreadable slack {row['slack_ns']!r}") from None
            key = (mode, row["endpoint"])
            slacks[key] = min(slack, slacks.get(key, math.inf))
    if not slacks:
        raise ValueError(f"{path}: no hold slack of the {corner} corner")
    return slacks


def part(reference, seen, other, label):
    """Largest amount by which `other` reads hold better than `seen` on endpoints near the margin at sign-off."""
    worst = (0.0, None)
    compared = 0
    for key, slack in reference.items():
        if slack >= NEAR_NS or key not in seen or key not in other:
            continue
        compared += 1
        difference = other[key] - seen[key]
        if difference > worst[0]:
            worst = (difference, key)
    if compared == 0:
        return None
    where = f"{worst[1][1]} ({worst[1][0]})" if worst[1] else "none"
    return worst[0], compared, where


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", choices=("slow", "fast"), required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's view of the frozen layout")
    parser.add_argument("--route", required=True, help="the flow's view of the final wires")
    parser.add_argument("--repair", required=True, help="the routed repair's own view after it")
    parser.add_argument("--kit", required=True, help="sign-off's wires with the kit's newer Liberty")
    parser.add_argument("--change", action="append", default=[],
                        help="BASE,CHANGE: sign-off's view of a frozen layout and of a change made on it")
    options = parser.parse_args()
    try:
        signoff = read_table(options.signoff, options.corner)
        parts = [
            ("flow to sign-off after routing", part(signoff, signoff, read_table(options.route, options.corner), "route")),
            ("routed repair to final routes",
             part(signoff, read_table(options.route, options.corner), read_table(options.repair, options.corner), "repair")),
            ("kit's newer Liberty, early paths", part(signoff, read_table(options.kit, options.corner), signoff, "kit")),
        ]
        if not options.change:
            raise ValueError("no change table given")
        changes = [part(read_table(base, options.corner), read_table(path, options.corner), read_table(base, options.corner), path)
                   for base, path in (item.split(",", 1) for item in options.change)]
        parts.append(("frozen endpoints lost to the changes",
                      None if None in changes else max(changes, key=lambda item: item[0])))
    except (OSError, ValueError, KeyError) as error:
        print(f"hold_margin: cannot run: {error}")
        return 1
    if any(result is None for _, result in parts):
        print(f"PART {options.corner}: no endpoint under {NEAR_NS} ns at sign-off, so this corner does not bind")
        print(f"FIGURE hold_margin_{options.corner}_ns none")
        return 0
    total = 0.0
    for name, (value, compared, where) in parts:
        print(f"PART {options.corner} {name}: {value:.4f} ns over {compared} endpoints, at {where}")
        total += value
    print(f"FIGURE hold_margin_{options.corner}_ns {total:.4f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
