#!/usr/bin/env python3
"""Hold cells of a routed layout by the endpoint that each protects, and standard-cell area by class.

A hold cell is followed forward through buffers and delay cells to the pins that they drive, and takes the
class and region of the endpoint with the most hold cells in front of it.
"""
import argparse
import bisect
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import CORE_FILL, KIT, LEFS, core_of, macro_sizes, outline, read_def, read_settings  # noqa: E402
from check_pending import record  # noqa: E402
from spare_sea import region_of  # noqa: E402

KEY = "hold_cells"
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
# Inverters are passed too, because the repair also buffers with pairs of them (rebuffer*)
PASS_THROUGH = re.compile(r"sg13g2_(buf_\d+|inv_\d+|dlygate\w+)$")
SRAM_MASTERS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": "data_channel_um", "RM_IHPSG13_2P_256x16_c2_bm_bist": "status_channel_um"}
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl\w+)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
LOCKUP = re.compile(r"scan_lockup_\d+$")

ENDPOINT_CLASSES = ["sram_A_DIN", "sram_A_ADDR", "sram_A_MEN", "sram_A_WEN", "sram_A_REN", "sram_A_BM",
                    "sram_B_DIN", "sram_B_ADDR", "sram_B_MEN", "sram_B_WEN", "sram_B_REN", "sram_B_BM",
                    "scan_hop", "scan_enable", "lockup_latch", "register_data", "clock_gate_enable",
                    "output_port", "reset_pin", "other", "unloaded"]
REGIONS = ["west", "east", "readout", "supervisor", "north", "channel", "pads"]

# Area classes of the whole layout, in the order in which a cell is given one
REPAIR_PREFIXES = ("rebuffer", "fanout", "load_slew", "max_cap", "max_length", "remap", "split", "wire", "input", "output",
                   "clone")
REPAIR_NAME = re.compile(r"([a-z]+(?:_[a-z]+)*?)_?\d+$")
CLOCK_TREE_NAME = re.compile(r"(clkbuf|clkload)")
AREA_CLASSES = ["logic", "scan_flops", "clock_tree", "clock_gates", "spare_sea", "late_change", "ties", "hold_cells",
                "antenna_diodes"]

# Columns of the TSV that scripts/hold_classes.tcl writes, one row an endpoint, mode and corner
TIMING_COLUMNS = ["corner", "mode", "class", "region", "instance", "pin", "hold_cells", "check", "slack",
                  "launch_arrival", "capture_arrival", "crpr", "requirement", "hold_delay"]


class CannotRun(Exception):
    pass


def pin_directions():
    """Direction of every pin of the kit's masters, bus bits by their base name, and the width of each bus."""
    directions = defaultdict(dict)
    widths = defaultdict(dict)
    for path in LEFS:
        master = pin = None
        for line in open(os.path.join(KIT, path)):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["PIN"] and master:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                base, _, index = pin.partition("[")
                directions[master][base] = words[1]
                if index:
                    widths[master][base] = max(widths[master].get(base, 0), int(index.rstrip("]")) + 1)
                pin = None
    return directions, widths


# Netlist tokens: escaped names, names with a bit select (an escaped vector's comes after a space),
# constants, and single characters
TOKEN = re.compile(r"\\(\S+)(?:\s+(\[\d+\]))?|([A-Za-z_][\w$]*(?:\[\d+\])?)|(\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+)|(\S)")
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")


