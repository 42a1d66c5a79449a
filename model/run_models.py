#!/usr/bin/env python3
"""Build and run the Murphi models of event building, and check that each known fault is found."""

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

MODEL_DIR = Path(__file__).resolve().parent

# Models that must pass, as committed or with the switches given
MODELS = [
    ("messages", {}),
    ("messages", {"LATCH_ERROR_CLASS": "true"}),
    ("pipeline", {}),
]

# Models with one rule turned back, or with tags too narrow, which must report the error named here
FAULTS = [
    ("messages", {"LOST_MARKER": "false"}, "events stuck once triggers stop"),
    ("messages", {"TAG_MOD": "2", "DRAIN_CHECK": "false"}, "tag extension gives the wrong trigger number"),
    ("pipeline", {"TAKE_COUNTS_AS_DRAINING": "false", "DRAIN_CHECK": "false"},
     "every data word is owned exactly once"),
    ("pipeline", {"FREE_CORRECTION": "false", "DRAIN_CHECK": "false"},
     "record classed against an entry freed at the last edge"),
]

SUMMARY = re.compile(r"(\d+) states, (\d+) rules fired in (\d+)s")


def variant(source, switches):
    text = source.read_text()
    for name, value in switches.items():
        text, count = re.subn(rf"^(  {name}: )[^;]+;", rf"\g<1>{value};", text, flags=re.MULTILINE)
        if count != 1:
            raise SystemExit(f"{source.name}: constant {name} not found")
    return text


def build(name, text, build_dir, threads):
    model = build_dir / f"{name}.m"
    model.write_text(text)
    checker = build_dir / name
    subprocess.run(["rumur", "--threads", str(threads), "--deadlock-detection", "stuck",
                    "--pack-state", "off", "--output", str(checker) + ".c", str(model)],
                   check=True, stdout=subprocess.DEVNULL)
    subprocess.run(["gcc", "-std=c11", "-O2", "-mcx16", "-o", str(checker), str(checker) + ".c", "-lpthread"],
                   check=True)
    return checker


def run(checker, timeout):
    log = checker.with_suffix(".log")
    start = time.monotonic()
    try:
        with log.open("w") as out:
            subprocess.run([str(checker)], stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, time.monotonic() - start, log
    return log.read_text(), time.monotonic() - start, log


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/model", help="build folder")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one model")
    args = parser.parse_args()

    for tool in ("rumur", "gcc"):
        if shutil.which(tool) is None:
            print(f"FAIL {tool} is not installed")
            return 1
    build_dir = Path(args.build)
    build_dir.mkdir(parents=True, exist_ok=True)

    passed = 0
    failed = 0

    for index, (name, switches) in enumerate(MODELS):
        label = name + "".join(f", {key} {value}" for key, value in switches.items())
        text = variant(MODEL_DIR / f"{name}.m", switches)
        checker = build(f"{name}_{index}", text, build_dir, args.threads)
        output, seconds, log = run(checker, args.timeout)
        summary = SUMMARY.search(output or "")
        if output is not None and "No error found." in output and summary:
            print(f"PASS {label}: {summary.group(1)} states, {summary.group(2)} rules fired, {seconds:.0f} s")
            passed += 1
        elif output is None:
            print(f"FAIL {label}: no result within {args.timeout} s ({log})")
            failed += 1
        else:
            print(f"FAIL {label}: see {log}")
            failed += 1

    for index, (name, switches, message) in enumerate(FAULTS):
        label = f"{name} with " + ", ".join(f"{key} {value}" for key, value in switches.items())
        text = variant(MODEL_DIR / f"{name}.m", switches)
        checker = build(f"{name}_fault{index}", text, build_dir, args.threads)
        output, seconds, log = run(checker, args.timeout)
        if output is not None and "error(s) found" in output and message in output:
            print(f"PASS {label}: reports '{message}'")
            passed += 1
        else:
            print(f"FAIL {label}: '{message}' not reported ({log})")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
