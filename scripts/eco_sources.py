#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy's own RTL and bench files."""
import json
import os
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: eco_sources.py DESIGN_JSON COPY_FOLDER")
    path, folder = sys.argv[1], sys.argv[2]
    design = json.load(open(path))
    moved = lambda name: os.path.join(folder, name)
    design["files"] = [moved(name) for name in design["files"]]
    design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
    design["bench"]["inc"] = [moved(name) for name in design["bench"]["inc"]]
    missing = [name for name in design["files"] + design["bench"]["files"] if not os.path.isfile(name)]
    if missing:
        sys.exit(f"eco_sources.py: missing in the copy: {', '.join(missing)}")
    with open(path, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")


if __name__ == "__main__":
    main()
