#!/usr/bin/env python3
"""Netlist side of a metal-only change on the late change's routed database.

The cone step finds the registers whose next state differs between the late change's routed netlist
and the patched synthesis, with cut points at nets of the routed netlist itself, and writes the cone
as a small module for synthesis onto the masters of the spare cells. The map step reads that
synthesis back, puts new registers onto the spare flop master and checks the whole change against the
patched netlist.

The routed netlist serves as the frozen side, rather than the late change's synthesis, because the
two name their nets alike but not always for the same function: the late synthesis numbers its nets
anew, and repair in the layout can leave a net's name on the other side of an inverter it adds.
"""
import argparse
import json
import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import eco_cones  # noqa: E402
from eco_cones import EcoError  # noqa: E402

GENERATOR = "scripts/metal_cones.py"
PREFIX = "metal"
CONE_MODULE = "metal_cone"
# Four times the late change's words: the change's nets are matched against the whole routed netlist
MATCH_WORDS = 4 * eco_cones.MATCH_WORDS
CHECK_WORDS = 4 * eco_cones.CHECK_WORDS

# Models of the hold loop that replaces a clock gate; synthesis of the cone maps them again
HOLD_MUX = ("sg13g2_mux2_1", "A0", "A1", "S", "X")
ENABLE_OR = ("sg13g2_or2_1", "A", "B", "X")
# Synthesis maps nothing without a buffer in its library. Where the sea has none, this one is let
# in, and the map step refuses it unless a free spare can stand for it.
STAND_IN_BUFFER = "sg13g2_buf_1"


# Routed netlist: free spares

def free_spares(routed):
    """Every master of the spare cells, with the number of its free spares.

    A spare is free while its outputs are open and its inputs sit on nets of spare tie cells, the
    clock pin of a spare flop aside, which is on a leaf of its domain's tree.
    """
    spares = [instance for name, instance in routed.instances.items() if name.startswith("spare_")]
    tie_nets = set()
    for instance in spares:
        if not instance.model.inputs:
            tie_nets |= {instance.pins.get(pin) for pin in instance.model.outputs} - {None}
    counts = {}
    for instance in spares:
        model = instance.model
        if not model.inputs:
            continue
        counts.setdefault(model.name, 0)
        inputs_tied = all(instance.pins.get(pin) in tie_nets for pin in model.inputs if pin not in model.clock_pins)
        outputs_open = not any(instance.pins.get(pin) for pin in model.outputs)
        if inputs_tied and outputs_open:
            counts[model.name] += 1
    if not any(counts.values()):
        raise EcoError(f"{routed.label}: no free spare cell")
    return counts


# Clock gates in front of new registers

def find_gate(netlist, net):
    """The clock gate that drives a clock net through buffers, or None."""
    driver = netlist.drivers.get(net)
    while driver is not None and driver[0].model.kind == "logic" and driver[0].model.is_buffer:
        net = driver[0].pins[driver[0].model.inputs[0]]
        driver = netlist.drivers.get(net)
    if driver is None or not driver[0].model.clock_gate:
        return None
    return driver[0]


def plain_output(model):
    if "Q" in model.outputs:
        return "Q"
    if len(model.outputs) != 1:
        raise EcoError(f"{model.name} has no Q and several outputs")
    return model.outputs[0]