def read_netlist(path, directions, widths):
    """Instances of a flat netlist as written by the flow's stages: name -> (master, {pin: net}), and the ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda found: re.sub(r"[^\n]", " ", found[0]), text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    line_starts = [0] + [found.end() for found in re.finditer(r"\n", text)]

    def where(position):
        return f"{path}:{bisect.bisect_right(line_starts, position)}"

    instances = {}
    ports = {"input": set(), "output": set()}
    statement = []
    for found in TOKEN.finditer(text):
        escaped, select, name, number, other = found.groups()
        if escaped and select:
            escaped += select
        token = escaped or name or number or other
        if token == "endmodule" and not statement:
            continue
        if token != ";":
            statement.append((token, found.start(), bool(escaped or name)))
            continue
        words = [word for word, _, _ in statement]
        start = statement[0][1] if statement else found.start()
        if not words or words[0] == "module":
            pass
        elif words[0] in DECLARATIONS:
            if words[0] in ports:
                ports[words[0]].update(declared_bits(words[1:]))
        elif len(words) >= 4 and words[2] == "(" and statement[0][2] and statement[1][2]:
            instances[words[1]] = (words[0], connections(words, directions, widths, where(start)))
        else:
            raise CannotRun(f"{where(start)}: cannot read '{' '.join(words[:8])}'")
        statement = []
    if statement:
        raise CannotRun(f"{where(statement[0][1])}: statement without its semicolon")
    if not instances:
        raise CannotRun(f"{path}: no instances")
    return instances, ports


def declared_bits(words):
    """Names of a port declaration, a vector one bit a name."""
    if words[:1] == ["["]:
        high, low = int(words[1]), int(words[3])
        return [f"{name}[{index}]" for name in words[5:] if name != "," for index in range(min(high, low), max(high, low) + 1)]
    return [name for name in words if name != ","]


def connections(words, directions, widths, where):
    """The nets on an instance's pins, '.PIN(net)' or '.PIN({msb, ..., lsb})', constants and open pins left out."""
    master = words[0]
    if master not in directions:
        raise CannotRun(f"{where}: master {master} of {words[1]} is in none of the kit's LEF files")
    pins = {}
    index = 3
    while words[index] != ")":
        if words[index] != "." or words[index + 2] != "(":
            raise CannotRun(f"{where}: cannot read the pins of {words[1]}")
        pin = words[index + 1]
        index += 3
        if words[index] == "{":
            close = words.index("}", index)
            nets = [word for word in words[index + 1:close] if word != ","]
            index = close + 1
        elif words[index] == ")":
            nets = []
        else:
            nets = [words[index]]
            index += 1
        if words[index] != ")":
            raise CannotRun(f"{where}: cannot read pin {pin} of {words[1]}")
        index += 1
        if words[index] == ",":
            index += 1
        if pin not in directions[master]:
            raise CannotRun(f"{where}: {master} has no pin {pin}")
        width = widths[master].get(pin)
        if width is None and len(nets) > 1:
            raise CannotRun(f"{where}: {len(nets)} nets on the single pin {pin} of {words[1]}")
        if width is not None and nets and len(nets) != width:
            raise CannotRun(f"{where}: {len(nets)} nets on the {width}-bit pin {pin} of {words[1]}")
        for bit, net in enumerate(nets):
            if re.match(r"\d", net):
                continue
            pins[f"{pin}[{width - 1 - bit}]" if width is not None else pin] = net
    if index != len(words) - 1:
        raise CannotRun(f"{where}: text after the pins of {words[1]}")
    return pins


