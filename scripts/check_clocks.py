#!/usr/bin/env python3
"""Clock skew and insertion delay of every clock at every corner, from the routed layout."""
import argparse
import concurrent.futures
import glob
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "clock_tree"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LEFS = [
    "sg13g2_stdcell/lef/sg13g2_tech.lef",
    "sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "sg13g2_io/lef/sg13g2_io.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef",
    "sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef",
]
# The SRAMs have no -40 C view, so the fast corner takes their -55 C one
LIBERTY = {
    "slow_1p08V_125C": ["sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                        "sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
                        "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
                        "sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib"],
    "typ_1p20V_25C": ["sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
                      "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
                      "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib",
                      "sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib"],
    "fast_1p32V_m40C": ["sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                        "sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
                        "sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib",
                        "sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_fast_1p32V_m55C.lib"],
}
CLOCKS = ["clk_core", "clk_bunch", "clk_link", "clk_spi"]

SESSION = r"""
foreach lef $::env(LEFS) { read_lef $lef }
foreach lib $::env(LIBS) { read_liberty $lib }
read_def $::env(DEF)
read_sdc $::env(SDC)
if {$::env(EDIT) ne ""} { source $::env(EDIT) }
set out [open $::env(OUT) w]
if {$::env(SPEF) ne ""} {
    # Layout names hold '/', so the SPEF's own divider is taken while it is read
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SPEF)] 1]
    read_spef $::env(SPEF)
    sta::set_path_divider /
    sta::redirect_string_begin
    report_parasitic_annotation
    puts $out "annotation\t[string map {\n \\n} [sta::redirect_string_end]]"
}
set_propagated_clock [all_clocks]

# Plain corner delays: the SDC's OCV derates would spread early and late arrivals of one pin
unset_timing_derate

foreach clock $::env(CLOCKS) {
    # all_registers ignores case analysis, so a pin counts only where the clock arrives
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {$clock in [get_full_name [get_property $pin clocks]]} { lappend sinks $pin }
    }
    set fanout [dict create]
    foreach pin $sinks { dict incr fanout [get_full_name [get_nets -of_objects $pin]] }
    set widest 0
    set widest_net ""
    dict for {net count} $fanout {
        if {$count > $widest} { set widest $count; set widest_net $net }
    }
    puts $out "sinks\t$clock\t[llength $sinks]\t[dict size $fanout]\t$widest\t$widest_net"
    sta::redirect_string_begin
    report_clock_latency -clock $clock -digits 4
    puts $out "latency\t$clock\t[string map {\n \\n} [sta::redirect_string_end]]"
    # The SRAM clock pins lead the registers on purpose, so the registers' own spread is given apart
    set arrivals {}
    foreach pin $sinks {
        if {![string match RM_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            # A falling-edge register takes the clock's fall, which its pin sees as the rise half a period on
            lappend arrivals [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
        }
    }
    if {[llength $arrivals]} {
        set arrivals [lsort -real $arrivals]
        puts $out "registers\t$clock\t[llength $arrivals]\t[lindex $arrivals 0]\t[lindex $arrivals end]"
    }
}

# Forwarded clock: the pad pin of link_clk_out against the registers that launch the link
set forward [get_pins u_pad_link_clk_out/pad]
puts $out "forward\t[get_property $forward arrival_min_rise]\t[get_property $forward arrival_max_rise]"
foreach cell [get_fanin -to [get_ports {link_data[*] link_frame}] -startpoints_only -only_cells] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
        puts $out "launch\t[get_full_name $pin]\t[get_property $pin arrival_max_rise]"
    }
}
close $out
"""


def run_corner(corner, options, folder):
    spef = options.spef.format(corner=corner) if options.spef else ""
    env = dict(os.environ,
               LEFS=" ".join(os.path.join(KIT, path) for path in LEFS),
               LIBS=" ".join(os.path.join(KIT, path) for path in LIBERTY[corner]),
               DEF=options.def_path, SDC=options.sdc, SPEF=spef if os.path.isfile(spef) else "",
               CLOCKS=" ".join(CLOCKS), OUT=os.path.join(folder, f"{corner}.tsv"), EDIT=options.edit or "")
    script = os.path.join(folder, "clocks.tcl")
    log = os.path.join(folder, f"{corner}.log")
    with open(log, "w") as stream:
        done = subprocess.run(["openroad", "-exit", "-no_init", "-threads", "1", script],
                              env=env, stdout=stream, stderr=subprocess.STDOUT, timeout=900)
    return corner, done.returncode, env["SPEF"], log


