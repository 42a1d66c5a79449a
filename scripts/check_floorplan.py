#!/usr/bin/env python3
"""Holds a placed design and the flow's settings to the floorplan and scan targets.

Checks utilization, the monitor keep-out, pad sides and order, SRAM orientation and channels,
the scan chains, TopMetal2 spacing beside wide supply wires and the routing layers. Prints one
line per check and exits 1 on any failure.
"""
import argparse
import os
import re
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PLACED_UTILIZATION_GROWTH = 6.0
KEEPOUT_SHARE = 6.0
WIDE_TOPMETAL2_UM = 5.0
WIDE_SPACING_UM = 5.0
PARALLEL_RUN_UM = 50.0
SUPPLY_PADS = ("vdd", "vss", "iovdd", "iovss")
# Core fill carries no logic, so the routed layout is held to the same utilization as the placed one
CORE_FILL = ("sg13g2_fill_", "sg13g2_decap_")
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)")
INVERTERS = re.compile(r"sg13g2_inv_")


class Failures:
    def __init__(self):
        self.count = 0
        self.first = None

    def judge(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        self.count += not passed
        if not passed and self.first is None:
            self.first = f"{name}: {detail}"


def macro_sizes():
    sizes = {}
    for path in LEFS:
        name = None
        for line in open(os.path.join(KIT, path)):
            words = line.split()
            if words[:1] in (["MACRO"], ["SITE"]):
                name = words[1] if words[0] == "MACRO" else None
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text):
    """DEF statements: each runs to its semicolon, and an END line stands alone."""
    pending = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        if not pending and line.startswith("END"):
            yield line
            continue
        pending.append(line)
        if line.endswith(";"):
            yield " ".join(pending)[:-1].strip()
            pending = []


def read_def(path):
    design = {"components": {}, "rows": [], "blockages": [], "nets": {}, "wires": []}
    section = None
    text = open(path).read()
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = [int(value) for value in die.groups()]
    for statement in statements(text):
        words = statement.split()
        if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif words[0] == "ROW":
            design["rows"].append(tuple(int(value) for value in (words[3], words[4], words[7], words[9], words[11])))
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            design["components"][words[1].replace("\\", "")] = (
                words[2], (int(place[2]), int(place[3]), place[4]) if place else None)
        elif section == "BLOCKAGES" and "PLACEMENT" in words:
            box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            design["blockages"].append([int(value) for value in box.groups()])
        elif section == "SPECIALNETS" and words[0] == "-":
            for layer, width, x1, y1, x2, y2 in re.findall(
                    r"(?:ROUTED|NEW) (\w+) (\d+)[^(]*\( (\S+) (\S+)[^)]*\) \( (\S+) (\S+)[^)]*\)", statement):
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = int(width) // 2
                if y1 == y2:
                    box = (min(x1, x2), y1 - half, max(x1, x2), y1 + half)
                else:
                    box = (x1 - half, min(y1, y2), x1 + half, max(y1, y2))
                design["wires"].append((words[1], layer, box))
        elif section == "NETS" and words[0] == "-":
            pins = re.findall(r"\( (\S+) (\S+) \)", statement)
            design["nets"][words[1].replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in pins]
    return design


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"set (\w+) (.+)$", line.strip())
        if found:
            settings[found[1]] = found[2].strip("{}")
    return settings


def read_pad_order(path):
    text = open(path).read()
    table = re.search(r"set pad_order \{(.*?)\n\}", text, re.S)[1]
    return {edge: body.split() for edge, body in re.findall(r"(west|south|east|north)\s+\{([^}]*)\}", table)}


def outline(design, sizes, name):
    master, (x, y, orient) = design["components"][name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return x, y, x + round(width * dbu), y + round(height * dbu)


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def core_of(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[0] + row[2] * row[4] for row in rows), max(row[1] for row in rows) + 3780)


def check_utilization(design, sizes, settings, core, failures):
    dbu = design["dbu"]
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    used = 0.0
    for name, (master, place) in design["components"].items():
        if place and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner") + CORE_FILL):
            width, height = sizes[master]
            used += width * height
    target = 100 * float(settings["core_utilization"])
    share = 100 * used / core_area
    side = ((core[2] - core[0]) / dbu, (core[3] - core[1]) / dbu)
    failures.judge("core square", abs(side[0] - side[1]) < 1.0, f"{side[0]:.2f} x {side[1]:.2f} um")
    failures.judge("utilization", target <= share <= target + PLACED_UTILIZATION_GROWTH,
                   f"{share:.1f}% of the core with layout's buffers and ties (from {target:.0f}%, at most {PLACED_UTILIZATION_GROWTH:.0f} points more)")