def free_running(frozen, patched, cells):
    """Move every new register that sits behind a clock gate onto the gate's own clock.

    Spare flops are sinks of the free-running trees, so the gate's enable goes into the data path
    instead: D becomes (enable ? D : Q), where enable is the OR of the gate's enable pins (the
    functional enable and the scan test enable).
    """
    moved = []
    count = 0

    def new_net():
        nonlocal count
        count += 1
        name = f"{PREFIX}_hold_net_{count}"
        if name in frozen.nets or name in patched.nets:
            raise EcoError(f"a netlist already has a net {name}")
        return name

    def add_cell(master, pins):
        name = f"{PREFIX}_hold_{count}_{len(patched.instances)}"
        patched.instances[name] = eco_cones.Instance(name, cells[master], pins)

    for instance in list(patched.instances.values()):
        model = instance.model
        if model.kind != "state" or model.clock_gate or instance.name in frozen.instances:
            continue
        for clock_pin in sorted(model.clock_pins):
            gate = find_gate(patched, instance.pins.get(clock_pin))
            if gate is None:
                continue
            gate_clock = sorted(gate.model.clock_pins)
            if len(gate_clock) != 1:
                raise EcoError(f"clock gate {gate.name} ({gate.model.name}) has no single clock pin")
            clock_net = gate.pins[gate_clock[0]]
            if find_gate(patched, clock_net) is not None:
                raise EcoError(f"new register {instance.name} sits behind two clock gates")
            enables = [gate.pins[pin] for pin in gate.model.inputs if pin not in gate.model.clock_pins]
            data_pins = [pin for pin in model.inputs if pin not in model.clock_pins | model.reset_pins]
            if len(data_pins) != 1 or not enables:
                raise EcoError(f"new register {instance.name} ({model.name}) behind {gate.name} has no single data pin")

            enable = enables[0]
            for other in enables[1:]:
                master, first, second, output = ENABLE_OR
                joined = new_net()
                add_cell(master, {first: enable, second: other, output: joined})
                enable = joined

            output_pin = plain_output(model)
            if instance.pins.get(output_pin) is None:
                instance.pins[output_pin] = new_net()
            master, low, high, select, output = HOLD_MUX
            held = new_net()
            add_cell(master, {low: instance.pins[output_pin], high: instance.pins[data_pins[0]], select: enable, output: held})
            instance.pins[data_pins[0]] = held
            instance.pins[clock_pin] = clock_net
            moved.append((instance.name, gate.name))

    # New gates that clock nothing now are dropped
    if moved:
        patched.index()
        for name in sorted({gate for _, gate in moved}):
            gate = patched.instances[name]
            loaded = any(patched.loads.get(gate.pins.get(pin)) for pin in gate.model.outputs)
            if name not in frozen.instances and not loaded:
                del patched.instances[name]
        patched.index()
    return moved


def hold_inputs(netlist, cells, ports):
    """Input ports held at 0 in the functional mode, driven by a tie cell of the model."""
    tie = next((model for model in cells.values() if model.evaluate is not None and not model.inputs
                and len(model.outputs) == 1 and model.evaluate((1 << 64) - 1)[0] == 0), None)
    if tie is None:
        raise EcoError("no tie-low cell in the Liberty")
    for port in ports:
        if port not in netlist.inputs:
            raise EcoError(f"{netlist.label} has no input port {port}")
        netlist.inputs.remove(port)
        netlist.instances[f"{PREFIX}_hold_{port}"] = eco_cones.Instance(f"{PREFIX}_hold_{port}", tie, {tie.outputs[0]: port})
    netlist.index()


def read_netlists(options, cells):
    frozen = eco_cones.read_netlist(options.frozen, cells, "routed netlist")
    patched = eco_cones.read_netlist(options.patched, cells, "patched netlist")
    for netlist in (frozen, patched):
        hold_inputs(netlist, cells, options.hold)
    moved = free_running(frozen, patched, cells)
    return frozen, patched, moved


def check_against(result, patched, seed):
    """Every register, macro and port input of the patched netlist, compared with the result.

    The routed side has more of them (scan pins, lockup latches, spare flops, antenna diodes), which
    the patched netlist never has and which are not compared.
    """
    result_values, _ = eco_cones.simulate(result, seed, CHECK_WORDS)
    patched_values, _ = eco_cones.simulate(patched, seed, CHECK_WORDS)
    result_points = result.endpoints()
    faults = []
    compared = {}
    for key, net in sorted(patched.endpoints().items()):
        if key not in result_points:
            faults.append(f"{key} is missing from the result")
            continue
        kind = "output ports" if key.startswith("port ") else "register and macro inputs"
        compared[kind] = compared.get(kind, 0) + 1
        if result_values[result_points[key]] != patched_values[net]:
            faults.append(f"{key} differs")
    return compared, faults


