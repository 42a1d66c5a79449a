#!/usr/bin/env python3
"""Sites of the spare-cell modules, from the placed registers.

Every SRAM channel gets a module at each mouth. Further modules are then chosen one at a time on a
15 um grid of candidate sites, each where it brings the most registers outside the channels within
reach, until every such register has a module within reach. The four spare flops of a module are shared
out between the clock domains of the registers that it serves, by largest remainder.
"""
import argparse
import math
import sys

import numpy

CANDIDATE_PITCH_UM = 15.0
MOUTH_INSET_UM = 25.0
# A channel reaches down to the SRAM or core edge below it, over the halo gaps
CHANNEL_GAP_UM = 8.0
# Sites closer than this to a module already chosen are left out, so that modules do not overlap
MODULE_SPACING_UM = 60.0


class SeaError(Exception):
    pass


def channels(layout):
    """The channel under each SRAM's pin edge, as (name, x0, y0, x1, y1)."""
    found = []
    for sram in layout["srams"]:
        x0, y0, x1, y1 = sram["box"]
        height = layout["channel_um"][sram["master"]]
        found.append((sram["name"], x0, max(layout["core"][1], y0 - height - CHANNEL_GAP_UM), x1, y0))
    return found


def in_box(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def channel_of(x, y, layout):
    for name, *box in channels(layout):
        if in_box(x, y, box):
            return name
    return None


def region_of(x, y, layout):
    """Floorplan region of a point, from the SRAM stacks: channel, west, east, readout, supervisor, north."""
    if channel_of(x, y, layout):
        return "channel"
    srams = [sram["box"] for sram in layout["srams"]]
    middle = (layout["core"][0] + layout["core"][2]) / 2
    west_edge = max(box[2] for box in srams if box[0] < middle)
    east_edge = min(box[0] for box in srams if box[0] >= middle)
    stack_top = max(box[3] for box in srams)
    data_top = max(box[3] for sram, box in zip(layout["srams"], srams) if "512x32" in sram["master"])
    if y > stack_top:
        return "north"
    if x < west_edge and any(box[0] - 1 <= x and y <= box[3] + 60 for box in srams if box[0] < middle):
        return "west"
    if x > east_edge:
        return "east"
    return "readout" if y <= data_top else "supervisor"


def allowed(x, y, layout):
    if not in_box(x, y, layout["core"]):
        return False
    margin = layout["halo_um"] + 10.0
    for sram in layout["srams"]:
        x0, y0, x1, y1 = sram["box"]
        if in_box(x, y, (x0 - margin, y0 - margin, x1 + margin, y1 + margin)):
            return False
    for box in layout["keepouts"] + layout["strips"]:
        if in_box(x, y, (box[0] - 30, box[1] - 30, box[2] + 30, box[3] + 30)):
            return False
    if channel_of(x, y, layout):
        return False
    return True


def choose_sites(layout, reach):
    registers = layout["registers"]
    mouths = []
    for name, x0, y0, x1, y1 in channels(layout):
        middle = (y0 + y1) / 2
        mouths.append({"kind": "mouth", "channel": name, "x": x0 + MOUTH_INSET_UM, "y": middle})
        mouths.append({"kind": "mouth", "channel": name, "x": x1 - MOUTH_INSET_UM, "y": middle})
    outside = numpy.array([[r["x"], r["y"]] for r in registers if not channel_of(r["x"], r["y"], layout)])
    core = layout["core"]
    candidates = numpy.array([(x, y)
                              for x in numpy.arange(core[0] + CANDIDATE_PITCH_UM / 2, core[2], CANDIDATE_PITCH_UM)
                              for y in numpy.arange(core[1] + CANDIDATE_PITCH_UM / 2, core[3], CANDIDATE_PITCH_UM)
                              if allowed(x, y, layout)])
    chosen = [(site["x"], site["y"]) for site in mouths]
    left = numpy.ones(len(outside), bool)
    for x, y in chosen:
        left &= ((outside - (x, y)) ** 2).sum(1) > reach * reach
    sites = list(mouths)
    while left.any():
        points = outside[left]
        counts = numpy.zeros(len(candidates), int)
        for start in range(0, len(candidates), 256):
            block = candidates[start:start + 256]
            counts[start:start + 256] = (((points[None, :, :] - block[:, None, :]) ** 2).sum(-1) <= reach * reach).sum(1)
        spaced = numpy.ones(len(candidates), bool)
        for x, y in chosen:
            spaced &= ((candidates - (x, y)) ** 2).sum(1) >= MODULE_SPACING_UM ** 2
        counts[~spaced] = 0
        best = int(numpy.argmax(counts))
        if counts[best] == 0:
            stranded = points[0]
            raise SeaError(f"no site within {reach} um of the register at ({stranded[0]:.1f}, {stranded[1]:.1f})")
        x, y = candidates[best]
        chosen.append((float(x), float(y)))
        sites.append({"kind": "grid", "x": float(x), "y": float(y)})
        left &= ((outside - (x, y)) ** 2).sum(1) > reach * reach

    # Grid modules that later ones made redundant are dropped, latest first
    for site in reversed([site for site in sites if site["kind"] == "grid"]):
        others = numpy.array([[other["x"], other["y"]] for other in sites if other is not site])
        nearest = numpy.full(len(outside), numpy.inf)
        for start in range(0, len(others), 64):
            block = others[start:start + 64]
            nearest = numpy.minimum(nearest, ((outside[:, None, :] - block[None, :, :]) ** 2).sum(-1).min(1))
        if (nearest <= reach * reach).all():
            sites.remove(site)
    return sites


def share_flops(sites, layout, flops):
    """Each register is served by its nearest module; a module's flops follow its registers' domains."""
    centres = numpy.array([[site["x"], site["y"]] for site in sites])
    served = [dict() for _ in sites]
    for register in layout["registers"]:
        nearest = int(numpy.argmin(((centres - (register["x"], register["y"])) ** 2).sum(1)))
        domain = register["domain"]
        served[nearest][domain] = served[nearest].get(domain, 0) + 1
    for site, counts in zip(sites, served):
        total = sum(counts.values())
        if total == 0:
            site["flops"] = {"core": flops}
            continue
        quotas = {domain: flops * count / total for domain, count in counts.items()}
        shares = {domain: int(math.floor(quota)) for domain, quota in quotas.items()}
        for domain in sorted(quotas, key=lambda d: (shares[d] - quotas[d], d))[:flops - sum(shares.values())]:
            shares[domain] += 1
        site["flops"] = {domain: count for domain, count in sorted(shares.items()) if count}
        site["registers"] = total


def read_layout(path):
    """The placement step's text: core, halo, channel heights, SRAMs, keep-outs and registers."""
    layout = {"srams": [], "keepouts": [], "strips": [], "registers": [], "channel_um": {}}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        try:
            if words[0] == "core":
                layout["core"] = [float(value) for value in words[1:5]]
            elif words[0] == "halo":
                layout["halo_um"] = float(words[1])
            elif words[0] == "channel":
                layout["channel_um"][words[1]] = float(words[2])
            elif words[0] == "sram":
                layout["srams"].append({"name": words[1], "master": words[2], "box": [float(v) for v in words[3:7]]})
            elif words[0] == "keepout":
                layout["keepouts"].append([float(value) for value in words[1:5]])
            elif words[0] == "strip":
                layout["strips"].append([float(value) for value in words[1:5]])
            elif words[0] == "register":
                layout["registers"].append({"x": float(words[1]), "y": float(words[2]), "domain": words[3]})
            else:
                raise ValueError(words[0])
        except (IndexError, ValueError) as error:
            raise SeaError(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    for key in ("core", "halo_um"):
        if key not in layout:
            raise SeaError(f"{path}: no {key} line")
    if not layout["srams"] or not layout["registers"]:
        raise SeaError(f"{path}: no SRAMs or no registers")

    # Global placement can leave a register over an SRAM or the keep-out; it counts at the nearest edge
    for register in layout["registers"]:
        for x0, y0, x1, y1 in [sram["box"] for sram in layout["srams"]] + layout["keepouts"]:
            x, y = register["x"], register["y"]
            if x0 < x < x1 and y0 < y < y1:
                edges = [(x - x0, (x0, y)), (x1 - x, (x1, y)), (y - y0, (x, y0)), (y1 - y, (x, y1))]
                core = layout["core"]
                inside = [edge for edge in edges
                          if core[0] < edge[1][0] < core[2] and core[1] < edge[1][1] < core[3]]
                register["x"], register["y"] = min(inside)[1]
    return layout


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="text from the placement step: core, SRAMs, keep-outs, registers")
    parser.add_argument("--reach", type=float, required=True, help="reach outside the channels, um")
    parser.add_argument("--flops", type=int, required=True, help="spare flops in a module")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        layout = read_layout(arguments.layout)
        sites = choose_sites(layout, arguments.reach)
    except SeaError as error:
        sys.exit(f"spare_sea.py: {error}")
    share_flops(sites, layout, arguments.flops)
    numbers = {}
    for site in sites:
        region = region_of(site["x"], site["y"], layout) if site["kind"] == "grid" else "mouth"
        numbers[region] = numbers.get(region, 0) + 1
        site["name"] = f"{region}_{numbers[region]}"
    with open(arguments.out, "w") as stream:
        for site in sites:
            flops = " ".join(f"{domain} {count}" for domain, count in site["flops"].items())
            stream.write(f"{site['name']} {site['x']:.2f} {site['y']:.2f} {flops}\n")
    for region, count in sorted(numbers.items()):
        print(f"SEA {region}: {count} modules")
    print(f"SEA {len(sites)} modules for {len(layout['registers'])} registers")


if __name__ == "__main__":
    main()