def check_keepout(design, sizes, settings, core, failures):
    fraction = float(settings["keepout_fraction"])
    side = fraction * (core[2] - core[0])
    keepout = (core[2] - side, core[3] - side, core[2], core[3])
    share = 100 * fraction ** 2
    failures.judge("keep-out share", abs(share - KEEPOUT_SHARE) < 0.1, f"{share:.2f}% of the core (target {KEEPOUT_SHARE}%)")
    covered = any(box[0] <= keepout[0] + 1 and box[1] <= keepout[1] + 1 and box[2] >= keepout[2] - 1 and box[3] >= keepout[3] - 1
                  for box in design["blockages"])
    failures.judge("keep-out blockage", covered, "a placement blockage covers the north-east corner" if covered else "no placement blockage covers the north-east corner")
    inside = [name for name, (master, place) in design["components"].items()
              if place and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")) and overlap(outline(design, sizes, name), keepout)]
    failures.judge("keep-out empty", not inside, f"{len(inside)} cells inside" + (f", such as {inside[0]}" if inside else ""))
    rows = [row for row in design["rows"] if overlap((row[0], row[1], row[0] + row[2] * row[4], row[1] + 3780), keepout)]
    failures.judge("keep-out rows", not rows, f"{len(rows)} rows reach into it")


def check_pads(design, order, failures):
    die = design["die"]
    pads = {name[len("u_pad_"):]: place for name, (master, place) in design["components"].items() if master.startswith("sg13g2_IOPad")}
    listed = [pad for edge in order.values() for pad in edge]
    failures.judge("pad list", sorted(listed) == sorted(pads) and len(listed) == 72,
                   f"{len(pads)} pads placed, {len(listed)} in the order table")
    for edge, names in order.items():
        positions = []
        for name in names:
            if name not in pads or not pads[name]:
                failures.judge(f"pad {name}", False, "not placed")
                continue
            x, y, _ = pads[name]
            side = min((x - die[0], "west"), (die[2] - x, "east"), (y - die[1], "south"), (die[3] - y, "north"))[1]
            if side != edge:
                failures.judge(f"pad {name}", False, f"on the {side} edge, listed on the {edge}")
            positions.append(y if edge in ("west", "east") else x)
        failures.judge(f"pad order {edge}", positions == sorted(positions), f"{len(names)} pads in the listed order" if positions == sorted(positions) else "pads out of the listed order")
        supplies = sorted(name for name in names if name.rsplit("_", 1)[0] in SUPPLY_PADS)
        failures.judge(f"pad supplies {edge}", len(supplies) == 4 and {name.rsplit("_", 1)[0] for name in supplies} == set(SUPPLY_PADS),
                       " ".join(supplies))


def check_macros(design, sizes, settings, core, failures):
    srams = {name: outline(design, sizes, name) for name, (master, _) in design["components"].items() if master.startswith("RM_IHPSG13")}
    failures.judge("sram count", len(srams) == 12, f"{len(srams)} SRAMs")
    for name, box in sorted(srams.items()):
        master, (_, _, orient) = design["components"][name]
        depth = float(settings["data_channel_um" if "512x32" in master else "status_channel_um"]) * design["dbu"]
        faults = []
        if orient not in ("N", "FS"):
            faults.append(f"orientation {orient}, not R0 or MX")
        if not (core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]):
            faults.append("outside the core")
        channel = (box[0], box[1] - depth, box[2], box[1]) if orient == "N" else (box[0], box[3], box[2], box[3] + depth)
        if channel[1] < core[1] or channel[3] > core[3]:
            faults.append("pin channel leaves the core")
        for other, other_box in srams.items():
            if other != name and overlap(box, other_box):
                faults.append(f"overlaps {other}")
            if other != name and overlap(channel, other_box):
                faults.append(f"pin channel blocked by {other}")
        failures.judge(f"sram {name}", not faults, "; ".join(faults) or f"{'R0' if orient == 'N' else 'MX'}, channel of {depth / design['dbu']:.0f} um clear")


def drivers_of(design):
    """The instance and pin that drive each net, and the nets on each instance pin."""
    pins = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            pins[inst, pin] = net
    return pins


