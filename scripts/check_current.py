#!/usr/bin/env python3
"""DC current density of every supply wire and via against the technology LEF's limits."""
import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "current_density"
TECH_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref",
                        "sg13g2_stdcell", "lef", "sg13g2_tech.lef")
KIT_LEFS = [os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", path) for path in (
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
)]
BUCKET_UM = 20.0
# Solver nodes sit on a grid of their own, a few nanometres off the drawn shapes
TOLERANCE_UM = 0.01


def read_tech(path):
    """Layers in stack order with type and limit, and the LEF's own vias with their cut counts."""
    layers, vias = [], {}
    block = None
    for line in open(path):
        words = line.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        words[0] = words[0].upper()
        if block is None:
            if words[0] == "LAYER":
                block = {"kind": "LAYER", "name": words[1], "type": None, "limit": None}
            elif words[0] == "VIA":
                block = {"kind": "VIA", "name": words[1], "layer": None, "boxes": collections.defaultdict(list)}
            elif words[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                block = {"kind": words[0], "name": words[1]}
            elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                block = {"kind": words[0], "name": words[0]}
            continue
        if words[0] == "END" and words[1:2] in ([block["name"]], [block["kind"]]):
            if block["kind"] == "LAYER":
                layers.append(block)
            elif block["kind"] == "VIA":
                vias[block["name"]] = block
            block = None
        elif block["kind"] == "LAYER" and words[0] == "TYPE":
            block["type"] = words[1]
        elif block["kind"] == "LAYER" and words[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
            block["limit"] = float(words[2])
        elif block["kind"] == "VIA" and words[0] == "LAYER":
            block["layer"] = words[1]
        elif block["kind"] == "VIA" and words[0] == "RECT" and block["layer"]:
            block["boxes"][block["layer"]].append(tuple(float(value) for value in words[1:5]))
    kinds = {layer["name"]: layer["type"] for layer in layers}
    for via in vias.values():
        via["cut"], via["cuts"] = None, 0
        for name, boxes in via["boxes"].items():
            if kinds.get(name) == "CUT":
                via["cut"], via["cuts"] = name, len(boxes)
    return layers, vias


def read_macros(paths):
    """Size and pin rectangles of every macro and cell, by pin and layer."""
    macros = {}
    for path in paths:
        macro = pin = layer = None
        for line in open(path):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "MACRO":
                macro = macros.setdefault(words[1], {"size": (0.0, 0.0), "pins": {}})
            elif macro is None:
                continue
            elif keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif keyword == "PIN":
                pin = macro["pins"].setdefault(words[1], collections.defaultdict(list))
            elif keyword == "OBS":
                pin = None
            elif keyword == "LAYER" and pin is not None:
                layer = words[1]
            elif keyword == "RECT" and pin is not None and layer:
                pin[layer].append(tuple(float(value) for value in words[-4:]))
            elif keyword == "END" and len(words) > 1 and words[1] in macros:
                macro = pin = layer = None
    return macros


def placed_box(box, place, size):
    """A rectangle of a cell's own frame placed on the die, for the DEF orientations."""
    x, y, orient = place
    width, height = size
    corners = []
    for px, py in ((box[0], box[1]), (box[2], box[3])):
        corners.append({
            "N": (px, py), "S": (width - px, height - py), "FN": (width - px, py), "FS": (px, height - py),
            "E": (py, width - px), "W": (height - py, px), "FE": (height - py, width - px), "FW": (py, px),
        }[orient])
    (x1, y1), (x2, y2) = corners
    return (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def statements(stream):
    pending = []
    for line in stream:
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        pending.append(line)
        if line.endswith(";") or line.startswith("END "):
            yield " ".join(pending).rstrip(";").strip()
            pending = []


def read_def(path, nets, tech_vias, kinds, macros):
    """Supply wires and the supply pins of cells, pads and SRAMs as rectangles in um, and via
    arrays with their cut layer, cut count and outline."""
    dbu, section = 1000, None
    vias, components, pins = {}, {}, {net: [] for net in nets}
    wires = {net: collections.defaultdict(list) for net in nets}
    arrays = {net: [] for net in nets}
    with open(path) as stream:
        for statement in statements(stream):
            words = statement.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] in ("VIAS", "SPECIALNETS", "NETS", "COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END":
                section = None
            elif section == "VIAS" and words[0] == "-":
                vias[words[1]] = generated_via(statement, dbu, kinds)
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
                if place:
                    components[words[1]] = (words[2], (int(place[1]) / dbu, int(place[2]) / dbu, place[3]))
            elif section == "SPECIALNETS" and words[0] == "-" and words[1] in nets:
                head = statement.split("+")[0]
                pins[words[1]] = re.findall(r"\( (\S+) (\S+) \)", head)
                read_special(statement, words[1], dbu, wires, arrays, vias, tech_vias)

    # Pins given as ( * NAME ) join every instance that has such a pin
    for net in nets:
        wildcard = {pin for inst, pin in pins[net] if inst == "*"}
        named = {(inst, pin) for inst, pin in pins[net] if inst != "*"}
        for name, (master, place) in components.items():
            macro = macros.get(master)
            if not macro:
                continue
            for pin, shapes in macro["pins"].items():
                if pin in wildcard or (name, pin) in named:
                    for layer, boxes in shapes.items():
                        wires[net][layer].extend(placed_box(box, place, macro["size"]) + (f"{master} pin",) for box in boxes)
    return wires, arrays


def generated_via(statement, dbu, kinds):
    """Cut layer, cut count and the metal box on each side, relative to the via's origin."""
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups()
    cut = next(layer for layer in layers if kinds.get(layer) == "CUT")
    metals = [layer for layer in layers if layer != cut]
    if "+ CUTSIZE" not in statement:
        boxes = collections.defaultdict(list)
        for layer, *values in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement):
            boxes[layer].append(tuple(int(value) / dbu for value in values))
        return {"cut": cut, "cuts": len(boxes[cut]), "boxes": boxes}
    size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", statement).groups()]
    spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", statement).groups()]
    enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()]
    found = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
    rows, columns = (int(found[1]), int(found[2])) if found else (1, 1)
    half_x = (columns * size[0] + (columns - 1) * spacing[0]) / 2
    half_y = (rows * size[1] + (rows - 1) * spacing[1]) / 2
    boxes = {cut: [(-half_x / dbu, -half_y / dbu, half_x / dbu, half_y / dbu)]}
    for metal, (x, y) in zip(metals, (enclosure[0:2], enclosure[2:4])):
        boxes[metal] = [(-(half_x + x) / dbu, -(half_y + y) / dbu, (half_x + x) / dbu, (half_y + y) / dbu)]
    return {"cut": cut, "cuts": rows * columns, "boxes": boxes}


def read_special(statement, net, dbu, wires, arrays, vias, tech_vias):
    for part in re.split(r"\s(?=\+ ROUTED|NEW )", statement):
        found = re.match(r"(?:\+ ROUTED|NEW) (\w+) (\d+)(.*)", part)
        if not found:
            continue
        layer, width, rest = found[1], int(found[2]) / dbu, found[3]
        shape = re.search(r"\+ SHAPE (\w+)", rest)
        label = shape[1].lower() if shape else "wire"
        points = [(x, y) for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)]
        coordinates = []
        for x, y in points:
            previous = coordinates[-1] if coordinates else (0, 0)
            coordinates.append((previous[0] if x == "*" else int(x) / dbu, previous[1] if y == "*" else int(y) / dbu))
        via_name = re.search(r"\)\s+(\S+)\s*$", rest)
        via = via_name and (vias.get(via_name[1]) or tech_vias.get(via_name[1]))
        if via:
            x, y = coordinates.pop()
            everything = []
            for name, boxes in via["boxes"].items():
                placed = [(x + box[0], y + box[1], x + box[2], y + box[3]) for box in boxes]
                everything.extend(placed)
                if name != via["cut"]:
                    wires[net][name].extend(box + ("via",) for box in placed)
            outline = (min(box[0] for box in everything), min(box[1] for box in everything),
                       max(box[2] for box in everything), max(box[3] for box in everything))
            arrays[net].append((via["cut"], via["cuts"], outline))
        half = width / 2
        for (x1, y1), (x2, y2) in zip(coordinates, coordinates[1:]):
            if y1 == y2:
                box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
            else:
                box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
            wires[net][layer].append(box + (label,))
        for box in re.findall(r"\+ RECT (\w+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", part):
            values = [int(value) / dbu for value in box[1:]]
            wires[net][box[0]].append((min(values[0], values[2]), min(values[1], values[3]),
                                       max(values[0], values[2]), max(values[1], values[3]), label))


