#!/usr/bin/env python3
"""The large-event run on sources whose data FIFO holds 512 words, which must fail on dropped hits."""
import argparse
import json
import os
import re
import shlex
import subprocess
import sys

PLUSARGS = "+test=large_event +force_large_event +period_ns=8.695"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sources", required=True, help="patched copy with rtl/, tb/ and design.json")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {top} and {files}")
    options = parser.parse_args()
    # The simulator runs inside the copy, so every path handed to it is absolute
    folder = os.path.abspath(options.folder)
    os.makedirs(folder, exist_ok=True)
    sources = os.path.abspath(options.sources)

    # The copy must have the base's 9-bit data address
    package = open(os.path.join(sources, "rtl", "roc_pkg.sv")).read()
    width = re.search(r"DATA_ADDR_BITS\s*=\s*(\d+)", package)
    if not width or width.group(1) != "9":
        sys.exit(f"large_event_512_words: {sources} has no 512-word data FIFO (DATA_ADDR_BITS {width and width.group(1)})")

    # The bench's own list with its paths made absolute, then the RTL of design.json
    lines = []
    for line in open(os.path.join(sources, "tb", "files.f")).read().split():
        if line == "+incdir+.":
            line = "+incdir+" + os.path.join(sources, "tb")
        elif not line.startswith(("+", "-", "$")):
            line = os.path.join(sources, "tb", line)
        lines.append(line)
    design = json.load(open(os.path.join(sources, "design.json")))
    for name in design["files"]:
        inside = os.path.join(sources, name)
        lines.append(inside if os.path.exists(inside) else os.path.abspath(name))
    files = os.path.join(folder, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    command = options.simulate.format(top="bahia_roc_tb", files=files) + " " + PLUSARGS
    log = os.path.join(folder, "large_event_512_words.log")
    print(f"running: {command}")
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT, cwd=sources, timeout=1800)
    text = open(log).read()
    for line in text.splitlines():
        if re.match(r"(bench: (large_event|case busy_before)|ERROR .* bench: busy before|FIGURE large_event|BENCH )", line):
            print(line)

    # It must reach the case and fail there on hits that the chip dropped, not on anything else
    case = re.search(r"^bench: case busy_before_full_fifo: .* (\d+) hits dropped$", text, re.M)
    dropped = re.search(r"^FIGURE large_event_dropped_hits (\d+)$", text, re.M)
    failed = done.returncode != 0 and "BENCH FAIL" in text and "BENCH PASS" not in text
    if failed and case and int(case.group(1)) > 0 and dropped and int(dropped.group(1)) > 0:
        print(f"large_event_512_words: FAIL as expected, {dropped.group(1)} hits dropped (log {log})")
        return 0
    for line in text.splitlines()[-10:]:
        print(f"  | {line}")
    print(f"large_event_512_words: the run did not fail on dropped hits (exit {done.returncode}, log {log})")
    return 1


if __name__ == "__main__":
    sys.exit(main())
