#!/usr/bin/env python3
"""Power of a sign-off run by design unit and by class, from its per-instance table."""
import argparse
import json
import math
import os
import re
import sys

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

# Classes as the sign-off counts them. Every cell on a clock net from the clock pads to the register
# clock pins is clock power there, whatever the cell, so we take the clock tree by instance name
# (clkbuf_*, spi_clock_delay_*, the clock mux wrappers) and the clock gates by cell. All else follows
# from the cell name. On both databases of release 1.0 this misses one clock inverter and three
# antenna diodes on clock nets, about 0.0002 mW.
MACRO_CELL = re.compile(r"RM_IHPSG13_\w+$")
PAD_CELL = re.compile(r"sg13g2_(IOPad\w+|Filler\d+|Corner)$")
CLOCK_GATE_CELL = re.compile(r"sg13g2_s?lgcp_\d+$")
SEQUENTIAL_CELL = re.compile(r"sg13g2_(dfrbp|dfrbpq|sdfrbp|sdfrbpq|sdfbbp|dlhq|dlhr|dlhrq|dllr|dllrq)_\d+$")
COMBINATIONAL_CELL = re.compile(
    r"sg13g2_(a21o|a21oi|a221oi|a22oi|and[234]|buf|inv|mux[24]|nand2b?|nand3b?|nand4|nor2b?|nor[34]"
    r"|o21ai|or[234]|xnor2|xor2|dlygate4sd[123]|ebufn|einvn|tiehi|tielo|antennanp|decap|fill)(_\d+)?$")
PHYSICAL_CELL = re.compile(r"sg13g2_(fill_\d+|decap_\d+|antennanp|Filler\d+|Corner)$")

CLOCK_TREE_LEAF = re.compile(r"(clkbuf_|spi_clock_delay_)")
CLOCK_MUX_SCOPE = re.compile(r"u_clk_\w+_mux$")
# Buffers that placement, repair and hold fixing insert, wherever they sit in the hierarchy
REPAIR_LEAF = re.compile(r"(hold|rebuffer|fanout|load_slew|max_cap|max_length|split|wire)\d+$")

CLASSES = [
    ("sequential", "Sequential (flops and latches)"),
    ("clock", "Clock tree and clock gates"),
    ("combinational", "Combinational"),
    ("macro", "SRAM macros"),
    ("pad", "Pads"),
]

# Scopes in the order they are tried, the first match wins
SCOPES = [
    ("u_core.u_supervisor.g_entry", "Supervisor event table entries"),
    ("u_core.u_supervisor", "Supervisor other"),
    ("u_core.u_regs", "Register file"),
    ("u_core.g_column.u_rx", "Column receivers (6)"),
    ("u_core.g_column.u_data_fifo", "Column data FIFOs (6)"),
    ("u_core.g_column.u_status_fifo", "Column status FIFOs (6)"),
    ("u_core.u_trig", "Trigger logic"),
    ("u_core.u_arbiter", "Arbiter"),
    ("u_core.u_framer", "Framer"),
    ("u_core.u_gearbox", "Gearbox"),
    ("u_core.u_spi", "SPI"),
    ("u_core.u_resets", "Reset logic"),
]
UNITS = [label for _, label in SCOPES] + [
    "Clock tree",
    "Clock gates",
    "Hold and repair buffers",
    "SRAMs",
    "Pads",
    "Fill, corner and antenna cells",
    "Other and top level",
]
MW = 1e3


class InputError(Exception):
    pass


def cell_class(instance, cell):
    if MACRO_CELL.match(cell):
        return "macro"
    if PAD_CELL.match(cell):
        return "pad"
    if CLOCK_GATE_CELL.match(cell):
        return "clock"
    if SEQUENTIAL_CELL.match(cell):
        return "sequential"
    if COMBINATIONAL_CELL.match(cell):
        return "clock" if is_clock_tree(instance) else "combinational"
    return None


def split_name(instance):
    # Flattened scopes are joined with '.', wrappers kept by the layout with '/'
    return [re.sub(r"\[\d+\]", "", part) for part in re.split(r"[./]", instance)]


def is_clock_tree(instance):
    parts = split_name(instance)
    return bool(CLOCK_TREE_LEAF.match(parts[-1])) or any(CLOCK_MUX_SCOPE.match(part) for part in parts[:-1])


def unit_of(instance, cell, power_class):
    parts = split_name(instance)
    if power_class == "macro":
        return "SRAMs"
    if PHYSICAL_CELL.match(cell):
        return "Fill, corner and antenna cells"
    if power_class == "pad":
        return "Pads"
    if CLOCK_GATE_CELL.match(cell):
        return "Clock gates"
    if is_clock_tree(instance):
        return "Clock tree"
    if REPAIR_LEAF.match(parts[-1]):
        return "Hold and repair buffers"
    scope = ".".join(parts[:-1])
    for prefix, label in SCOPES:
        if scope == prefix or scope.startswith(prefix + "."):
            return label
    return "Other and top level"