class Grid:
    """Boxes in buckets, so that each lookup sees only its neighbourhood."""

    def __init__(self, boxes):
        self.buckets = collections.defaultdict(list)
        for box in boxes:
            for i in range(int(box[0] // BUCKET_UM), int(box[2] // BUCKET_UM) + 1):
                for j in range(int(box[1] // BUCKET_UM), int(box[3] // BUCKET_UM) + 1):
                    self.buckets[i, j].append(box)

    def around(self, x, y):
        return self.buckets.get((int(x // BUCKET_UM), int(y // BUCKET_UM)), [])

    def near(self, x, y):
        i, j = int(x // BUCKET_UM), int(y // BUCKET_UM)
        return [box for di in (-1, 0, 1) for dj in (-1, 0, 1) for box in self.buckets.get((i + di, j + dj), [])]


def inside(point, box, margin=TOLERANCE_UM):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def nearest_array(grid, start, end):
    """The via array under a via segment. The solver joins the nodes nearest to a via, which can lie
    a few um outside its outline, so the closest outline within a bucket is taken."""
    if grid is None:
        return None
    best = None
    for point in (start, end):
        for box in grid.near(*point):
            distance = max(box[0] - point[0], point[0] - box[2], 0) + max(box[1] - point[1], point[1] - box[3], 0)
            if best is None or distance < best[0]:
                best = (distance, box[4])
    return best[1] if best and best[0] <= BUCKET_UM / 2 else None


def conductor_width(grid, start, end):
    """Width across the current, and the kind of shape, of the widest shape that holds the whole
    segment. A segment that crosses from one shape into another, as in a cell's pin, takes the
    narrower of the two."""
    horizontal = abs(end[0] - start[0]) >= abs(end[1] - start[1])

    def across(box):
        return (box[3] - box[1] if horizontal else box[2] - box[0]), box[4]

    holders = [across(box) for box in grid.around(*start) if inside(start, box) and inside(end, box)]
    if holders:
        return max(holders)
    at_start = [across(box) for box in grid.around(*start) if inside(start, box)]
    at_end = [across(box) for box in grid.around(*end) if inside(end, box)]
    if at_start and at_end:
        return min(max(at_start), max(at_end))
    return None, None


def check_net(net, path, layers, wires, arrays, worst, faults, unmatched):
    order = [layer["name"] for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    limits = {layer["name"]: layer["limit"] for layer in layers}
    cut_between = {}
    for index, name in enumerate(order):
        if index and index + 1 < len(order) and limits.get(name) is not None and name not in cut_between:
            cut_between[order[index - 1], order[index + 1]] = name
    grids = {layer: Grid(boxes) for layer, boxes in wires.items()}
    array_grids = collections.defaultdict(list)
    for cut, cuts, box in arrays:
        array_grids[cut].append((box, cuts))
    array_index = {cut: Grid([box + (number,) for number, (box, _) in enumerate(entries)]) for cut, entries in array_grids.items()}
    via_rows = collections.defaultdict(list)
    count = 0

    # Each row is a resistor of the solver between two nodes, with its current in amperes. Nodes
    # on one layer make a wire segment, nodes on two layers a via.
    with open(path) as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) < 7:
            raise ValueError(f"{path} has no header of seven columns")
        for row in reader:
            count += 1
            lower, upper = row[0], row[3]
            start = (float(row[1]), float(row[2]))
            end = (float(row[4]), float(row[5]))
            milliamps = abs(float(row[6])) * 1e3
            if lower == upper:
                if start == end:
                    continue
                width, kind = conductor_width(grids[lower], start, end) if lower in grids else (None, None)
                if width is None:
                    unmatched[f"{lower} wire"] += 1
                    continue
                judge(worst, faults, net, lower, milliamps / width, limits[lower], f"{milliamps:.3g} mA in {width:g} um of {kind}", start)
                continue
            cut = cut_between.get((lower, upper)) or cut_between.get((upper, lower))
            holder = nearest_array(array_index.get(cut), start, end)
            if holder is None:
                unmatched[f"{cut or lower + '-' + upper} via"] += 1
                continue
            via_rows[cut, holder].append((milliamps, start))

    # The solver splits a via array into a few connections. Each is given an equal share of the
    # array's cuts, and the worst connection sets the current of every cut.
    for (cut, holder), rows in via_rows.items():
        cuts = array_grids[cut][holder][1]
        milliamps, start = max(rows)
        per_cut = milliamps * len(rows) / cuts
        judge(worst, faults, net, cut, per_cut, limits[cut], f"{per_cut:.3g} mA a cut in an array of {cuts}", start)
    return count


def judge(worst, faults, net, layer, value, limit, text, where):
    share = 100 * value / limit
    if share > worst[layer][0]:
        worst[layer] = (share, f"{net} {text} at ({where[0]:.2f}, {where[1]:.2f})")
    if share > 100:
        faults.append((share, layer, f"{net} {text} at ({where[0]:.2f}, {where[1]:.2f})"))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tech", default=TECH_LEF)
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    missing = [path for path in [options.def_path, options.tech] + KIT_LEFS + [os.path.join(options.ir, f"{net}.current.csv") for net in options.nets]
               if not os.path.isfile(path)]
    if missing:
        return miss(f"cannot run, missing {', '.join(missing)}")

    print(f"layout {options.def_path}, currents from {options.ir}")
    layers, tech_vias = read_tech(options.tech)
    kinds = {layer["name"]: layer["type"] for layer in layers}
    wires, arrays = read_def(options.def_path, options.nets, tech_vias, kinds, read_macros(KIT_LEFS))
    worst = collections.defaultdict(lambda: (0.0, ""))
    faults, unmatched = [], collections.Counter()
    rows = 0
    for net in options.nets:
        if not wires[net]:
            return miss(f"cannot run, {net} has no wires in {options.def_path}")
        rows += check_net(net, os.path.join(options.ir, f"{net}.current.csv"), layers, wires[net], arrays[net], worst, faults, unmatched)

    limits = {layer["name"]: layer["limit"] for layer in layers}
    print(f"{'layer':<10} {'limit':>10} {'worst':>8}  where")
    for layer in [layer["name"] for layer in layers if layer["name"] in worst]:
        unit = "mA/cut" if kinds[layer] == "CUT" else "mA/um"
        print(f"{layer:<10} {limits[layer]:>5g} {unit:<6} {worst[layer][0]:>6.1f}%  {worst[layer][1]}")
    for what, number in sorted(unmatched.items()):
        print(f"not measured: {number} {what} segments with no DEF shape under both ends")

    figure = max((value for value, _ in worst.values()), default=0.0)
    print(f"FIGURE current_density_pct {figure:.1f}")
    if not worst:
        return miss("cannot run, no segment could be measured")
    if faults:
        share, layer, text = max(faults)
        return miss(f"{len(faults)} segments over the limit, worst {layer} at {share:.0f}% ({text})")
    if unmatched:
        return miss(f"{sum(unmatched.values())} of {rows} segments not measured, such as {next(iter(unmatched))}")
    print(f"{KEY}: PASS worst {figure:.1f}% of the limit over {rows} segments")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
