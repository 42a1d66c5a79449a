#!/usr/bin/env python3
"""Worst setup and hold of each layout stage against sign-off, by mode and corner, as an rst table."""
import argparse
import json
import re
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ("func", "shift", "capture")
# A scene of the flow is the corner itself in the functional mode, MODE_CORNER in the test modes
SCENE = re.compile(r"^METRIC (\S+) (?:(shift|capture)_)?(slow|fast) setup (-?[\d.]+) hold (-?[\d.]+)$")
LAST = re.compile(r"^METRIC (\S+) timing (slow|fast) (func|shift|capture) setup (-?[\d.]+) gating_setup \S+ hold (-?[\d.]+) ")


def read_log(path, stages):
    """Figures by (stage, mode, corner, check) from the flow's log lines."""
    found = {}
    for line in open(path):
        line = line.rstrip("\n")
        scene = SCENE.match(line)
        if scene:
            label, mode, corner, setup, hold = scene.groups()
            label = stages.get(label)
            if label:
                found[label, mode or "func", corner, "setup"] = float(setup)
                found[label, mode or "func", corner, "hold"] = float(hold)
            continue
        last = LAST.match(line)
        if last:
            label, corner, mode, setup, hold = last.groups()
            label = stages.get(label + " timing")
            if label:
                found[label, mode, corner, "setup"] = float(setup)
                found[label, mode, corner, "hold"] = float(hold)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--database", action="append", required=True, nargs=3, metavar=("NAME", "REPORT", "LOGS"),
                        help="a database: its name, sign-off's report.json and its flow logs, joined by commas")
    parser.add_argument("--stage", action="append", required=True, nargs=2, metavar=("LABEL", "TITLE"),
                        help="a stage label of the log (LABEL timing for the last report) and its column title")
    parser.add_argument("--bound", type=float, default=0.050, help="ns; columns marked * are held to it")
    options = parser.parse_args()
    stages = {label: title for label, title in options.stage}
    failures = 0
    for name, report_path, logs in options.database:
        try:
            figures = json.load(open(report_path))["figures"]
            found = {}
            for path in logs.split(","):
                found.update(read_log(path, stages))
        except (OSError, ValueError, KeyError) as error:
            print(f"stage_timing: cannot run: {error}")
            return 1
        titles = [title for label, title in options.stage if any(key[0] == title for key in found)]
        print(f".. list-table:: {name}: worst slack in ns, each stage's difference from sign-off in ps")
        print("   :header-rows: 1\n")
        print("   * - Check\n     - Mode\n     - Corner\n     - Sign-off")
        for title in titles:
            print(f"     - {title}")
        for check in ("setup", "hold"):
            for mode in MODES:
                for corner, long_name in CORNERS.items():
                    key = f"{check}_slack_{mode}_{long_name}_ns"
                    if key not in figures:
                        print(f"stage_timing: cannot run: {report_path} has no {key}")
                        return 1
                    signoff = figures[key]
                    print(f"   * - {check}\n     - {mode}\n     - {corner}\n     - {signoff:+.4f}")
                    for title in titles:
                        value = found.get((title, mode, corner, check))
                        if value is None:
                            print("     - none")
                            continue
                        difference = (value - signoff) * 1000
                        bound = title.endswith("*")
                        if bound and abs(difference) > options.bound * 1000:
                            failures += 1
                        print(f"     - {value:+.4f} ({difference:+.1f}{' over the bound' if bound and abs(difference) > options.bound * 1000 else ''})")
        print()
    print(f"FIGURE stage_timing_over_bound {failures}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
