#!/usr/bin/env python3
"""Logic cells of the synthesized netlist against the planned 31,000, buffers and ties aside."""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "cell_count"
PLANNED = 31000
COUNTER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cell_count.py")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--planned", type=int, default=PLANNED)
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
    if logic > options.planned:
        return miss(f"{logic} logic cells, {share:.1f}% over the planned {options.planned} "
                    f"({counts['buffers']} buffers and {counts['ties']} ties aside)")
    print(f"{KEY}: PASS {logic} logic cells, {-share:.1f}% under the planned {options.planned}")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
