#!/usr/bin/env python3
"""Write a JSON file as one Tcl value (objects as dicts, arrays as lists), for scripts run by the router."""
import json
import sys


def quoted(value):
    if isinstance(value, bool):
        return "1" if value else "0"
    if isinstance(value, dict):
        return "{" + " ".join(f"{quoted(str(key))} {quoted(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(quoted(item) for item in value) + "}"
    text = str(value)
    if "{" in text or "}" in text or "\n" in text:
        sys.exit(f"tcl_data.py: cannot quote {text!r}")
    return "{" + text + "}"


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: tcl_data.py IN.json OUT.tcl")
    data = json.load(open(sys.argv[1]))
    with open(sys.argv[2], "w") as stream:
        stream.write(quoted(data)[1:-1] + "\n")


if __name__ == "__main__":
    main()
