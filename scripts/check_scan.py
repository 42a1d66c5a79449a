#!/usr/bin/env python3
"""Scan shift through every chain of a layout netlist, with the kit's cell models."""
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_pending import record  # noqa: E402

KEY = "scan_shift"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
]
BENCH = os.path.join(ROOT, "tests", "scan", "scan_shift_tb.sv")
SCAN_INPUTS = ["u_pad_hit0_data_0", "u_pad_hit1_data_0", "u_pad_hit3_data_0", "u_pad_hit4_data_0"]
SCAN_OUTPUTS = [f"g_scan_out[{index}].u_scan_out_mux/u_mux" for index in range(4)]
CLOCK_PAD = "u_pad_clk_core"
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "p2c"}
PERIOD = 40.0
INPUT_AT = 10.0
FALL_AT = 20.0
STROBE_AT = 30.0
TAIL_BITS = 256
PROBES = 16

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Cells with their pins, and for each net its loads and driver. Names lose their escapes."""
    text = open(path).read()
    cells, loads, drivers, spelling = {}, collections.defaultdict(list), {}, {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, net in CONNECTION.findall(body):
            if not net or net.startswith("{") or "'" in net:
                continue
            key = plain(net)
            spelling[key] = net
            pins[pin] = key
            if pin in OUTPUT_PINS:
                drivers[key] = (plain(name), pin)
            else:
                loads[key].append((plain(name), pin))
        cells[plain(name)] = (master, pins)
    return cells, loads, drivers, spelling


def follow(net, cells, loads, wanted, inverted=False, depth=0):
    """Loads that wanted() accepts, behind buffers and inverters, with the inversion on the way."""
    found = []
    for name, pin in loads.get(net, []):
        master, pins = cells[name]
        if wanted(name, master, pin):
            found.append((name, pin, inverted))
        elif depth < 16 and pin == "A" and re.match(r"sg13g2_(buf|dlygate)", master) and "X" in pins:
            found += follow(pins["X"], cells, loads, wanted, inverted, depth + 1)
        elif depth < 16 and pin == "A" and master.startswith("sg13g2_inv") and "Y" in pins:
            found += follow(pins["Y"], cells, loads, wanted, not inverted, depth + 1)
    return found


def clock_polarity(net, cells, drivers, memo):
    """True for a falling-edge clock at this net in test mode, None when it does not come from the pad."""
    if net in memo:
        return memo[net]
    path, inverted, result = [], False, None
    for _ in range(64):
        path.append(net)
        if net in memo:
            result = None if memo[net] is None else memo[net] ^ inverted
            break
        driver = drivers.get(net)
        if driver is None:
            break
        name, _ = driver
        master, pins = cells[name]
        if name == CLOCK_PAD:
            result = inverted
            break
        if re.match(r"sg13g2_(buf|dlygate)", master):
            net = pins.get("A")
        elif master.startswith("sg13g2_inv"):
            net, inverted = pins.get("A"), not inverted
        elif re.match(r"sg13g2_\w*lgcp", master):
            net = pins.get("CLK")
        elif master.startswith("sg13g2_mux2"):
            net = pins.get("A1")
        else:
            break
    memo[path[0]] = result
    return result


def trace_chains(cells, loads, drivers):
    """Each chain as a list of (flop, falling edge, inverted data), the fault found on the way, and
    the number of lockup latches."""
    def scan_load(name, master, pin):
        return ((pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and master.startswith("sg13g2_dllrq"))
                or (pin == "A1" and name in SCAN_OUTPUTS))

    chains, faults, lockups, memo = [], [], [], {}
    for index, (start, end) in enumerate(zip(SCAN_INPUTS, SCAN_OUTPUTS)):
        chain, inverted, fault, latches = [], False, None, 0
        net = cells[start][1].get("p2c") if start in cells else None
        seen = set()
        while net is not None:
            found = follow(net, cells, loads, scan_load, inverted)
            if len(found) != 1:
                where = chain[-1][0] if chain else start
                fault = f"broke at bit {len(chain)}: {where} feeds {len(found)} scan inputs"
                break
            name, pin, inverted = found[0]
            if name in seen:
                fault = f"broke at bit {len(chain)}: loops back to {name}"
                break
            seen.add(name)
            if name == end:
                break
            master, pins = cells[name]
            if pin == "SCD":
                falling = clock_polarity(pins.get("CLK"), cells, drivers, memo)
                if falling is None:
                    fault = f"bit {len(chain) + 1} ({name}) is not clocked from {CLOCK_PAD} in test mode"
                    break
                chain.append((name, falling, inverted))
            else:
                latches += 1
            net = pins.get("Q")
        else:
            fault = fault or f"broke at bit {len(chain)}"
        if fault is None and name != end:
            fault = f"ends at {name}, not at {end}"
        chains.append(chain)
        faults.append(fault)
        lockups.append(latches)
    return chains, faults, lockups


def capture_times(chain):
    """Time, from the start of the cycle in which a bit is applied, at which each flop takes it.

    A chain that starts with falling-edge flops takes a bit in the cycle in which it is applied,
    so it delivers the bit one cycle before its length in flops."""
    time, times = INPUT_AT, []
    for _, falling, _ in chain:
        phase = FALL_AT if falling else 0.0
        edges = (time - phase) // PERIOD + 1
        time = edges * PERIOD + phase
        times.append(time)
    return times


def write_probe(path, chains, cells, spelling):
    lines = ["task automatic probe_chains(input int cycle);"]
    for index, chain in enumerate(chains):
        for position, (name, _, _) in enumerate(chain, 1):
            net = spelling[cells[name][1]["Q"]]
            reference = f"dut.{net} " if net.startswith("\\") else f"dut.{net}"
            lines.append(f'  $display("PROBE %0d {index} {position} %b", cycle, {reference});')
    lines.append("endtask")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {top} for the bench and {files} for its file list")
    parser.add_argument("--folder", default="build/checks/scan")
    parser.add_argument("--pending", default="signoff/pending")
    options = parser.parse_args()
    os.makedirs(options.folder, exist_ok=True)

    def miss(text):
        print(f"{KEY}: FAIL {text}")
        record(KEY, False, text, options.pending)
        return 1

    models = [os.path.join(KIT, path) for path in MODELS]
    missing = [path for path in [options.netlist, BENCH] + models if not os.path.isfile(path)]
    if missing:
        return miss(f"cannot run, missing {', '.join(missing)}")

    print(f"netlist {options.netlist}")

    # Chains as the netlist wires them, from each scan input pad to its scan output mux
    cells, loads, drivers, spelling = read_netlist(options.netlist)
    chains, faults, lockups = trace_chains(cells, loads, drivers)
    expected = []
    for chain in chains:
        times = capture_times(chain)
        expected.append(int(times[-1] // PERIOD) if times else 0)
    cycles = max(expected) + TAIL_BITS + 8

    # Shift
    write_probe(os.path.join(options.folder, "scan_probe.svh"), chains, cells, spelling)
    files = os.path.join(options.folder, "files.f")
    with open(files, "w") as stream:
        stream.write("\n".join([f"+incdir+{os.path.abspath(options.folder)}", BENCH, os.path.abspath(options.netlist)] + models) + "\n")
    command = options.simulate.format(top="scan_shift_tb", files=files) + f" +cycles={cycles} +probes={PROBES}"
    log = os.path.join(options.folder, "scan_shift.log")
    with open(log, "w") as stream:
        done = subprocess.run(shlex.split(command), stdout=stream, stderr=subprocess.STDOUT, timeout=1200)
    text = open(log).read()
    rows = {int(cycle): (inputs, outputs) for cycle, inputs, outputs in re.findall(r"^SCAN (\d+) (\S{4}) (\S{4})$", text, re.M)}
    if done.returncode != 0 or "SCAN DONE" not in text or len(rows) != cycles:
        return miss(f"cannot run, the simulation stopped (exit {done.returncode}), see {log}")
    probes = collections.defaultdict(dict)
    for cycle, chain, position, value in re.findall(r"^PROBE (\d+) (\d+) (\d+) (\S)$", text, re.M):
        probes[int(chain)][int(position), int(cycle)] = value

    # Each chain's output against its input. On a miss, the contents of the last cycles show the
    # first flop that does not hold the bit it should.
    print(f"{'chain':<6} {'scan in':<13} {'scan out':<13} {'flops':>6} {'falling':>8} {'lockups':>8} {'expected':>9} {'seen':>6}  result")
    results = []
    for index, chain in enumerate(chains):
        bit = 3 - index
        inputs = [rows[cycle][0][bit] for cycle in range(cycles)]
        outputs = [rows[cycle][1][bit] for cycle in range(cycles)]
        flip = chain[-1][2] if chain else False
        latency = expected[index]

        def matches(delay):
            window = range(delay, cycles)
            good = sum(1 for cycle in window if outputs[cycle] in "01"
                       and (outputs[cycle] == "1") == ((inputs[cycle - delay] == "1") ^ flip))
            return good == len(window)

        seen = latency if matches(latency) else next((delay for delay in range(1, cycles - TAIL_BITS) if matches(delay)), None)
        fault = faults[index]
        if fault is None and seen != latency:
            times = capture_times(chain)
            first_wrong = None
            for position, ((name, _, inverted), time) in enumerate(zip(chain, times), 1):
                for cycle in range(cycles - PROBES, cycles):
                    applied = int((cycle * PERIOD + STROBE_AT - time) // PERIOD)
                    want = None if applied < 0 else ((inputs[applied] == "1") ^ inverted)
                    value = probes[index].get((position, cycle), "x")
                    if want is None or value not in "01" or (value == "1") != want:
                        first_wrong = (position, name)
                        break
                if first_wrong:
                    break
            fault = (f"first wrong at bit {first_wrong[0]} ({first_wrong[1]})" if first_wrong else "chain contents right but output wrong")
            fault += f", pattern {'arrives after ' + str(seen) + ' cycles' if seen else 'never arrives'} at link_data[{index}]"
        falling = sum(1 for _, edge, _ in chain if edge)
        results.append(fault)
        print(f"{index:<6} {SCAN_INPUTS[index][6:]:<13} link_data[{index}]  {len(chain):>6} {falling:>8} {lockups[index]:>8} {latency:>9} "
              f"{seen if seen is not None else '-':>6}  {fault or 'pass'}")

    lengths = [len(chain) for chain in chains]
    print(f"FIGURE scan_chain_flops {' '.join(str(length) for length in lengths)}")
    broken = [(index, fault) for index, fault in enumerate(results) if fault]
    if broken:
        return miss("; ".join(f"chain {index} {fault}" for index, fault in broken))
    print(f"{KEY}: PASS {len(chains)} chains of {min(lengths)} to {max(lengths)} flops shift a {cycles}-bit pattern through, "
          f"{TAIL_BITS} or more bits checked at each output")
    record(KEY, True, "", options.pending)
    return 0


if __name__ == "__main__":
    sys.exit(main())