def reads_new_registers(frozen, patched):
    """Patched nets with a new register in their fan-in, through logic.

    Random words can miss a change that hides behind a wide compare (a load enable that now also
    compares the new mask with its held copy), so such nets are copied whole and never matched to a
    frozen net, and a register that reads one counts as changed.
    """
    pending = []
    for name, instance in patched.instances.items():
        if instance.model.kind == "state" and name not in frozen.instances:
            pending += [instance.pins[pin] for pin in instance.model.outputs if instance.pins.get(pin)]
    found = set()
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for load, _ in patched.loads.get(net, ()):
            if load.model.kind == "logic":
                pending += [load.pins[pin] for pin in load.model.outputs if load.pins.get(pin)]
    return frozenset(found)


def changed_registers(old, old_values, new, new_values, never_cut):
    """Names of the registers and clock gates of new whose inputs differ from old, read a net of
    never_cut, or that old lacks."""
    names = set()
    for name, instance in new.instances.items():
        if instance.model.kind != "state":
            continue
        twin = old.instances.get(name)
        if twin is None:
            names.add(name)
            continue
        for pin in instance.model.inputs:
            net = instance.pins.get(pin)
            if new_values.get(net) != old_values.get(twin.pins.get(pin)) or net in never_cut:
                names.add(name)
                break
    return names


# Cone module

def spec_key(spec):
    if "frozen" in spec:
        return ("frozen", spec["frozen"])
    if "new" in spec:
        return ("new", spec["new"])
    raise EcoError(f"cone pin without frozen or new net: {spec}")


def write_cone(change, cells, path):
    """The copied cells as one module: cut points and new register outputs in, register pins out."""
    driven = {}
    read = set()
    for cell in change["cells"]:
        model = cells[cell["master"]]
        for pin, spec in cell["pins"].items():
            if pin in model.outputs:
                driven[spec_key(spec)] = cell["name"]
            else:
                read.add(spec_key(spec))
    used = set()
    for register in change["registers"]:
        for spec in register["pins"].values():
            if "like_pin" not in spec:
                used.add(spec_key(spec))

    inputs = sorted(read - set(driven))
    outputs = sorted(key for key in driven if key in used)
    unread = sorted(key for key in driven if key not in used and key not in read)
    if unread:
        raise EcoError(f"cone cells drive nets that nothing reads: {[name for _, name in unread][:5]}")
    names = {}
    for number, key in enumerate(inputs):
        names[key] = f"in_{number}"
    for number, key in enumerate(outputs):
        names[key] = f"out_{number}"
    for key in sorted(driven):
        names.setdefault(key, f"net_{len(names)}")

    lines = [f"// Generated by {GENERATOR}: cone of the metal-only change", ""]
    lines.append(f"module {CONE_MODULE} ({', '.join(names[key] for key in inputs + outputs)});")
    lines += [f"  input {names[key]};" for key in inputs]
    lines += [f"  output {names[key]};" for key in outputs]
    lines += [f"  wire {names[key]};" for key in sorted(driven) if key not in outputs]
    lines.append("  wire M = 1'b1;")
    for cell in change["cells"]:
        model = cells[cell["master"]]
        operands = {pin: names[spec_key(spec)] for pin, spec in cell["pins"].items() if pin in model.inputs}
        for pin in model.outputs:
            if pin not in cell["pins"]:
                continue
            expression = eco_cones.compile_function(model.functions[pin], operands)
            lines.append(f"  assign {names[spec_key(cell['pins'][pin])]} = {expression};  // {cell['name']}")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    ports = {names[key]: {key[0]: key[1]} for key in inputs + outputs}
    return ports, len(inputs), len(outputs)


