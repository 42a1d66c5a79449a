#!/usr/bin/env python3
"""Synthesized netlists and routed DEFs of the base's three databases against the digests of its release build."""
import argparse
import hashlib
import os
import shlex
import sys

KEY = "base_digests"
TOP = "bahia_roc"
DIGEST_LIST = "runs/base_digests.txt"

# Frozen chip, late change and metal-only change, by path in the build folder
FILES = [
    f"synth/{TOP}.v",
    f"late/synth/{TOP}.v",
    f"metal/synth/{TOP}.v",
    f"final/{TOP}.def",
    f"late/final/{TOP}.def",
    f"metal/final/{TOP}.def",
]

# Lines that hold nothing but a comment are left out of the digest. Synthesis opens each netlist with
# a comment that names its tool, version and source hash, which a tool update changes while the
# netlist stays the same. The DEF writer puts no date, version or comment line into the routed DEFs,
# but a DEF comment line (#) is left out all the same. Every other byte counts, so a change of
# whitespace, order or a comment that shares its line with code fails the check.


def comment_only(line, extension):
    text = line.strip()
    if extension == ".def":
        return text.startswith(b"#")
    if text.startswith(b"//"):
        return True
    return text.startswith(b"/*") and text.find(b"*/") == len(text) - 2


def digest(path):
    """SHA-256 of the file without its comment lines, with the number of lines kept and left out."""
    extension = os.path.splitext(path)[1]
    sha = hashlib.sha256()
    kept = skipped = 0
    with open(path, "rb") as stream:
        for line in stream:
            if comment_only(line, extension):
                skipped += 1
                continue
            sha.update(line)
            kept += 1
    return sha.hexdigest(), kept, skipped


def read_list(path):
    recorded = {}
    with open(path) as stream:
        for number, row in enumerate(stream, 1):
            if not row.strip() or row.startswith("#"):
                continue
            fields = row.split()
            if len(fields) != 3 or len(fields[0]) != 64 or not fields[1].isdigit():
                raise ValueError(f"{path}:{number}: expected digest, line count and path, got {row.strip()!r}")
            recorded[fields[2]] = (fields[0], int(fields[1]))
    return recorded


def record(options):
    rows = []
    for name in FILES:
        path = os.path.join(options.build, name)
        if not os.path.isfile(path):
            print(f"{KEY}: FAIL cannot record, missing {path}")
            return 1
        sha, kept, skipped = digest(path)
        rows.append(f"{sha}  {kept:>8}  {name}")
        print(f"recorded {name}  {sha[:16]}  {kept} lines kept, {skipped} left out")

    command = shlex.join(["python3", "scripts/check_digests.py"] + sys.argv[1:])
    with open(options.list, "w") as stream:
        stream.write(f"# Generated from {options.run} by: {command}\n")
        stream.write("# SHA-256 and count of the lines kept, without the lines that hold only a comment "
                     "(scripts/check_digests.py)\n")
        stream.write("".join(row + "\n" for row in rows))
    print(f"wrote {options.list}")
    return 0


def compare(options):
    try:
        recorded = read_list(options.list)
    except (OSError, ValueError) as error:
        print(f"{KEY}: FAIL cannot run, {error}")
        return 1
    unlisted = [name for name in FILES if name not in recorded]
    if unlisted:
        print(f"{KEY}: FAIL cannot run, {options.list} has no digest of {', '.join(unlisted)}")
        return 1

    differ, missing = [], []
    for name in FILES:
        path = os.path.join(options.build, name)
        want_sha, want_lines = recorded[name]
        try:
            sha, kept, skipped = digest(path)
        except OSError as error:
            print(f"missing  {name}  ({error.strerror})")
            missing.append(name)
            continue
        if sha == want_sha and kept == want_lines:
            print(f"match    {name}  {sha[:16]}  {kept} lines kept, {skipped} left out")
        else:
            print(f"differs  {name}  {sha[:16]}  {kept} lines kept, {skipped} left out, recorded {want_sha[:16]}  "
                  f"{want_lines} lines")
            differ.append(name)

    if differ or missing:
        print(f"{KEY}: FAIL {len(differ)} differ and {len(missing)} missing of {len(FILES)} files in {options.build}: "
              f"{', '.join(differ + missing)}")
        return 1
    print(f"{KEY}: PASS {len(FILES)} of {len(FILES)} files in {options.build} match {options.list}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="build folder of the base")
    parser.add_argument("--list", default=DIGEST_LIST, help="digest list")
    parser.add_argument("--record", action="store_true", help="write the list from the build folder")
    parser.add_argument("--run", help="run that made the build folder, for the first line of a new list")
    options = parser.parse_args()

    if options.record:
        if not options.run:
            parser.error("--record needs --run")
        return record(options)
    return compare(options)


if __name__ == "__main__":
    sys.exit(main())
