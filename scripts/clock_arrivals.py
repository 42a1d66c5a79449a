#!/usr/bin/env python3
"""Clock arrival of every register of one clock, with its place, leaf, tree depth and clock gate."""
import argparse
import collections
import csv
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_clocks import KIT, LEFS, LIBERTY  # noqa: E402

# Regions of the plan's floorplan tables in core coordinates (x0, x1, y0, y1 in um), first match wins.
# They follow the layouts where these differ from the plan: the base's strips widen to its 1,965.6 um
# core, and the derivative's east data stack stands 150 um in from the core edge.
REGIONS = {
    "base": [
        ("keep-out", 1484, 1966, 1484, 1966),
        ("west data stack", 0, 686, 0, 915),
        ("readout", 686, 1230, 0, 915),
        ("east data stack", 1230, 1966, 0, 915),
        ("west status stack", 0, 420, 915, 1800),
        ("supervisor", 420, 1230, 915, 1800),
        ("east status stack", 1230, 1650, 915, 1484),
        ("east strip", 1650, 1966, 915, 1484),
        ("open area", 1230, 1650, 1484, 1800),
        ("north strip", 0, 1484, 1800, 1966),
    ],
    "deep": [
        ("keep-out", 1712, 2268, 1712, 2268),
        ("west data stack", 0, 686, 0, 1405),
        ("readout", 686, 1433, 0, 1405),
        ("east data stack", 1433, 2268, 0, 1405),
        ("west status stack", 0, 420, 1405, 2006),
        ("supervisor", 420, 1232, 1405, 2006),
        ("east status stack", 1232, 1652, 1405, 2006),
        ("east passage", 1652, 1712, 1405, 2006),
        ("east strip", 1712, 2268, 1405, 1712),
        ("north strip", 0, 1712, 2006, 2268),
    ],
}

SESSION = r"""
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
if {$::env(EDIT) ne ""} { source $::env(EDIT) }
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
read_spef $::env(SPEF)
sta::set_path_divider /
report_parasitic_annotation
set_propagated_clock [all_clocks]
unset_timing_derate

set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set origin_x [$core xMin]
set origin_y [$core yMin]
set clock $::env(CLOCK)

# A falling-edge register takes the clock's fall, which its pin sees as the rise half a period on
proc arrival {pin} {
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    return [expr {min($rise, $fall)}]
}

proc slew {pin} {
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

proc location {pin} {
    global units origin_x origin_y
    set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
    set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - $origin_x) / $units}]
    set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - $origin_y) / $units}]
    return [format "%.1f\t%.1f" $x $y]
}

# Tree nets from the registers up to the root, each once
set nets [open $::env(OUT)/nets.tsv w]
puts $nets "net\tdriver\tmaster\tx\ty\tinput_net\tinput_arrival\toutput_arrival\toutput_slew\tfanout"
set seen [dict create]
proc visit {net} {
    global seen nets
    set name [get_full_name $net]
    if {[dict exists $seen $name]} return
    dict set seen $name 1
    set driver ""
    foreach pin [get_pins -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { set driver $pin }
    }
    if {$driver eq ""} {
        puts $nets "$name\t-\t-\t0\t0\t-\t0\t0\t0\t0"
        return
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    set input ""
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        set input [get_pins -of_objects $cell -filter "direction == input"]
    } elseif {[string match sg13g2_*lgcp* $master]} {
        set input [get_pins [get_full_name $cell]/CLK]
    }
    set parent -
    set input_arrival 0
    if {$input ne ""} {
        set parent [get_full_name [get_nets -of_objects $input]]
        set input_arrival [arrival $input]
    }
    set fanout [expr {[llength [get_pins -of_objects $net]] - 1}]
    puts $nets "$name\t[get_full_name $cell]\t$master\t[location $driver]\t$parent\t$input_arrival\t[arrival $driver]\t[slew $driver]\t$fanout"
    if {$input ne ""} { visit [get_nets -of_objects $input] }
}

set sinks [open $::env(OUT)/sinks.tsv w]
puts $sinks "pin\tmaster\tx\ty\tnet\tarrival\tslew"
foreach pin [all_registers -clock $clock -clock_pins] {
    # all_registers ignores case analysis, so a pin counts only where the clock arrives
    set pin_clocks [get_property $pin clocks]
    if {$pin_clocks eq "" || $clock ni [get_full_name $pin_clocks]} continue
    set net [get_nets -of_objects $pin]
    visit $net
    puts $sinks "[get_full_name $pin]\t[get_property [get_cells -of_objects $pin] ref_name]\t[location $pin]\t[get_full_name $net]\t[arrival $pin]\t[slew $pin]"
}
close $sinks
close $nets
"""