def cone_step(options):
    started = time.monotonic()
    cells = eco_cones.load_cells(options.liberty)
    frozen, patched, moved = read_netlists(options, cells)
    late = eco_cones.read_netlist(options.late, cells, "late synthesis")
    hold_inputs(late, cells, options.hold)
    layout_only = {name for name, instance in frozen.instances.items()
                   if instance.model.kind in ("state", "macro") and name not in late.instances}
    pinned = sum(bool(frozen.instances[name].model.inputs) for name in layout_only)
    print(f"routed: {len(frozen.instances)} cells ({pinned} registers and macros with inputs that the layout "
          f"alone has), patched: {len(patched.instances)} cells")
    for register, gate in moved:
        print(f"  {register}: clock taken from ahead of {gate}, its enable held in the data path")

    frozen_values, mask = eco_cones.simulate(frozen, options.seed, MATCH_WORDS)
    patched_values, _ = eco_cones.simulate(patched, options.seed, MATCH_WORDS)
    late_values, _ = eco_cones.simulate(late, options.seed, MATCH_WORDS)
    never_cut = reads_new_registers(frozen, patched)
    builder, registers = eco_cones.build_change(frozen, patched, frozen_values, patched_values, mask,
                                                prefix=PREFIX, layout_only=layout_only, never_cut=never_cut)
    dead = eco_cones.dead_cells(frozen, registers, builder)
    eco_cones.report_change(builder, registers, dead, frozen)

    # The late change's own synthesis must name the same registers as its routed netlist does
    listed = {entry["name"] for entry, _, _ in registers}
    against_late = changed_registers(late, late_values, patched, patched_values, never_cut)
    if listed != against_late:
        only_routed = sorted(listed - against_late)[:5]
        only_late = sorted(against_late - listed)[:5]
        raise EcoError(f"changed registers differ against the late synthesis: only here {only_routed}, "
                       f"only there {only_late}")

    outputs = {}
    for entry, _, _ in registers:
        for name in (entry["name"], entry.get("like")):
            instance = frozen.instances.get(name)
            if instance is not None:
                pin = plain_output(instance.model)
                if instance.pins.get(pin):
                    outputs[name] = instance.pins[pin]
    change = {
        "generator": GENERATOR,
        "registers": [entry for entry, _, _ in registers],
        "cells": builder.cells,
        "left_in_place": dead,
        "outputs": outputs,
        "net_count": builder.net_count,
        "held": [register for register, _ in moved],
    }

    os.makedirs(options.out, exist_ok=True)
    ports, inputs, cone_outputs = write_cone(change, cells, os.path.join(options.out, "cone.v"))
    change["cone_ports"] = ports
    spares = free_spares(frozen)
    logic = sorted(master for master in spares if cells[master].kind == "logic")
    flops = sorted(master for master in spares if cells[master].kind == "state" and spares[master])
    if not any(cells[master].is_buffer for master in logic):
        logic.append(STAND_IN_BUFFER)
    change["spares"] = spares
    change["flop_masters"] = flops
    with open(os.path.join(options.out, "masters.txt"), "w") as stream:
        stream.write("\n".join(logic) + "\n")
    with open(os.path.join(options.out, "change.json"), "w") as stream:
        json.dump(change, stream, indent=1)
        stream.write("\n")

    print("\nFree spares in the routed netlist")
    for master, count in sorted(spares.items()):
        print(f"  {master:24} {count:5}")
    print(f"\ncone: {len(builder.cells)} cells, {inputs} inputs, {cone_outputs} outputs; "
          f"{len(registers)} registers ({sum(entry['new'] for entry, _, _ in registers)} new), "
          f"{len(dead)} cells left in place without loads")
    print(f"run time {time.monotonic() - started:.1f} s")
    return 0


# Map step

ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*=\s*([^;]+?)\s*;\s*$", re.M)


