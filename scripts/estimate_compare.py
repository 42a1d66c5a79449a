#!/usr/bin/env python3
"""Estimated against extracted wires of the same netlist, by routed length, as an rst table."""
import argparse
import collections
import sys

ROUTING_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
UPPER_LAYERS = ("Metal4", "Metal5")
BINS = (0, 20, 50, 100, 200, 400, 800, float("inf"))


def read_spef(path):
    """Net name to (capacitance in fF, resistance in ohm, largest driver-to-pin Elmore delay in ps)."""
    names = {}
    nets = {}
    unit = None
    section = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, scale = line.split()[1:3]
                unit = float(value) * {"PF": 1000.0, "FF": 1.0}[scale.upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1]).replace("\\", "")
                net = {"total": float(fields[2]), "driver": None, "caps": collections.Counter(), "res": []}
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                if unit is None:
                    raise ValueError(f"{path} has no capacitance unit")
                nets[name] = summary(net, unit)
                section = None
            elif section == "map":
                fields = line.split()
                if len(fields) == 2 and fields[0].startswith("*"):
                    names[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "conn":
                fields = line.split()
                if len(fields) >= 3 and fields[2] == "O":
                    net["driver"] = fields[1]
            elif section == "cap":
                fields = line.split()
                if len(fields) in (3, 4):
                    net["caps"][fields[1]] += float(fields[-1])
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    net["res"].append((fields[1], fields[2], float(fields[3])))
    if not nets:
        raise ValueError(f"{path} holds no nets")
    return nets


def summary(net, unit):
    resistance = sum(value for _, _, value in net["res"])
    driver = net["driver"]
    if driver is None or not net["res"]:
        return net["total"] * unit, resistance, 0.0
    neighbours = collections.defaultdict(list)
    for first, second, value in net["res"]:
        neighbours[first].append((second, value))
        neighbours[second].append((first, value))

    # Tree from the driver, then downstream capacitance and delay
    parent = {driver: (None, 0.0)}
    order = [driver]
    for node in order:
        for other, value in neighbours[node]:
            if other not in parent:
                parent[other] = (node, value)
                order.append(other)
    downstream = {node: net["caps"][node] * unit for node in order}
    for node in reversed(order[1:]):
        downstream[parent[node][0]] += downstream[node]
    delay = {driver: 0.0}
    for node in order[1:]:
        above, value = parent[node]
        delay[node] = delay[above] + value * downstream[node] * 1e-3
    return net["total"] * unit, resistance, max(delay.values())


def read_routes(path):
    """Net name to routed length in um by layer, from the NETS section of a DEF."""
    routes = {}
    dbu = None
    inside = False
    statement = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("NETS"):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                text = line.strip()
                if text.startswith("- "):
                    statement = [text]
                else:
                    statement.append(text)
                if text.endswith(";"):
                    name, lengths = route_lengths(" ".join(statement), dbu)
                    routes[name] = lengths
    if dbu is None or not routes:
        raise ValueError(f"{path} holds no units or no nets")
    return routes


def route_lengths(text, dbu):
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    lengths = collections.Counter()
    layer = None
    last = None
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            layer = tokens[index + 1]
            last = None
            index += 2
        elif token == "(" and layer is not None:
            end = tokens.index(")", index)
            x, y = tokens[index + 1], tokens[index + 2]
            if last is None:
                point = (float(x), float(y))
            else:
                point = (last[0] if x == "*" else float(x), last[1] if y == "*" else float(y))
                lengths[layer] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / dbu
            last = point
            index = end + 1
        elif token == "RECT":
            index += 6
        else:
            index += 1
    return tokens[1].replace("\\", ""), lengths


def ratio(top, bottom):
    return f"{top / bottom:.2f}" if bottom else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed DEF of the netlist")
    parser.add_argument("--extracted", required=True, help="SPEF of the routed wires, with the corner's factor")
    parser.add_argument("--estimate", action="append", required=True, nargs=2, metavar=("LABEL", "SPEF"),
                        help="SPEF written by an estimate of the same netlist at the same corner")
    parser.add_argument("--clock", default="clknet", help="prefix of the clock nets, which are left out")
    options = parser.parse_args()
    try:
        routes = read_routes(options.routed)
        extracted = read_spef(options.extracted)
        estimates = [(label, read_spef(path)) for label, path in options.estimate]
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"estimate_compare: cannot run: {error}")
        return 1

    names = [name for name in extracted if name in routes and not name.startswith(options.clock)
             and sum(routes[name][layer] for layer in ROUTING_LAYERS) > 0]
    if not names:
        print("estimate_compare: cannot run: no routed signal net is in the extraction")
        return 1
    print(".. list-table:: Signal nets by routed length: extracted capacitance, and each estimate against it")
    print("   :header-rows: 1\n")
    print("   * - Routed (um)\n     - Nets\n     - Upper layers\n     - Extracted (fF)\n     - fF/um")
    for label, _ in estimates:
        print(f"     - {label} C\n     - {label} R\n     - {label} delay")
    for low, high in zip(BINS, BINS[1:]):
        group = [name for name in names if low <= sum(routes[name][layer] for layer in ROUTING_LAYERS) < high]
        if not group:
            continue
        length = sum(routes[name][layer] for name in group for layer in ROUTING_LAYERS)
        upper = sum(routes[name][layer] for name in group for layer in UPPER_LAYERS)
        capacitance = sum(extracted[name][0] for name in group)
        span = f"{low:.0f} and over" if high == float("inf") else f"{low:.0f} to {high:.0f}"
        print(f"   * - {span}\n     - {len(group)}\n     - {100 * upper / length:.0f}%\n"
              f"     - {capacitance / len(group):.1f}\n     - {capacitance / length:.3f}")
        for _, estimate in estimates:
            found = [name for name in group if name in estimate]
            sums = [sum(table[name][column] for name in found) for table in (estimate, extracted) for column in range(3)]
            print(f"     - {ratio(sums[0], sums[3])}\n     - {ratio(sums[1], sums[4])}\n     - {ratio(sums[2], sums[5])}")
    missing = {label: sum(name not in estimate for name in names) for label, estimate in estimates}
    print(f"\n{len(names)} routed signal nets; not in an estimate: {missing}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