# Moves the SRAM read clock pins off the tree, or behind a buffer of their own
EDIT = r"""
proc move_tap {instance buffer net master} {
    set block [ord::get_db_block]
    set iterm [[$block findInst $instance] findITerm B_CLK]
    set tree [$iterm getNet]
    $iterm disconnect
    if {$master eq ""} return
    set cell [$block findInst $buffer]
    if {$cell eq "NULL"} {
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $buffer]
        [$cell findITerm A] connect $tree
        [$cell findITerm X] connect [odb::dbNet_create $block $net]
    }
    $iterm connect [$block findNet $net]
}
"""


def split_taps(spef_in, spef_out, master):
    """Copy the parasitics with the wire that serves only SRAM read clock pins taken off each tree net.
    With a master, each such branch becomes a net of its own, driven by a new buffer at its branch point."""
    lines = open(spef_in).read().split("\n")
    names, in_map = {}, False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
        elif in_map and (line.startswith("*PORTS") or line.startswith("*D_NET")):
            break
        elif in_map and len(line.split()) == 2:
            names[line.split()[0]] = line.split()[1]
    result, added, commands, moved = [], [], [], []
    index = 0
    start = 0
    while start < len(lines):
        if not lines[start].startswith("*D_NET"):
            result.append(lines[start])
            start += 1
            continue
        end = start
        while not lines[end].startswith("*END"):
            end += 1
        block = lines[start:end + 1]
        start = end + 1
        taps = [line.split()[1] for line in block
                if line.startswith("*I ") and line.split()[1].endswith(":B_CLK") and "RM_IHPSG13" in line]
        if not taps:
            result.extend(block)
            continue

        # Resistor graph and the capacitance at each node, coupling grounded
        net_id = block[0].split()[1]
        peers = collections.defaultdict(set)
        resistors = []
        ground = collections.defaultdict(float)
        section = None
        for line in block:
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                continue
            words = line.split()
            if section == "*RES" and len(words) == 4:
                peers[words[1]].add(words[2])
                peers[words[2]].add(words[1])
                resistors.append(words[1:])
            elif section == "*CAP" and len(words) == 3:
                ground[words[1]] += float(words[2])
            elif section == "*CAP" and len(words) == 4:
                ground[words[1]] += float(words[3])
                ground[words[2]] += float(words[3])

        # Branch wire: nodes that lead only to SRAM pins
        pins = {line.split()[1] for line in block if line.startswith("*I ") or line.startswith("*P ")}
        branch = set(taps)
        grown = True
        while grown:
            grown = False
            for node, near in peers.items():
                if node in branch or node in pins or not near & branch:
                    continue
                if len(near - branch) <= 1:
                    branch.add(node)
                    grown = True

        kept, section = [], None
        for line in block:
            if line in ("*CONN", "*CAP", "*RES"):
                section = line
                kept.append(line)
                continue
            words = line.split()
            if section == "*CONN" and words and words[1] in branch:
                continue
            if section in ("*CAP", "*RES") and len(words) >= 3 and any(word in branch for word in words[1:-1]):
                continue
            kept.append(line)

        # One part per branch point
        left = set(branch)
        while left:
            part = {left.pop()}
            stack = list(part)
            while stack:
                for near in peers[stack.pop()]:
                    if near in left:
                        left.discard(near)
                        part.add(near)
                        stack.append(near)
            index += 1
            sram_pins = sorted(node for node in part if node in taps)
            capacitance = sum(ground[node] for node in part)
            moved.append((names[net_id], [names[pin.split(":")[0]] for pin in sram_pins], capacitance))
            buffer, net = f"sram_tap_buffer_{index}", f"sram_tap_net_{index}"
            for pin in sram_pins:
                instance = names[pin.split(":")[0]].replace("\\.", ".")
                commands.append(f"move_tap {{{instance}}} {buffer} {net} {{{master or ''}}}")
            if not master:
                continue
            joints = {near for node in part for near in peers[node] if near not in branch}
            if len(joints) != 1:
                sys.exit(f"branch of {names[net_id]} hangs from {len(joints)} nodes")
            joint = joints.pop()
            kept.insert(kept.index("*CAP"), f"*I {buffer}:A I *D {master}")
            kept.insert(kept.index("*END"), f"{100000 + index} {joint} {buffer}:A 0.01")

            def rename(node):
                if node == joint:
                    return f"{buffer}:X"
                return f"{net}:{node.split(':')[1]}" if node.startswith(net_id + ":") else node
            added += [f"*D_NET {net} {capacitance:.6g}", "*CONN", f"*I {buffer}:X O *D {master}"]
            added += [f"*I {pin} I *D RM" for pin in sram_pins]
            added += ["*CAP"] + [f"{number} {rename(node)} {ground[node]:.6g}" for number, node in enumerate(sorted(part), 1)]
            added += ["*RES"] + [f"{number} {rename(first)} {rename(second)} {ohms}" for number, (first, second, ohms)
                                 in enumerate([item for item in resistors if item[0] in part or item[1] in part], 1)]
            added += ["*END", ""]
        result.extend(kept)
    open(spef_out, "w").write("\n".join(result) + "\n" + "\n".join(added))
    return EDIT + "\n".join(commands) + "\n", moved