def read_mapped(path, cells):
    """Cells of the synthesized cone, and the port aliases that synthesis wrote as assignments."""
    if not os.path.isfile(path):
        raise EcoError(f"missing synthesized cone {path}")
    with open(path) as stream:
        text = stream.read()
    aliases = {}
    for target, source in ASSIGN.findall(text):
        if not re.fullmatch(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*", source):
            raise EcoError(f"{path}: cone output {target} is {source}, not a net")
        aliases[eco_cones.database_name(target)] = eco_cones.database_name(source)
    stripped = path + ".cells"
    with open(stripped, "w") as stream:
        stream.write(ASSIGN.sub("", text))
    modules = eco_cones.VerilogReader(stripped).read()
    os.remove(stripped)
    if CONE_MODULE not in modules or len(modules) != 1:
        raise EcoError(f"{path}: expected the one module {CONE_MODULE}, found {sorted(modules)}")
    module = modules[CONE_MODULE]
    instances = []
    for master, name, connections, _ in module.instances:
        model = cells.get(master)
        if model is None:
            raise EcoError(f"{path}: unknown cell {master}")
        pins = {}
        for pin, expression in connections:
            if len(expression) != 1 or expression[0][0] != "name":
                raise EcoError(f"{path}: {name}.{pin} is not one net")
            pins[pin] = expression[0][1]
        instances.append((name, model, pins))
    return instances, aliases


def stand_in_inverters(instances, cells, spares):
    """Inverters beyond the free inverter spares become NAND or NOR spares with both inputs joined."""
    mask = (1 << 64) - 1
    probe = 0x5A3C96E1F00FC3A5
    used = {}
    for _, model, _ in instances:
        used[model.name] = used.get(model.name, 0) + 1
    result = []
    for name, model, pins in instances:
        inverter = model.evaluate is not None and len(model.inputs) == 1 and len(model.outputs) == 1 \
            and model.evaluate(mask, probe)[0] == mask ^ probe
        if not inverter or used[model.name] <= spares.get(model.name, 0):
            result.append((name, model, pins))
            continue
        for master in sorted(spares):
            other = cells[master]
            if other.evaluate is None or len(other.inputs) != 2 or len(other.outputs) != 1:
                continue
            if other.evaluate(mask, probe, probe)[0] != mask ^ probe or used.get(master, 0) >= spares[master]:
                continue
            source = pins[model.inputs[0]]
            result.append((name, other, {other.inputs[0]: source, other.inputs[1]: source,
                                         other.outputs[0]: pins[model.outputs[0]]}))
            used[model.name] -= 1
            used[master] = used.get(master, 0) + 1
            print(f"{name}: {model.name} stands on a {master} with both inputs joined")
            break
        else:
            result.append((name, model, pins))
    return result


def map_step(options):
    started = time.monotonic()
    cells = eco_cones.load_cells(options.liberty)
    with open(options.change) as stream:
        change = json.load(stream)
    masters = set(open(options.masters).read().split())
    instances, aliases = read_mapped(options.mapped, cells)

    # Ports of the cone back to change-list nets
    ports = change["cone_ports"]
    net_count = change["net_count"]
    specs = dict(ports)
    substitute = {}
    for target, source in aliases.items():
        if target not in ports or "new" not in ports[target]:
            raise EcoError(f"synthesis assigned {target}, which is no cone output")
        if source in ports:
            substitute[ports[target]["new"]] = ports[source]
        else:
            specs[source] = ports[target]

    instances = stand_in_inverters(instances, cells, change["spares"])
    frozen, patched, _ = read_netlists(options, cells)
    mapped_cells = []
    for name, model, pins in instances:
        if model.name not in masters:
            raise EcoError(f"synthesis used {model.name} for {name}, which is no master of the spare cells")
        cell = {"name": f"{PREFIX}_{len(mapped_cells) + 1}", "master": model.name, "pins": {}}
        for pin, net in pins.items():
            if net not in specs:
                net_count += 1
                specs[net] = {"new": f"{PREFIX}_net_{net_count}"}
                if specs[net]["new"] in frozen.nets:
                    raise EcoError(f"the routed netlist already has a net {specs[net]['new']}")
            cell["pins"][pin] = specs[net]
        mapped_cells.append(cell)
    driven = {spec["new"] for cell in mapped_cells for pin, spec in cell["pins"].items()
              if pin in cells[cell["master"]].outputs}

    # Registers: the same pins, new ones on the spare flop master
    flops = change["flop_masters"]
    registers = []
    for entry in change["registers"]:
        entry = json.loads(json.dumps(entry))
        for pin, spec in entry["pins"].items():
            if "new" in spec and spec["new"] in substitute:
                entry["pins"][pin] = substitute[spec["new"]]
        model = cells[entry["master"]]
        if not entry["new"]:
            moved = sorted(pin for pin in entry["pins"] if pin in model.clock_pins)
            if moved:
                raise EcoError(f"the change moves the clock pin {moved[0]} of {entry['name']}, "
                               "which a metal-only change cannot do")
        else:
            if model.clock_gate:
                raise EcoError(f"new clock gate {entry['name']} still clocks registers, and the sea has no spare gate")
            fitting = [master for master in flops if cells[master].clock_pins == model.clock_pins
                       and cells[master].reset_pins == model.reset_pins
                       and set(entry["pins"]) <= set(cells[master].pins())]
            if not fitting:
                raise EcoError(f"new register {entry['name']} ({model.name}, pins {sorted(entry['pins'])}) "
                               f"fits no spare flop master ({', '.join(flops) or 'none free'})")
            entry["master"] = fitting[0]
        registers.append(entry)
    for entry in registers:
        for pin, spec in entry["pins"].items():
            if "new" in spec and spec["new"].startswith(PREFIX + "_net_") and spec["new"] not in driven \
                    and not any(spec == other["pins"].get(plain_output(cells[other["master"]]))
                                for other in registers if other["new"]):
                raise EcoError(f"{entry['name']}/{pin} reads {spec['new']}, which no mapped cell drives")

    mapped = {
        "generator": GENERATOR,
        "registers": registers,
        "cells": mapped_cells,
        "dead": [],
        "outputs": change["outputs"],
        "left_in_place": change["left_in_place"],
    }
    if options.break_for_test:
        eco_cones.break_change(mapped, cells)

    # The mapped change on the late change's netlist must equal the patched netlist
    result = eco_cones.apply_change(frozen, mapped, cells)
    seed = options.seed + eco_cones.CHECK_SEED_OFFSET
    compared, faults = check_against(result, patched, seed)
    summary = ", ".join(f"{count} {kind}" for kind, count in compared.items())
    patterns = 64 * CHECK_WORDS
    if faults:
        print(f"self-check FAILED (seed {seed}, {patterns} patterns, {summary}): {len(faults)} faults")
        for fault in faults[:20]:
            print(f"  {fault}")
        return 1
    if options.break_for_test:
        print("self-check passed a broken change list")
        return 2
    print(f"self-check passed (seed {seed}, {patterns} patterns): {summary} equal to the patched netlist")

    used = {}
    for cell in mapped_cells:
        used[cell["master"]] = used.get(cell["master"], 0) + 1
    for entry in registers:
        if entry["new"]:
            used[entry["master"]] = used.get(entry["master"], 0) + 1
    print("\nSpares needed against the free spares of the whole chip")
    short = []
    for master, count in sorted(used.items()):
        free = change["spares"].get(master, 0)
        print(f"  {master:24} {count:5} of {free}")
        if count > free:
            short.append(master)
    if short:
        raise EcoError(f"the change needs more spares than the chip has free: {', '.join(short)}")
    mapped["counts"] = {
        "changed_registers": sum(not entry["new"] for entry in registers),
        "new_registers": sum(entry["new"] for entry in registers),
        "mapped_cells": len(mapped_cells),
        "cone_cells": len(change["cells"]),
        "cells_added": 0,
    }
    with open(options.out, "w") as stream:
        json.dump(mapped, stream, indent=1)
        stream.write("\n")
    print(f"wrote {options.out}: {len(mapped_cells)} spare gates for {len(change['cells'])} cone cells, "
          f"{mapped['counts']['new_registers']} spare flops")
    print(f"run time {time.monotonic() - started:.1f} s")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Cone of a metal-only change and its mapping onto the spare cells.")
    steps = parser.add_subparsers(dest="step", required=True)
    for name in ("cone", "map"):
        step = steps.add_parser(name)
        step.add_argument("--frozen", required=True, help="netlist of the late change's routed database")
        step.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
        step.add_argument("--liberty", required=True, action="append", help="Liberty with cell functions")
        step.add_argument("--hold", action="append", default=[],
                          help="input port held at 0, as in the functional mode (repeat)")
        step.add_argument("--seed", type=int, default=1)
    cone = steps.choices["cone"]
    cone.add_argument("--late", required=True, help="the late change's own synthesized netlist")
    cone.add_argument("--out", required=True, help="folder for change.json, cone.v and masters.txt")
    mapping = steps.choices["map"]
    mapping.add_argument("--change", required=True, help="change.json of the cone step")
    mapping.add_argument("--masters", required=True, help="masters.txt of the cone step")
    mapping.add_argument("--mapped", required=True, help="the cone after synthesis onto those masters")
    mapping.add_argument("--out", required=True, help="change list for the layout stage (JSON)")
    mapping.add_argument("--break-for-test", action="store_true",
                         help="swap one mapped cell's master before the self-check, which must then fail")
    options = parser.parse_args()
    return cone_step(options) if options.step == "cone" else map_step(options)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (EcoError, OSError) as error:
        print(f"metal_cones: error: {error}", file=sys.stderr)
        sys.exit(1)