def parse(path):
    """Sinks, the widest clock net, and rise and fall latency (min, max, skew) of each clock."""
    clocks, forward, launch, unannotated = {}, None, [], None
    for line in open(path):
        words = line.rstrip("\n").split("\t")
        if words[0] == "annotation":
            found = re.search(r"Found (\d+) unannotated drivers", words[1])
            unannotated = int(found[1]) if found else None
        elif words[0] == "sinks":
            clocks[words[1]] = {"sinks": int(words[2]), "nets": int(words[3]), "widest": int(words[4]), "widest_net": words[5]}
        elif words[0] == "latency":
            text = words[2].replace("\\n", "\n")
            for edge, block in re.findall(r"(rise|fall) -> \1\n(.*?)(?=\n(?:rise|fall) -> |\Z)", text, re.S):
                latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency", block, re.M)
                skew = re.search(r"^\s*(-?[\d.]+) skew", block, re.M)
                if latency and skew:
                    clocks[words[1]][edge] = (float(latency[1]), float(latency[2]), float(skew[1]))
        elif words[0] == "registers":
            clocks[words[1]]["registers"] = (int(words[2]), float(words[3]), float(words[4]))
        elif words[0] == "forward":
            forward = (float(words[1]), float(words[2]))
        elif words[0] == "launch":
            launch.append(float(words[2]))
    return clocks, forward, launch, unannotated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--spef", help="extracted parasitics, with {corner} in the path")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--edit", help="Tcl sourced once the layout is read, for the bad-input test")
    parser.add_argument("--max-fanout", type=int, default=8, help="sinks of one clock net in a built tree")
    parser.add_argument("--folder", default="build/checks/clocks")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    print("Clock skew and insertion delay from the clock ports, input pads included, in the functional mode without "
          "OCV derates. The constraints set no clock slew limit (no set_max_transition -clock_path), so clock slew is not checked.")
    for sdc in glob.glob(os.path.join(os.path.dirname(options.sdc), "*.sdc")):
        if re.search(r"set_max_transition\b.*-clock_path", open(sdc).read()):
            return miss(f"{sdc} limits clock slew, which this report does not measure")
    missing = [path for path in [options.def_path, options.sdc] + [os.path.join(KIT, path) for path in LEFS]
               + [os.path.join(KIT, path) for paths in LIBERTY.values() for path in paths] if not os.path.isfile(path)]
    if missing:
        return miss(f"cannot run, missing {', '.join(missing)}")

    with open(os.path.join(options.folder, "clocks.tcl"), "w") as stream:
        stream.write(SESSION)
    # Each corner in a session of its own, one thread each
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(LIBERTY)) as pool:
        results = list(pool.map(lambda corner: run_corner(corner, options, options.folder), LIBERTY))

    faults, untreed, unextracted, annotation = [], {}, [], {}
    print(f"layout {options.def_path}")
    print(f"{'corner':<17} {'clock':<13} {'sinks':>6} {'widest net':>10} {'insertion rise (ns)':>20} {'skew':>7} "
          f"{'insertion fall (ns)':>20} {'skew':>7}")
    figures = {}
    registers = {}
    for corner, code, spef, log in results:
        table = os.path.join(options.folder, f"{corner}.tsv")
        if code != 0 or not os.path.isfile(table):
            faults.append(f"{corner}: the session failed, see {log}")
            continue
        if not spef:
            unextracted.append(corner)
        clocks, forward, launch, unannotated = parse(table)
        if spef:
            annotation[corner] = unannotated
        for clock in CLOCKS:
            found = clocks.get(clock)
            if not found or "rise" not in found:
                faults.append(f"{corner}: no latency for {clock}")
                continue
            rise, fall = found["rise"], found.get("fall", (0.0, 0.0, 0.0))
            print(f"{corner:<17} {clock:<13} {found['sinks']:>6} {found['widest']:>10} "
                  f"{rise[0]:>9.3f} to {rise[1]:<7.3f} {rise[2]:>7.3f} {fall[0]:>9.3f} to {fall[1]:<7.3f} {fall[2]:>7.3f}")
            figures[corner, clock] = rise
            if "registers" in found:
                count, early, late = found["registers"]
                registers[corner, clock] = late - early
                print(f"{'':<17} {'':<13} {count:>6} registers alone: {early:.3f} to {late:.3f}, skew {late - early:.3f}")
            if found["widest"] > options.max_fanout:
                untreed[clock] = f"{clock} ({found['widest']} sinks on net {found['widest_net']})"
        if forward is None or not launch:
            faults.append(f"{corner}: no arrival at link_clk_out or its launching registers")
            continue
        offset = forward[1] - sum(launch) / len(launch)
        print(f"{corner:<17} {'clk_link_fwd':<13} {1:>6} {'':>10} {forward[0]:>9.3f} to {forward[1]:<7.3f} {offset:>7.3f}"
              f"  (skew: link_clk_out after the mean clock of the {len(launch)} registers that launch the link)")
        figures[corner, "clk_link_fwd"] = (forward[0], forward[1], offset)

    for corner, count in annotation.items():
        print(f"{corner}: {count} drivers without parasitics (pad outputs and unused SRAM outputs have no wire)")
    for corner in LIBERTY:
        if (corner, "clk_core") in figures:
            print(f"FIGURE clock_skew_clk_core_{corner}_ns {figures[corner, 'clk_core'][2]:.3f}")
            print(f"FIGURE clock_insertion_clk_core_{corner}_ns {figures[corner, 'clk_core'][1]:.3f}")
        if (corner, "clk_core") in registers:
            print(f"FIGURE clock_skew_registers_clk_core_{corner}_ns {registers[corner, 'clk_core']:.3f}")
    if untreed:
        faults.insert(0, f"no clock tree on {', '.join(untreed.values())}, where a built tree has at most "
                         f"{options.max_fanout} sinks a net")
    if unextracted:
        where = options.spef.format(corner="CORNER") if options.spef else "(none given)"
        faults.append(f"no extracted parasitics at {', '.join(unextracted)} ({where})")
    if faults:
        for fault in faults:
            print(f"  {fault}")
        return miss("; ".join(faults))
    worst = max(figures.items(), key=lambda item: item[1][2] if item[0][1] != "clk_link_fwd" else 0)
    print(f"{KEY}: PASS trees on every clock, largest skew {worst[1][2]:.3f} ns ({worst[0][1]}, {worst[0][0]})")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
