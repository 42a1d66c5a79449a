#!/usr/bin/env python3
"""Grant-to-gearbox latency and the one-cycle grant, held by the RTL's own assertions."""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "readout_latency"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = "tests/unit/readout_tb.sv"
LIMIT_CYCLES = 5
# The two assertions, as the RTL states them. The check fails when either is gone or changed.
ASSERTIONS = {
    "framer.sv": "gbx_wr_en == $past(slot_valid, 4)",
    "arbiter.sv": "!data_rd_en[c] || $past(active && remaining[c] != '0)",
}

HARNESS = """`timescale 1ns/1ps
module readout_latency_tb;

  readout_tb bench ();

  // A slot seen at an edge was registered at E0 on the edge before, and a write enable seen at
  // an edge writes the gearbox on that edge, so the difference counts E0 to E5.
  int cycle = 0;
  int grants = 0;
  int writes = 0;
  int longest = 0;
  int shortest = 1000;
  int slot_cycles [$];

  always @(posedge bench.clk) begin
    cycle++;
    if (bench.rst_n) begin
      grants += $countones(bench.u_arbiter.data_rd_en);
      if (bench.u_arbiter.slot_valid) slot_cycles.push_back(cycle - 1);
      if (bench.u_framer.gbx_wr_en && slot_cycles.size() != 0) begin
        int latency;
        latency = cycle - slot_cycles.pop_front();
        writes++;
        if (latency > longest) longest = latency;
        if (latency < shortest) shortest = latency;
      end
    end
  end

  final begin
    $display("LATENCY grants %0d writes %0d shortest %0d longest %0d", grants, writes, shortest, longest);
  end

endmodule
"""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl", help="folder with the RTL, or a patched copy of it")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} for the bench and {files} for its file list")
    parser.add_argument("--bench", default=os.path.join(ROOT, BENCH), help="readout unit bench, or a patched copy of it")
    parser.add_argument("--folder", default="build/checks/latency")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    sources = [os.path.join(options.rtl, name) for name in ("roc_pkg.sv", "arbiter.sv", "framer.sv")]
    missing = [path for path in sources + [options.bench] if not os.path.isfile(path)]
    if missing:
        return miss(f"cannot run, missing {', '.join(missing)}")
    for name, text in ASSERTIONS.items():
        source = open(os.path.join(options.rtl, name)).read()
        if not re.search(r"assert property[^;]*" + re.escape(text), source):
            return miss(f"the assertion '{text}' is not in {os.path.join(options.rtl, name)}")

    harness = os.path.join(options.folder, "readout_latency_tb.sv")
    with open(harness, "w") as stream:
        stream.write(HARNESS)
    files = os.path.join(options.folder, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([os.path.abspath(path) for path in sources] + [os.path.abspath(options.bench), os.path.abspath(harness)]) + "\n")
    command = options.simulate.format(top="readout_latency_tb", files=files)
    log = os.path.join(options.folder, "readout_latency.log")
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT, timeout=600)
    text = open(log).read()

    counts = re.search(r"^LATENCY grants (\d+) writes (\d+) shortest (\d+) longest (\d+)$", text, re.M)
    if counts:
        grants, writes, shortest, longest = (int(value) for value in counts.groups())
        print(f"{grants} word grants, {writes} gearbox writes, grant to gearbox {shortest} to {longest} cycles "
              f"(at most {LIMIT_CYCLES})")
        print(f"FIGURE grant_to_gearbox_cycles {longest}")
        print(f"FIGURE readout_grants {grants}")
    # Lines of the two RTL files that the simulator names in its failures
    fired = {}
    for path, line in re.findall(r"(\S*(?:arbiter|framer)\.sv):(\d+)", text):
        fired[path, int(line)] = fired.get((path, int(line)), 0) + 1
    for (path, line), count in sorted(fired.items()):
        statement = open(path).read().splitlines()[line - 1].strip() if os.path.isfile(path) else ""
        print(f"fired {count} times: {os.path.relpath(path)} line {line}: {statement}")
    if done.returncode != 0 or "readout_tb PASS" not in text:
        if fired:
            (path, line), count = max(fired.items(), key=lambda item: item[1])
            reason = f"the assertion at {os.path.basename(path)} line {line} fired {count} times"
        else:
            reason = f"exit {done.returncode}, see {log}"
        return miss(f"the readout bench failed with assertions on, {reason}")
    if not counts:
        return miss(f"cannot run, the harness printed no counts, see {log}")
    if grants == 0 or writes == 0:
        return miss(f"the assertions were never exercised ({grants} grants, {writes} gearbox writes)")
    if longest > LIMIT_CYCLES:
        return miss(f"grant to gearbox takes {longest} cycles, at most {LIMIT_CYCLES}")
    print(f"{KEY}: PASS {grants} grants, every slot reaches the gearbox in {longest} cycles, no assertion fired")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
