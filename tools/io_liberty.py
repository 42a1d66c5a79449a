#!/usr/bin/env python3
"""Run-time copy of the I/O Liberty without the analog pad's empty delay tables.

Synthesis stops on sg13g2_IOPadAnalog, whose pad-to-pad arc has tables with no values
(MAP-001). The pad has no digital path, so the copy drops that arc and keeps the rest.
"""
import sys


def strip_arc(text, cell):
    start = text.index(f"cell ({cell})")
    arc = text.index("timing ()", start)
    depth = 0
    for end in range(text.index("{", arc), len(text)):
        if text[end] == "{":
            depth += 1
        elif text[end] == "}":
            depth -= 1
            if depth == 0:
                return text[:arc] + text[end + 1:]
    raise SystemExit(f"unbalanced braces in {cell}")


source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()
with open(target, "w") as file:
    file.write(strip_arc(text, "sg13g2_IOPadAnalog"))