class Layout:
    """Connectivity from the netlist, places and regions from the DEF."""

    def __init__(self, netlist_path, def_path, settings_path):
        self.directions, widths = pin_directions()
        self.instances, self.ports = read_netlist(netlist_path, self.directions, widths)
        self.design = read_def(def_path)
        self.sizes = macro_sizes()
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                direction = self.directions[master][pin.partition("[")[0]]
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port in self.ports["output"]:
            self.loads[port].append((None, port))
        for port in self.ports["input"]:
            self.driver.setdefault(port, (None, port))

        # Floorplan regions as the spare sea takes them
        settings = read_settings(settings_path)
        dbu = self.design["dbu"]
        self.layout = {"core": [value / dbu for value in core_of(self.design)], "srams": [], "channel_um": {}}
        for name, (master, place) in self.design["components"].items():
            if master in SRAM_MASTERS:
                box = [value / dbu for value in outline(self.design, self.sizes, name)]
                self.layout["srams"].append({"name": name, "master": master, "box": box})
                self.layout["channel_um"][master] = float(settings[SRAM_MASTERS[master]])
        middle = (self.layout["core"][0] + self.layout["core"][2]) / 2
        sides = {box["box"][0] < middle for box in self.layout["srams"]}
        if sides != {True, False} or not any("512x32" in sram["master"] for sram in self.layout["srams"]):
            raise CannotRun(f"{def_path}: the regions need SRAMs on both halves of the core and a data SRAM")

    def master(self, name):
        return self.instances[name][0]

    def area(self, master):
        width, height = self.sizes[master]
        return width * height

    def region(self, name):
        if name is None:
            return "pads"
        if name not in self.design["components"] or self.design["components"][name][1] is None:
            raise CannotRun(f"{name} is in the netlist but not placed in the DEF")
        master = self.design["components"][name][0]
        x0, y0, x1, y1 = outline(self.design, self.sizes, name)
        dbu = self.design["dbu"]
        x, y = (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu
        core = self.layout["core"]
        if master.startswith("sg13g2_IOPad") or not (core[0] <= x <= core[2] and core[1] <= y <= core[3]):
            return "pads"
        return region_of(x, y, self.layout)


def endpoint_class(layout, name, pin):
    if name is None:
        return "output_port"
    master = layout.master(name)
    base = pin.partition("[")[0]
    if master.startswith("RM_IHPSG13_2P"):
        found = re.match(r"([AB])_(DIN|ADDR|MEN|WEN|REN|BM)$", base)
        return f"sram_{found[1]}_{found[2]}" if found else "other"
    if master.startswith("sg13g2_IOPad"):
        return "output_port"
    if LOCKUP.search(name.rsplit("/", 1)[-1]):
        return "lockup_latch"
    if base == "SCD":
        return "scan_hop"
    if base == "SCE":
        return "scan_enable"
    if base in ("RESET_B", "SET_B"):
        return "reset_pin"
    if CLOCK_GATE.match(master) and base == "GATE":
        return "clock_gate_enable"
    if REGISTER.match(master) and base == "D":
        return "register_data"
    return "other"


def beyond_logic(layout, name, depth=6):
    """Classes of the endpoints that a logic cell's outputs reach within a few more logic cells."""
    found = set()
    waiting = [(name, 0)]
    seen = {name}
    while waiting:
        current, level = waiting.pop()
        master, pins = layout.instances[current]
        for pin, net in pins.items():
            if layout.directions[master][pin.partition("[")[0]] != "OUTPUT":
                continue
            for load, load_pin in layout.loads[net]:
                if load in seen:
                    continue
                kind = endpoint_class(layout, load, load_pin)
                if kind == "other" and not layout.master(load).startswith(("RM_", "sg13g2_IOPad")) and level < depth:
                    seen.add(load)
                    waiting.append((load, level + 1))
                elif kind != "other":
                    found.add(kind)
    return found or {"none"}


def is_hold(name):
    return HOLD_NAME.search(name) is not None


def class_hold_cells(layout):
    """Class, region and endpoint of every hold cell, and the number of cells whose chain fans out."""
    reached = {}

    def endpoints(net):
        """Pins behind a net past buffers, inverters and delay cells, each with the hold cells on the way to it."""
        if net in reached:
            return reached[net]
        reached[net] = {}
        found = {}
        for name, pin in layout.loads[net]:
            if name is not None and PASS_THROUGH.match(layout.master(name)) and pin == "A":
                pins = layout.instances[name][1]
                output = pins.get("X", pins.get("Y"))
                for endpoint, count in (endpoints(output) if output else {}).items():
                    count += is_hold(name)
                    found[endpoint] = max(found.get(endpoint, 0), count)
            else:
                found.setdefault((name, pin), 0)
        reached[net] = found
        return found

    # A netlist and a DEF of different stages would give counts and areas of different layouts
    in_netlist = {name for name in layout.instances if is_hold(name)}
    in_def = {name for name in layout.design["components"] if is_hold(name)}
    if in_netlist != in_def:
        differing = sorted(in_netlist ^ in_def)
        raise CannotRun(f"the netlist has {len(in_netlist)} hold cells and the DEF {len(in_def)}, "
                        f"{len(differing)} in only one of them (such as {differing[0]})")

    order = {name: index for index, name in enumerate(ENDPOINT_CLASSES)}
    cells = []
    fanning = Counter()
    for name, (master, pins) in sorted(layout.instances.items()):
        if not is_hold(name):
            continue
        if not PASS_THROUGH.match(master) or "X" not in pins:
            raise CannotRun(f"hold cell {name} is a {master} with no output net")
        found = endpoints(pins["X"])

        # A metal-only change can leave the old chain of a rewired pin open, with its cells in place
        if not found:
            cells.append({"name": name, "master": master, "class": "unloaded", "region": layout.region(name),
                          "endpoint": None})
            continue
        endpoint = min(found, key=lambda key: (-found[key], order[endpoint_class(layout, *key)], str(key)))
        kind = endpoint_class(layout, *endpoint)
        if len(found) > 1:
            fanning["endpoints"] += 1
            if len({endpoint_class(layout, *other) for other in found}) > 1:
                fanning["classes"] += 1
        cells.append({"name": name, "master": master, "class": kind, "region": layout.region(endpoint[0]),
                      "endpoint": endpoint})
    return cells, fanning


def clock_cells(layout):
    """Cells that drive clock nets, found back from every clock pin through buffers, inverters and muxes."""
    found = set()
    waiting = [net for name, (master, pins) in layout.instances.items() for pin, net in pins.items()
               if pin in ("CLK", "A_CLK", "B_CLK") or pin in ("GATE", "GATE_N") and master.startswith("sg13g2_dl")]
    seen = set()
    while waiting:
        net = waiting.pop()
        if net in seen or net not in layout.driver:
            continue
        seen.add(net)
        name, _pin = layout.driver[net]
        if name is None:
            continue
        master, pins = layout.instances[name]
        if master.startswith(("RM_", "sg13g2_IOPad")) or REGISTER.match(master):
            continue
        found.add(name)
        if CLOCK_GATE.match(master):
            waiting.append(pins.get("CLK"))
        elif re.match(r"sg13g2_(buf|inv|dlygate|mux2)", master):
            waiting.extend(pins.get(pin) for pin in ("A", "A0", "A1") if pins.get(pin))
    return found


def area_class(name, master, clock):
    last = name.rsplit("/", 1)[-1]
    repair = REPAIR_NAME.fullmatch(last)
    if name.startswith("spare_"):
        return "spare_sea"
    if re.fullmatch(r"eco_(tap_)?\d+", last):
        return "late_change"
    if is_hold(name):
        return "hold_cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna_diodes"
    if master.startswith("sg13g2_tie"):
        return "ties"
    if CLOCK_GATE.match(master):
        return "clock_gates"
    if CLOCK_TREE_NAME.match(last):
        return "clock_tree"
    if repair and repair[1] in REPAIR_PREFIXES:
        return f"repair_{repair[1]}"
    if name in clock:
        return "clock_tree"
    if master.startswith("sg13g2_sdf") or LOCKUP.fullmatch(last):
        return "scan_flops"
    return "logic"


BUFFERING = re.compile(r"sg13g2_(buf|inv)_\d+$")


def tree_loads(layout, name, memo):
    """Loads at the end of the buffer and inverter tree that a placement buffer belongs to, from its root driver."""
    root = name
    for _ in range(64):
        master, pins = layout.instances[root]
        source = layout.driver.get(pins.get("A"))
        if not source or source[0] is None or not BUFFERING.match(layout.master(source[0])):
            break
        root = source[0]
    if root in memo:
        return memo[root]
    count = 0
    waiting = [root]
    while waiting:
        cell = waiting.pop()
        output = next((net for pin, net in layout.instances[cell][1].items() if pin in ("X", "Y")), None)
        for load, _pin in layout.loads.get(output, []):
            if load is not None and BUFFERING.match(layout.master(load)):
                waiting.append(load)
            else:
                count += 1
    memo[root] = count
    return count


def area_by_class(layout):
    """Standard-cell area of the layout by class, fill left out. Placement buffers are split by whether
    their tree serves more loads than the fanout limit of 8, which such a tree must split."""
    clock = clock_cells(layout)
    cells = Counter()
    area = Counter()
    memo = {}
    for name, (master, place) in layout.design["components"].items():
        if not master.startswith("sg13g2_") or master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner") + CORE_FILL):
            continue
        if master not in layout.sizes:
            raise CannotRun(f"no LEF size for {master} of {name}")
        kind = area_class(name, master, clock)
        if kind == "repair_rebuffer" and name in layout.instances:
            kind += "_fanout" if tree_loads(layout, name, memo) > 8 else "_timing"
        cells[kind] += 1
        area[kind] += layout.area(master)
    return cells, area


def rst_table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{str(cell):<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    return "\n".join(lines + [rule]) + "\n"


def print_hold_table(layout, cells, fanning):
    counts = Counter((cell["class"], cell["region"]) for cell in cells)
    regions = [region for region in REGIONS if any(key[1] == region for key in counts)]
    header = ["class"] + regions + ["cells", "area um2"]
    rows = []
    total_area = 0.0
    for kind in ENDPOINT_CLASSES:
        members = [cell for cell in cells if cell["class"] == kind]
        area = sum(layout.area(cell["master"]) for cell in members)
        total_area += area
        if members:
            rows.append([kind] + [counts[kind, region] or "" for region in regions] + [len(members), f"{area:.1f}"])
    rows.append(["total"] + [sum(counts[kind, region] for kind in ENDPOINT_CLASSES) for region in regions]
                + [len(cells), f"{total_area:.1f}"])
    print("Hold cells by the class and region of the endpoint that they protect")
    print(rst_table(header, rows))
    endpoints = {cell["endpoint"] for cell in cells if cell["endpoint"]}
    print(f"{len(cells)} hold cells in front of {len(endpoints)} endpoints. The chains of {fanning['endpoints']} cells fan out "
          f"to several endpoints ({fanning['classes']} of them to endpoints of different classes), and each such cell "
          f"takes the endpoint with the most hold cells in front of it.")
    for kind in ENDPOINT_CLASSES:
        print(f"FIGURE hold_cells_{kind} {sum(cell['class'] == kind for cell in cells)}")
    print(f"FIGURE hold_cell_area_um2 {total_area:.1f}")
    print(f"FIGURE hold_cells {len(cells)}")

    # Logic between a hold cell and its register is unusual, so what lies behind it is shown
    others = defaultdict(Counter)
    for cell in cells:
        if cell["class"] == "other":
            name, pin = cell["endpoint"]
            behind = "/".join(sorted(beyond_logic(layout, name)))
            others[f"{layout.master(name)}/{pin.partition('[')[0]}"][behind] += 1
    if others:
        print("Endpoints of the class other, and the classes behind their logic:")
        for pin, behind in sorted(others.items(), key=lambda item: -sum(item[1].values())):
            print(f"  {pin:<24} {sum(behind.values()):>4}   " + ", ".join(f"{kind} {count}" for kind, count in behind.most_common()))


def area_report(layout, table_path):
    cells, area = area_by_class(layout)
    repairs = sorted(kind for kind in cells if kind.startswith("repair_"))
    order = [kind for kind in AREA_CLASSES[:8] if cells[kind] or kind != "late_change"] + repairs + AREA_CLASSES[8:]
    total = sum(area.values())
    rows = [[kind, cells[kind], f"{area[kind]:.1f}", f"{100 * area[kind] / total:.1f}"] for kind in order]
    rows.append(["total", sum(cells.values()), f"{total:.1f}", "100.0"])
    table = rst_table(["class", "cells", "area um2", "share %"], rows)
    print("Standard-cell area by class, fill left out")
    print(table)
    for kind in order:
        print(f"FIGURE cell_area_{kind}_um2 {area[kind]:.1f}")
    print(f"FIGURE cell_area_um2 {total:.1f}")
    if table_path:
        with open(table_path, "w") as stream:
            stream.write(table)


def write_endpoints(path, layout, cells):
    protected = defaultdict(list)
    for cell in cells:
        if cell["endpoint"]:
            protected[cell["endpoint"]].append(cell)
    with open(path, "w") as stream:
        stream.write("class\tregion\tinstance\tpin\tmaster\thold_cells\n")
        for (name, pin), members in sorted(protected.items(), key=lambda item: (item[1][0]["class"], str(item[0]))):
            master = layout.master(name) if name else "port"
            stream.write(f"{members[0]['class']}\t{members[0]['region']}\t{name or ''}\t{pin}\t{master}\t{len(members)}\n")


def read_timing(paths):
    rows = []
    for path in paths:
        if not os.path.isfile(path):
            raise CannotRun(f"missing {path}")
        lines = open(path).read().splitlines()
        if not lines or lines[0].split("\t") != TIMING_COLUMNS:
            raise CannotRun(f"{path}: the first line is not the header {' '.join(TIMING_COLUMNS)}")
        if len(lines) < 2 or lines[-1] != "end":
            raise CannotRun(f"{path}: no closing line 'end', so the timing session stopped early")
        for number, line in enumerate(lines[1:-1], 2):
            values = line.split("\t")
            if len(values) != len(TIMING_COLUMNS):
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            row = dict(zip(TIMING_COLUMNS, values))
            try:
                row["hold_cells"] = int(row["hold_cells"])
                for key in TIMING_COLUMNS[8:]:
                    row[key] = None if row[key] == "none" else float(row[key])
            except ValueError:
                raise CannotRun(f"{path}:{number}: cannot read '{line}'")
            rows.append(row)
    return rows


def timing_report(paths, table_path):
    rows = read_timing(paths)
    groups = defaultdict(list)
    for row in rows:
        groups[row["class"], row["mode"], row["corner"]].append(row)
    order = {name: index for index, name in enumerate(ENDPOINT_CLASSES + ["func", "shift", "capture", "slow", "fast"])}
    header = ["class", "mode", "corner", "endpoints", "hold cells", "skew median", "skew worst", "hold req median",
              "hold req worst", "slack worst", "slack without hold cells"]
    table_rows = []
    untimed = defaultdict(set)
    worst_corner = {}
    for (kind, mode, corner), members in sorted(groups.items(), key=lambda item: [order.get(key, 99) for key in item[0]]):
        timed = [row for row in members if row["slack"] is not None]
        if len(timed) < len(members):
            untimed[kind, len(members) - len(timed)].add(mode)
        if not timed:
            continue
        skews = [row["capture_arrival"] + row["crpr"] - row["launch_arrival"] for row in timed]
        requirements = [row["requirement"] for row in timed]
        bare = min(row["slack"] - row["hold_delay"] for row in timed)
        table_rows.append([kind, mode, corner, len(timed), sum(row["hold_cells"] for row in timed),
                           f"{statistics.median(skews):.3f}", f"{max(skews):.3f}",
                           f"{statistics.median(requirements):.3f}", f"{max(requirements):.3f}",
                           f"{min(row['slack'] for row in timed):.3f}", f"{bare:.3f}"])
        if kind not in worst_corner or bare < worst_corner[kind][0]:
            worst_corner[kind] = (bare, corner, mode)
    table = rst_table(header, table_rows)
    summary = rst_table(["class", "worst corner", "mode", "slack without hold cells"],
                        [[kind, corner, mode, f"{slack:.3f}"] for kind, (slack, corner, mode)
                         in sorted(worst_corner.items(), key=lambda item: order.get(item[0], 99))])
    print("Hold timing of the endpoints that hold cells protect, in ns. Skew is the capture less the launch clock "
          "arrival, after the reconvergence credit, and the slack without hold cells takes their cell delays off.")
    print(table)
    for (kind, count), modes in sorted(untimed.items(), key=lambda item: order.get(item[0][0], 99)):
        print(f"No hold path in {', '.join(sorted(modes, key=order.get))}: {count} endpoints of {kind}")
    print("\nCorner where each class is worst without its hold cells")
    print(summary)
    for kind, (slack, corner, mode) in sorted(worst_corner.items(), key=lambda item: order.get(item[0], 99)):
        print(f"FIGURE hold_slack_without_cells_{kind}_ns {slack:.3f} {corner} {mode}")
    if not table_rows:
        print("hold classes: no endpoint has a hold path")
        return 1
    if table_path:
        with open(table_path, "w") as stream:
            stream.write(table + "\n" + summary)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", help="routed netlist")
    parser.add_argument("--def", dest="def_path", help="routed DEF, for places and regions")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--max", type=int, help="most hold cells that pass")
    parser.add_argument("--pending", help="pending list that gets a row under the key hold_cells on a miss")
    parser.add_argument("--endpoints", help="write the protected endpoints with their class for hold_classes.tcl")
    parser.add_argument("--area-table", help="write the area by class as an rst table")
    parser.add_argument("--timing", nargs="+", help="TSV files of hold_classes.tcl to sum up by class, mode and corner")
    parser.add_argument("--timing-table", help="write the timing summary as rst tables")
    options = parser.parse_args()

    if options.timing:
        try:
            return timing_report(options.timing, options.timing_table)
        except CannotRun as error:
            print(f"hold classes: cannot run, {error}")
            return 1
    if not options.netlist or not options.def_path:
        parser.error("--netlist and --def are needed unless --timing is given")
    missing = [path for path in (options.netlist, options.def_path, options.settings) if not os.path.isfile(path)]
    if missing:
        return verdict(options, None, f"cannot run, missing {', '.join(missing)}")
    try:
        layout = Layout(options.netlist, options.def_path, options.settings)
        cells, fanning = class_hold_cells(layout)
        print_hold_table(layout, cells, fanning)
        if options.endpoints:
            write_endpoints(options.endpoints, layout, cells)
        area_report(layout, options.area_table)
    except CannotRun as error:
        return verdict(options, None, f"cannot run: {error}")
    except (KeyError, ValueError, IndexError, TypeError) as error:
        return verdict(options, None, f"cannot run: {type(error).__name__} {error}")
    return verdict(options, len(cells), "")


def verdict(options, count, text):
    """The own check's verdict line and pending row, given a limit; a report alone fails only when it cannot run."""
    if count is None:
        print(f"{KEY}: FAIL {text}")
        if options.pending:
            record(KEY, False, text, options.pending)
        return 1
    if options.max is None:
        return 0
    passed = count <= options.max
    text = f"{count} hold cells, {'within' if passed else 'over'} the limit of {options.max}"
    print(f"{KEY}: {'PASS' if passed else 'FAIL'} {text} in {options.netlist}")
    if options.pending:
        record(KEY, passed, text, options.pending)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
