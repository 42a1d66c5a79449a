#!/usr/bin/env python3
"""Logic cells of the synthesized netlist against the planned size, buffers and ties aside."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "cell_count"
# Planned size at the frozen event table depth, and the band around it. The band is narrower than one
# table entry's worth of cells, so that a change of depth fails the check.
PLANNED = 29242
TOLERANCE_PCT = 0.5
COUNTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_count.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--planned", type=int, default=PLANNED)
    parser.add_argument("--tolerance", type=float, default=TOLERANCE_PCT, help="band around the planned size, in percent")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    if not os.path.isfile(options.netlist):
        return miss(f"cannot run, missing {options.netlist}")
    done = subprocess.run([sys.executable, COUNTER, options.netlist], capture_output=True, text=True)
    counts = dict(re.findall(r"^(\w+) (\d+)$", done.stdout, re.M))
    if done.returncode != 0 or "logic_cells" not in counts:
        return miss(f"cannot run, the cell count of {options.netlist} failed: {done.stderr.strip()[-200:]}")

    print(done.stdout.rstrip())
    logic = int(counts["logic_cells"])
    share = 100.0 * (logic - options.planned) / options.planned
    print(f"FIGURE logic_cells {logic}")
    if abs(share) > options.tolerance:
        side = "over" if share > 0 else "under"
        return miss(f"{logic} logic cells, {abs(share):.1f}% {side} the planned {options.planned}, outside "
                    f"{options.tolerance}% ({counts['buffers']} buffers and {counts['ties']} ties aside)")
    print(f"{KEY}: PASS {logic} logic cells, {share:+.1f}% from the planned {options.planned}, "
          f"within {options.tolerance}%")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