def region(floorplan, x, y):
    for name, left, right, bottom, top in REGIONS[floorplan]:
        if left <= x < right and bottom <= y < top:
            return name
    return "outside"


def read_tables(folder):
    nets = {row["net"]: row for row in csv.DictReader(open(os.path.join(folder, "nets.tsv")), delimiter="\t")}
    for row in nets.values():
        for key in ("x", "y", "input_arrival", "output_arrival", "output_slew"):
            row[key] = float(row[key])
    sinks = list(csv.DictReader(open(os.path.join(folder, "sinks.tsv")), delimiter="\t"))
    for sink in sinks:
        for key in ("x", "y", "arrival", "slew"):
            sink[key] = float(sink[key])
        path, net = [], sink["net"]
        while net != "-":
            path.append(net)
            net = nets[net]["input_net"]
        sink["path"] = path[::-1]
        sink["depth"] = sum(1 for net in path if re.match(r"sg13g2_(buf|inv)_", nets[net]["master"]))
        sink["gate"] = next((nets[net]["driver"] for net in path if "lgcp" in nets[net]["master"]), "-")
        sink["leaf"] = nets[sink["net"]]["driver"]
    return nets, sinks


def summary(nets, sinks, floorplan, folder):
    registers = [sink for sink in sinks if not sink["master"].startswith("RM_")]
    if not registers:
        sys.exit("no registers on the clock")
    for sink in registers:
        sink["region"] = region(floorplan, sink["x"], sink["y"])
    with open(os.path.join(folder, "registers.tsv"), "w") as stream:
        stream.write("pin\tx_um\ty_um\tregion\tarrival_ns\tleaf\tdepth\tgate\n")
        for sink in sorted(registers, key=lambda sink: -sink["arrival"]):
            stream.write(f"{sink['pin']}\t{sink['x']:.1f}\t{sink['y']:.1f}\t{sink['region']}\t{sink['arrival']:.4f}\t"
                         f"{sink['leaf']}\t{sink['depth']}\t{sink['gate']}\n")
    latest = max(registers, key=lambda sink: sink["arrival"])
    earliest = min(registers, key=lambda sink: sink["arrival"])
    print(f"{len(registers)} registers: {earliest['arrival']:.3f} to {latest['arrival']:.3f} ns, "
          f"skew {latest['arrival'] - earliest['arrival']:.3f} ns")

    # Groups
    for title, key in (("region", "region"), ("depth", "depth"), ("clock gate", "gate")):
        groups = collections.defaultdict(list)
        for sink in registers:
            groups[sink[key] if key != "gate" else ("gated" if sink["gate"] != "-" else "free running")].append(sink["arrival"])
        print(f"\nby {title:<18} {'registers':>9} {'earliest':>9} {'mean':>7} {'latest':>7}")
        for name, times in sorted(groups.items(), key=lambda item: -max(item[1])):
            print(f"   {str(name):<18} {len(times):>9} {min(times):>9.3f} {sum(times) / len(times):>7.3f} {max(times):>7.3f}")

    # Latest and earliest paths stage by stage
    for title, sink in (("latest", latest), ("earliest", earliest)):
        print(f"\n{title}: {sink['pin']} at {sink['arrival']:.3f} ns ({sink['x']:.0f}, {sink['y']:.0f}) in {sink['region']}")
        print(f"   {'net':<30} {'driver':<15} {'x':>6} {'y':>6} {'wire ps':>7} {'cell ps':>7} {'slew ps':>7} {'fanout':>6}  SRAM pins")
        previous = None
        for net in sink["path"]:
            row = nets[net]
            wire = row["input_arrival"] - nets[previous]["output_arrival"] if previous else 0.0
            cell = row["output_arrival"] - row["input_arrival"] if previous else row["output_arrival"]
            srams = " ".join(other["pin"].split("/")[0].split(".")[1] + ("." + other["pin"].split(".")[2])
                             for other in sinks if other["net"] == net and other["master"].startswith("RM_"))
            print(f"   {net:<30} {row['master']:<15} {row['x']:>6.0f} {row['y']:>6.0f} {wire * 1000:>7.0f} "
                  f"{cell * 1000:>7.0f} {row['output_slew'] * 1000:>7.0f} {row['fanout']:>6}  {srams}")
            previous = net
        print(f"   {'register pin':<30} {'':<15} {sink['x']:>6.0f} {sink['y']:>6.0f} "
              f"{(sink['arrival'] - nets[previous]['output_arrival']) * 1000:>7.0f}")

    # SRAM read clock pins
    srams = [sink for sink in sinks if sink["master"].startswith("RM_")]
    if srams:
        print(f"\n{'SRAM clock pin':<62} {'net':<26} {'driver':<15} {'arrival':>7} {'slew ps':>7}")
        for sink in sorted(srams, key=lambda sink: sink["pin"]):
            print(f"   {sink['pin']:<59} {sink['net']:<26} {nets[sink['net']]['master']:<15} {sink['arrival']:>7.3f} "
                  f"{sink['slew'] * 1000:>7.0f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", required=True, help="extracted parasitics of the corner")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--corner", default="slow_1p08V_125C", choices=sorted(LIBERTY))
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--floorplan", choices=sorted(REGIONS), required=True, help="region table of the layout")
    parser.add_argument("--sram-taps", choices=("keep", "remove", "buffer"), default="keep",
                        help="SRAM read clock pins as built, taken off the tree with their wire, or each branch behind a buffer")
    parser.add_argument("--tap-buffer", default="sg13g2_buf_8")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--folder", required=True)
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    # The data SRAM of the layout picks its views
    size = "1024x32" if "RM_IHPSG13_2P_1024x32" in open(options.def_path).read() else "512x32"
    kit = [os.path.join(KIT, path.replace("512x32", size)) for path in LEFS]
    libraries = [os.path.join(KIT, path.replace("512x32", size)) for path in LIBERTY[options.corner]]
    missing = [path for path in kit + libraries + [options.def_path, options.spef, options.sdc] if not os.path.isfile(path)]
    if missing:
        sys.exit(f"missing {', '.join(missing)}")

    spef, edit = options.spef, ""
    if options.sram_taps != "keep":
        spef = os.path.join(options.folder, "parasitics.spef")
        commands, moved = split_taps(options.spef, spef, options.tap_buffer if options.sram_taps == "buffer" else None)
        edit = os.path.join(options.folder, "edit.tcl")
        open(edit, "w").write(commands)
        units = float(re.search(r"\*C_UNIT\s+([\d.]+)\s+PF", open(options.spef).read(4000))[1])
        for net, pins, capacitance in moved:
            print(f"{net}: branch of {capacitance * units * 1000:.0f} fF to {len(pins)} SRAM pins "
                  f"{'taken off' if options.sram_taps == 'remove' else 'behind ' + options.tap_buffer}")

    script = os.path.join(options.folder, "arrivals.tcl")
    open(script, "w").write(SESSION)
    environment = dict(os.environ, LEFS=" ".join(kit), LIBS=" ".join(libraries), DEF=options.def_path, SDC=options.sdc,
                       SPEF=spef, EDIT=edit, CLOCK=options.clock, OUT=options.folder)
    log = os.path.join(options.folder, "arrivals.log")
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", str(options.threads), script],
                              env=environment, stdout=stream, stderr=subprocess.STDOUT, timeout=1800)
    text = open(log).read()
    if done.returncode != 0 or "Error" in text or "[ERROR" in text:
        sys.exit(f"the timing session failed, see {log}")
    found = re.search(r"Found (\d+) unannotated drivers", text)
    print(f"layout {options.def_path}\nparasitics {options.spef} ({options.sram_taps} SRAM taps), "
          f"{found[1] if found else 'unknown'} drivers without parasitics")
    nets, sinks = read_tables(options.folder)
    summary(nets, sinks, options.floorplan, options.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