def check_chains(design, chains_path, settings, failures):
    pins = drivers_of(design)
    nets = design["nets"]
    masters = {name: master for name, (master, _) in design["components"].items()}
    chains = []
    for line in open(chains_path):
        words = line.replace("\\", "").split()
        if words and words[0] == "chain":
            chains.append(words[1:])
    count = int(settings["scan_chains"])
    failures.judge("chain count", len(chains) == count, f"{len(chains)} chains (target {count})")
    lengths = [sum(1 for word in chain if word.count(":") == 2) for chain in chains]
    if lengths:
        spread = (max(lengths) - min(lengths)) / (sum(lengths) / len(lengths))
        limit = float(settings["scan_balance"])
        failures.judge("chain balance", spread <= limit, f"lengths {lengths}, spread {100 * spread:.2f}% (at most {100 * limit:.0f}%)")
    flops = {name for name, master in masters.items() if re.match(r"sg13g2_sdf", master)}
    stitched = {word.split(":")[0] for chain in chains for word in chain if word.count(":") == 2}
    failures.judge("chain coverage", flops == stitched, f"{len(stitched)} of {len(flops)} scan flops in chains")

    def source(net):
        """Follow buffers and inverter pairs back from a net to the pin that drives it."""
        inverted = False
        for _ in range(64):
            driver = next(((inst, pin) for inst, pin in nets.get(net, []) if pin in ("Q", "X", "p2c", "Y")), None)
            master = masters.get(driver[0], "") if driver else ""
            if BUFFERS.match(master) or INVERTERS.match(master):
                inverted ^= bool(INVERTERS.match(master))
                net = pins.get((driver[0], "A"))
                continue
            return None if inverted else driver
        return None

    for chain in chains:
        start, members, end = chain[0], chain[1:-1], chain[-1]
        previous, previous_domain, faults = (start, "p2c"), None, []
        for word in members:
            if word.startswith("lockup:"):
                latch = word.split(":", 1)[1]
                if source(pins.get((latch, "D"))) != previous:
                    faults.append(f"{latch} is not fed by {previous[0]}")
                previous = (latch, "Q")
                continue
            name, root, inverted = word.rsplit(":", 2)
            if source(pins.get((name, "SCD"))) != previous:
                faults.append(f"{name} is not fed by {previous[0]}")
            if previous_domain and (root, inverted) != previous_domain and previous[0] == prior_flop \
                    and not (previous_domain[1] == "1" and inverted == "0"):
                faults.append(f"no lockup latch between {prior_flop} and {name}")
            previous, previous_domain, prior_flop = (name, "Q"), (root, inverted), name
        scan_out = end.split(":", 1)[1].replace("\\", "")
        if source(pins.get((scan_out, "A1"))) != previous:
            faults.append(f"{scan_out} is not fed by the last flop")
        if re.search(r"(^|[./])meta(\$|\[|$)", previous[0]):
            faults.append(f"ends on the synchronizer stage {previous[0]}")
        failures.judge(f"chain {start}", not faults, "; ".join(faults[:3]) or f"stitched to {scan_out}, lockups at every clock change")


def check_topmetal2(design, failures):
    """TopMetal2 wider than 5 um keeps 5 um from any line that runs beside it for over 50 um."""
    dbu = design["dbu"]
    shapes = [box for _, layer, box in design["wires"] if layer == "TopMetal2"]
    faults = []
    for index, one in enumerate(shapes):
        for other in shapes[index + 1:]:
            widths = [min(box[2] - box[0], box[3] - box[1]) / dbu for box in (one, other)]
            if max(widths) <= WIDE_TOPMETAL2_UM:
                continue
            run_x = min(one[2], other[2]) - max(one[0], other[0])
            run_y = min(one[3], other[3]) - max(one[1], other[1])
            for run, gap in ((run_x, -run_y), (run_y, -run_x)):
                if run / dbu > PARALLEL_RUN_UM and 0 < gap / dbu < WIDE_SPACING_UM:
                    faults.append(f"{gap / dbu:.2f} um at ({one[0] / dbu:.1f}, {one[1] / dbu:.1f})")
    failures.judge("TopMetal2 wide spacing", not faults,
                   f"{len(shapes)} supply wires, {len(faults)} wide pairs closer than {WIDE_SPACING_UM:g} um" + (f", such as {faults[0]}" if faults else ""))


def check_layers(settings, failures):
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        passed = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS and SIGNAL_LAYERS.index(low) <= SIGNAL_LAYERS.index(high)
        failures.judge(key, passed and high == "Metal5", f"{low} to {high} (within Metal1 to Metal5, up to Metal5)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--pending", help="pending list that gets a row under the key floorplan on a miss")
    options = parser.parse_args()

    missing = [path for path in (options.def_path, options.chains, options.settings, options.floorplan) if not os.path.isfile(path)]
    if missing:
        print(f"floorplan check: cannot run, missing {', '.join(missing)}")
        return verdict(options, 1, f"cannot run, missing {', '.join(missing)}")

    failures = Failures()
    sizes = macro_sizes()
    design = read_def(options.def_path)
    settings = read_settings(options.settings)
    core = core_of(design)
    check_utilization(design, sizes, settings, core, failures)
    check_keepout(design, sizes, settings, core, failures)
    check_pads(design, read_pad_order(options.floorplan), failures)
    check_macros(design, sizes, settings, core, failures)
    check_chains(design, options.chains, settings, failures)
    check_topmetal2(design, failures)
    check_layers(settings, failures)
    print(f"floorplan check: {failures.count} failed")
    return verdict(options, failures.count, f"{failures.count} failed, such as {failures.first}" if failures.count else "")


def verdict(options, failed, text):
    """The own checks' verdict line and pending row, when a pending list is given."""
    if options.pending:
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from check_pending import record
        print(f"floorplan: {'FAIL ' + text if failed else 'PASS every floorplan and scan target of ' + options.def_path}")
        record("floorplan", not failed, text, options.pending)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
