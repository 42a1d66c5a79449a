#!/usr/bin/env python3
"""Four-state simulation of a layout netlist: no output is unknown once rst_n is released."""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402
from check_scan import KIT, MODELS, ROOT  # noqa: E402

KEY = "reset_unknown"
BENCH = os.path.join(ROOT, "tests", "gates", "reset_unknown_tb.sv")
# The clocks run from an unknown state before rst_n falls, and the reset lasts twice the 50 ns
# that the interface specification asks for
START_NS = 200
RESET_NS = 100
RUN_NS = 5000


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} for the bench and {files} for its file list")
    parser.add_argument("--folder", default="build/checks/unknown")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    models = [os.path.join(KIT, path) for path in MODELS]
    missing = [path for path in [options.netlist, BENCH] + models if not os.path.isfile(path)]
    if missing:
        return miss(f"cannot run, missing {', '.join(missing)}")

    print(f"netlist {options.netlist}")
    files = os.path.join(options.folder, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([BENCH, os.path.abspath(options.netlist)] + models) + "\n")
    command = options.simulate.format(top="reset_unknown_tb", files=files) + f" +start_ns={START_NS} +reset_ns={RESET_NS} +run_ns={RUN_NS}"
    log = os.path.join(options.folder, "reset_unknown.log")
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT, timeout=1200)
    text = open(log).read()
    if done.returncode != 0 or "RESET DONE" not in text:
        return miss(f"cannot run, the simulation stopped (exit {done.returncode}), see {log}")

    known = re.findall(r"^KNOWN (\S+) ([01]) (\d+) toggles$", text, re.M)
    unknown = re.findall(r"^UNKNOWN (\S+) (\d+) samples from ([\d.]+) ns$", text, re.M)
    settled = float(re.search(r"^LAST_UNKNOWN (-?[\d.]+) ns after rst_n fell$", text, re.M)[1])
    if len(known) + len(unknown) != 13:
        return miss(f"cannot run, {len(known) + len(unknown)} of 13 outputs reported, see {log}")
    # The forwarded link clock shows that the clocks ran
    if not any(name == "link_clk_out" and int(toggles) > 0 for name, _, toggles in known) and \
            not any(name == "link_clk_out" for name, _, _ in unknown):
        return miss(f"cannot run, link_clk_out never toggled, see {log}")

    print(f"clocks running from an unknown state for {START_NS} ns, rst_n low for {RESET_NS} ns, "
          f"outputs checked for {RUN_NS} ns from its release")
    for name, value, toggles in known:
        print(f"  {name:<14} known, {toggles} toggles, {value} at the end")
    for name, count, first in unknown:
        print(f"  {name:<14} unknown in {count} samples, first at {first} ns")
    print(f"FIGURE outputs_known_after_reset_ns {max(settled, 0.0):.2f}")
    if unknown:
        name, count, first = unknown[0]
        return miss(f"{len(unknown)} output{'s' if len(unknown) > 1 else ''} unknown after rst_n release, such as {name} from {first} ns "
                    f"({RESET_NS} ns reset, watched for {RUN_NS} ns)")
    print(f"{KEY}: PASS all 13 outputs are 0 or 1 from {max(settled, 0.0):.2f} ns after rst_n fell, "
          f"and through {RUN_NS} ns after its release")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
