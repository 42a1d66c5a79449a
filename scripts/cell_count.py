#!/usr/bin/env python3
"""Cell count of a synthesized netlist: logic cells, buffers, ties, pads and SRAMs."""
import collections
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\(")


def read_modules(path):
    modules, name = {}, None
    for line in open(path):
        if line.startswith("module "):
            name = line.split()[1].split("(")[0]
            modules[name] = collections.Counter()
        elif line.startswith("endmodule"):
            name = None
        elif name and (found := INSTANCE.match(line)) and found[1] not in ("input", "output", "inout", "wire", "assign"):
            modules[name][found[1]] += 1
    return modules


def flatten(modules, name):
    cells = collections.Counter()
    for master, count in modules[name].items():
        if master in modules:
            for leaf, inner in flatten(modules, master).items():
                cells[leaf] += count * inner
        else:
            cells[master] += count
    return cells


def kind(master):
    if master.startswith("RM_IHPSG13"):
        return "srams"
    if master.startswith("sg13g2_IOPad"):
        return "pads"
    if re.match(r"sg13g2_(buf|dlygate)", master):
        return "buffers"
    if master.startswith("sg13g2_tie"):
        return "ties"
    return "logic"


path = sys.argv[1]
top = sys.argv[2] if len(sys.argv) > 2 else "bahia_roc"
cells = flatten(read_modules(path), top)
kinds = collections.Counter()
for master, count in cells.items():
    kinds[kind(master)] += count
flops = sum(count for master, count in cells.items() if re.match(r"sg13g2_s?df", master))
print(f"logic_cells {kinds['logic']}")
print(f"buffers {kinds['buffers']}")
print(f"ties {kinds['ties']}")
print(f"flops {flops}")
print(f"standard_cells {kinds['logic'] + kinds['buffers'] + kinds['ties']}")
print(f"pads {kinds['pads']}")
print(f"srams {kinds['srams']}")
print(f"total_cells {sum(kinds.values())}")
