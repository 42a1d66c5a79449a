#!/usr/bin/env python3
"""Spare-cell sea of a routed layout: count by region and domain, reach of every register, channel mouths."""
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import core_of, macro_sizes, outline, read_def, read_settings  # noqa: E402
from check_pending import record  # noqa: E402
from spare_sea import MOUTH_INSET_UM, channels  # noqa: E402

SRAM_MASTERS = {"RM_IHPSG13_2P_512x32_c2_bm_bist": "data_channel_um", "RM_IHPSG13_2P_256x16_c2_bm_bist": "status_channel_um"}
CLOCK_ROOT = re.compile(r"^u_clk_(\w+)_mux/u_mux$")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_LO", "L_HI"}
MODULE_NAME = re.compile(r"^spare_([a-z]+)_(\d+)_")
# A mouth module stands within this distance of its channel's end
MOUTH_TOLERANCE_UM = 2 * MOUTH_INSET_UM


class Failures:
    def __init__(self):
        self.count = 0
        self.first = None

    def check(self, passed, name, detail):
        print(f"{'pass' if passed else 'FAIL'} {name}: {detail}")
        self.count += not passed
        if not passed and self.first is None:
            self.first = f"{name}: {detail}"


def read_spare_gates(path):
    text = open(path).read()
    found = re.search(r"set spare_gates \{([^}]*)\}", text)
    if not found:
        raise ValueError(f"{path}: no spare_gates")
    words = found[1].split()
    return {words[index]: int(words[index + 1]) for index in range(0, len(words), 2)}


def is_register(master):
    return re.match(r"sg13g2_s?dfrbpq?_\d$", master) is not None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--pending", help="pending list that gets a row under the key spare_sea on a miss")
    options = parser.parse_args()
    for path in (options.def_path, options.settings):
        if not os.path.isfile(path):
            return verdict(options, 1, f"cannot run, missing {path}")
    try:
        return run(options)
    except (KeyError, ValueError, IndexError) as error:
        return verdict(options, 1, f"cannot run: {error}")