def read_table(path):
    """Rows of the instance table, summed by unit and by class."""
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    units = {label: {"instances": 0, "registers": 0, "power": 0.0} for label in UNITS}
    classes = {name: {"instances": 0, "registers": 0, "power": 0.0} for name, _ in CLASSES}
    seen = set()
    with open(path, newline="") as stream:
        header = stream.readline().rstrip("\r\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}:1: header is {header}, expected {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\r\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise InputError(f"{path}:{number}: cannot parse row {line.rstrip()!r}")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError(f"{path}:{number}: cannot parse row {line.rstrip()!r}") from None
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError(f"{path}:{number}: power is not a finite number in {line.rstrip()!r}")
            if abs(total - (internal + switching + leakage)) > 1e-6 * abs(total) + 1e-15:
                raise InputError(f"{path}:{number}: total_w is not the sum of its parts for {instance}")
            if instance in seen:
                raise InputError(f"{path}:{number}: instance {instance} appears twice")
            seen.add(instance)

            power_class = cell_class(instance, cell)
            if power_class is None:
                raise InputError(f"{path}:{number}: cell {cell} of {instance} has no known power class")
            register = power_class == "sequential"
            for entry in (units[unit_of(instance, cell, power_class)], classes[power_class]):
                entry["instances"] += 1
                entry["registers"] += register
                entry["power"] += total
    if not seen:
        raise InputError(f"{path}: the table has no rows")
    return units, classes


def read_figures(path):
    if not os.path.isfile(path):
        raise InputError(f"{path}: no such file")
    try:
        report = json.load(open(path))
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})") from None
    figures = report.get("figures") or {}
    result = {}
    for name in ["power_mw"] + [f"{power_class}_power_mw" for power_class, _ in CLASSES]:
        value = figures.get(name)
        if not isinstance(value, (int, float)):
            raise InputError(f"{path}: figure {name} is missing")
        result[name] = float(value)
    return result


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" if cell != "" else "     -" for cell in row[1:])
    return "\n".join(lines) + "\n"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "0.0%"


def unit_rows(units):
    total = sum(entry["power"] for entry in units.values())
    rows = [[label, entry["instances"], entry["registers"] or "", f"{entry['power'] * MW:.3f}", share(entry["power"], total)]
            for label, entry in units.items()]
    rows.append(["Total", sum(entry["instances"] for entry in units.values()),
                 sum(entry["registers"] for entry in units.values()), f"{total * MW:.3f}", "100.0%"])
    return rows


def class_rows(classes):
    total = sum(entry["power"] for entry in classes.values())
    rows = [[label, classes[name]["instances"], classes[name]["registers"] or "", f"{classes[name]['power'] * MW:.3f}",
             share(classes[name]["power"], total)] for name, label in CLASSES]
    rows.append(["Total", sum(entry["instances"] for entry in classes.values()),
                 sum(entry["registers"] for entry in classes.values()), f"{total * MW:.3f}", "100.0%"])
    return rows


def signed(value):
    text = f"{value:+.3f}"
    return "0.000" if text in ("+0.000", "-0.000") else text


def compare_rows(before, after):
    rows = []
    for label in UNITS + ["Total"]:
        if label == "Total":
            old = {key: sum(entry[key] for entry in before.values()) for key in ("instances", "power")}
            new = {key: sum(entry[key] for entry in after.values()) for key in ("instances", "power")}
        else:
            old, new = before[label], after[label]
        rows.append([label, old["instances"], new["instances"], f"{old['power'] * MW:.3f}", f"{new['power'] * MW:.3f}",
                     signed((new["power"] - old["power"]) * MW)])
    return rows


def check_figures(classes, figures):
    """Class sums against the sign-off figures, within 0.5% or 0.05 mW, whichever is larger."""
    failed = 0
    ours = {f"{name}_power_mw": entry["power"] * MW for name, entry in classes.items()}
    ours["power_mw"] = sum(ours.values())
    for name, theirs in figures.items():
        allowed = max(0.005 * abs(theirs), 0.05)
        difference = ours[name] - theirs
        verdict = "pass" if abs(difference) <= allowed else "FAIL"
        failed += verdict == "FAIL"
        print(f"CHECK {name} {ours[name]:.4f} against sign-off {theirs:.4f} (difference {difference:+.4f}, "
              f"allowed {allowed:.4f}): {verdict}")
    return failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--report", help="that run's report.json, whose class figures the sums must match")
    parser.add_argument("--compare", metavar="OTHER.tsv", help="an earlier run's table, shown as the before column")
    arguments = parser.parse_args()

    try:
        units, classes = read_table(arguments.table)
        figures = read_figures(arguments.report) if arguments.report else None
        before = read_table(arguments.compare)[0] if arguments.compare else None
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"power_report: error: {error}", file=sys.stderr)
        return 1

    if before:
        print(list_table("Power by unit (mW)",
                         ["Unit", "Instances before", "Instances after", "Before", "After", "Change"],
                         compare_rows(before, units)))
    else:
        print(list_table("Power by unit", ["Unit", "Instances", "Registers", "mW", "Share"], unit_rows(units)))
    print(list_table("Power by class", ["Class", "Instances", "Registers", "mW", "Share"], class_rows(classes)))

    core = sum(entry["power"] for name, entry in classes.items() if name != "pad") * MW
    print(f"FIGURE core_power_mw {core:.3f}")

    if figures:
        failed = check_figures(classes, figures)
        if failed:
            print(f"power_report: FAIL {failed} of {len(figures)} figures differ from {arguments.report}")
            return 1
        print(f"power_report: pass, {len(figures)} figures agree with {arguments.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