def run(options):
    failures = Failures()
    settings = read_settings(options.settings)
    gates_wanted = read_spare_gates(options.settings)
    reach = float(settings["spare_reach_um"])
    channel_reach = {"data_channel_um": float(settings["spare_data_channel_reach_um"]),
                     "status_channel_um": float(settings["spare_status_channel_reach_um"])}
    flops_wanted = int(settings["spare_flops"])
    flop_master = settings["spare_flop"]
    design = read_def(options.def_path)
    dbu = design["dbu"]
    sizes = macro_sizes()
    core = [value / dbu for value in core_of(design)]

    def center(name):
        x0, y0, x1, y1 = outline(design, sizes, name)
        return (x0 + x1) / 2 / dbu, (y0 + y1) / 2 / dbu

    # Geometry as the placement step saw it
    layout = {"core": core, "srams": [], "channel_um": {}}
    for name, (master, place) in design["components"].items():
        if master in SRAM_MASTERS:
            box = [value / dbu for value in outline(design, sizes, name)]
            layout["srams"].append({"name": name, "master": master, "box": box})
            layout["channel_um"][master] = float(settings[SRAM_MASTERS[master]])
    if len(layout["srams"]) != 12:
        raise ValueError(f"{len(layout['srams'])} SRAMs in the layout, 12 expected")
    channel_list = channels(layout)
    channel_kind = {sram["name"]: SRAM_MASTERS[sram["master"]] for sram in layout["srams"]}

    def channel_at(x, y):
        for name, x0, y0, x1, y1 in channel_list:
            if x0 <= x <= x1 and y0 <= y <= y1:
                return name, (x0, y0, x1, y1)
        return None, None

    # Connectivity: the net on each pin and the driver of each net
    net_of = {}
    driver = {}
    for net, members in design["nets"].items():
        for inst, pin in members:
            net_of[inst, pin] = net
            if pin in OUTPUT_PINS:
                driver[net] = (inst, pin)

    def domain_of(inst):
        """Clock root of a register, and whether a clock gate lies on the way."""
        net = net_of.get((inst, "CLK"))
        gated = False
        for _ in range(40):
            if net is None or net not in driver:
                return None, gated
            source, _pin = driver[net]
            found = CLOCK_ROOT.match(source)
            if found:
                return found[1], gated
            master = design["components"].get(source, ("", None))[0]
            if "lgcp" in master:
                gated = True
                net = net_of.get((source, "CLK"))
            elif master.startswith(("sg13g2_buf_", "sg13g2_inv_")):
                net = net_of.get((source, "A"))
            else:
                return None, gated
        return None, gated

    def tied(name):
        pins = spare_pins[name]
        return all(re.match(r"spare_\w+_tie(lo|hi)_net_\d+$", net) for pin, net in pins if pin not in OUTPUT_PINS and pin != "CLK")

    spare_pins = defaultdict(list)
    for (inst, pin), net in net_of.items():
        if inst.startswith("spare_"):
            spare_pins[inst].append((pin, net))

    # Modules
    modules = defaultdict(list)
    for name, (master, place) in design["components"].items():
        found = MODULE_NAME.match(name)
        if found:
            modules[f"{found[1]}_{found[2]}"].append((name, master))
        elif name.startswith("spare_"):
            failures.check(False, "module name", f"{name} names no module")
    failures.check(len(modules) > 0, "modules", f"{len(modules)} spare modules, {sum(len(c) for c in modules.values())} cells")

    module_center = {}
    flop_sites = []
    by_region = Counter()
    left = Counter()
    flop_domains = Counter()
    for module, cells in sorted(modules.items()):
        region = module.rsplit("_", 1)[0]
        by_region[region] += 1
        points = [center(name) for name, master in cells if "tie" not in master]
        module_center[module] = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        gates = Counter(master for name, master in cells if master != flop_master and "tie" not in master)
        flops = [name for name, master in cells if master == flop_master]
        failures.check(gates == Counter(gates_wanted) and len(flops) == flops_wanted, f"module {module}",
                       f"{sum(gates.values())} gates, {len(flops)} flops")
        for name in flops:
            domain, gated = domain_of(name)
            failures.check(domain is not None and not gated, f"spare flop {name}",
                           f"clock {'gated ' if gated else ''}{domain or 'not traced to a root'}")
            flop_domains[region, domain] += 1
            flop_sites.append((center(name), domain))
            if tied(name):
                left[region, f"flop {domain}"] += 1
        for name, master in cells:
            if master != flop_master and "tie" not in master and tied(name):
                left[region, "gate"] += 1

    print("Spare modules and flops by region and domain")
    for region in sorted(by_region):
        domains = ", ".join(f"{domain} {count}" for (where, domain), count in sorted(flop_domains.items()) if where == region)
        print(f"  {region:<11} {by_region[region]:>3} modules   flops: {domains}")
    print("Free spares by region")
    for (region, kind), count in sorted(left.items()):
        print(f"  {region:<11} {kind:<12} {count}")

    # A module at both mouths of every channel
    centers = list(module_center.values())
    for name, x0, y0, x1, y1 in channel_list:
        for end in (x0, x1):
            near = [(x, y) for x, y in centers if abs(x - end) <= MOUTH_TOLERANCE_UM and y0 <= y <= y1]
            failures.check(bool(near), f"mouth {name} x={end:.0f}", "module present" if near else "no module")

    # Modules outside the channels' middles, the keep-out and the output-link strip
    blockages = [[value / dbu for value in box] for box in design["blockages"]]
    for module, (x, y) in sorted(module_center.items()):
        channel, box = channel_at(x, y)
        if channel:
            at_end = min(abs(x - box[0]), abs(x - box[2])) <= MOUTH_TOLERANCE_UM
            failures.check(at_end, f"module {module} place", f"in channel {channel} {'at a mouth' if at_end else 'away from its mouths'}")
        for blockage in blockages:
            inside = blockage[0] <= x <= blockage[2] and blockage[1] <= y <= blockage[3]
            if inside:
                failures.check(False, f"module {module} place", "inside a placement blockage")

    # Reach of every register
    register_count = 0
    worst = {"outside": 0.0, "data_channel_um": 0.0, "status_channel_um": 0.0}
    misses = 0
    for name, (master, place) in design["components"].items():
        if not is_register(master) or name.startswith("spare_") or place is None:
            continue
        register_count += 1
        x, y = center(name)
        channel, box = channel_at(x, y)
        if channel:
            kind = channel_kind[channel]
            limit = channel_reach[kind]
            mouth = min((math.hypot(cx - x, cy - y) for cx, cy in centers
                         if box[1] <= cy <= box[3] and min(abs(cx - box[0]), abs(cx - box[2])) <= MOUTH_TOLERANCE_UM),
                        default=math.inf)
            distance = mouth
        else:
            kind = "outside"
            limit = reach
            module = min(math.hypot(cx - x, cy - y) for cx, cy in centers)
            flop = min(math.hypot(fx - x, fy - y) for (fx, fy), domain in flop_sites)
            distance = max(module, flop)
        worst[kind] = max(worst[kind], distance)
        if distance > limit:
            misses += 1
            if misses <= 10:
                print(f"  out of reach: {name} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um against {limit:.0f}")
    print(f"FIGURE spare_modules {len(modules)}")
    print(f"FIGURE spare_cells {sum(len(cells) for cells in modules.values())}")
    print(f"FIGURE spare_reach_worst_um {worst['outside']:.1f}")
    print(f"FIGURE spare_data_channel_reach_worst_um {worst['data_channel_um']:.1f}")
    print(f"FIGURE spare_status_channel_reach_worst_um {worst['status_channel_um']:.1f}")
    failures.check(register_count > 0, "registers", f"{register_count} registers")
    failures.check(misses == 0, "reach", f"{misses} of {register_count} registers out of reach "
                   f"(worst {worst['outside']:.1f} um outside channels against {reach:.0f}, "
                   f"{worst['data_channel_um']:.1f} and {worst['status_channel_um']:.1f} um in data and status channels)")
    print(f"spare sea check: {failures.count} failed")
    return verdict(options, failures.count, f"{failures.count} failed, such as {failures.first}" if failures.count else "")


def verdict(options, failed, text):
    print(f"spare_sea: {'FAIL ' + text if failed else 'PASS sea, reach and channel mouths of ' + options.def_path}")
    if options.pending:
        record("spare_sea", not failed, text, options.pending)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
