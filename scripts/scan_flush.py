#!/usr/bin/env python3

import argparse
import re
import sys
import time
from pathlib import Path

from netlist_sim import ROOT, CELL_MODELS, SRAM_MODELS, CellLibrary, Drivers, Netlist, NetlistError
from netlist_sim import delayed_copy, netlist_from, simulate, strip_name

CHAINS = 8
MARGIN = 16
BENCH = ROOT / "tests" / "scan" / "scan_flush_tb.sv"

# Kept off the chains on purpose: the reset retiming flops follow rst_n in capture, and the
# BIST scan-enable delay must not hold shift data in the first cycle after shift. The spare flops of the
# layout (flow/spares.tcl) serve no function until a metal-only change, and are not in the scan chains.
UNCHAINED = ("u_reset.retime_q", "u_bist.scan_en_q")
SPARE = re.compile(r"spare_r\d+c\d+_flop$")

BUFFER = re.compile(r"sg13g2_(buf|dlygate\w+)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")


# CHAIN TRACE
# Each chain is walked back from its scan_out, because every net has exactly one driver.
def trace(drivers, library, chain):
    flops = []
    buffers = 0
    inverted = False
    bit = f"scan_out[{chain}]"
    while True:
        driver = drivers.driver(bit)
        if driver[0] == "port":
            if driver[1] != f"scan_in[{chain}]":
                raise NetlistError(f"chain {chain} starts at port {driver[1]}")
            flops.reverse()
            return flops, buffers, inverted
        if driver[0] != "cell":
            raise NetlistError(f"chain {chain} is broken: {strip_name(bit)} is {driver[0]} {driver[1]}")

        _, instance, pin = driver
        if instance.cell in library.flops and "SCD" in library.pins[instance.cell]:
            if instance in flops:
                raise NetlistError(f"chain {chain} loops at {strip_name(instance.name)}")
            if not instance.pins.get("SCD"):
                raise NetlistError(f"chain {chain} is broken: {strip_name(instance.name)} has no scan input")
            flops.append(instance)
            inverted ^= pin == "Q_N"
            bit = instance.pins["SCD"][0]
        elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
            buffers += 1
            inverted ^= bool(INVERTER.match(instance.cell))
            bit = instance.pins["A"][0]
        else:
            raise NetlistError(f"chain {chain} is broken: {strip_name(bit)} is driven by "
                               f"{instance.cell} {strip_name(instance.name)}.{pin}")


# PATTERNS
# A walking one marks the chain length, and alternating bits then fill the whole chain.
def pattern(chain, longest):
    walking = [0] * (8 + chain) + [1] + [0] * (24 - chain)
    alternating = [(index + chain) % 2 for index in range(longest + MARGIN)]
    return walking + alternating


def delay_of(expected, seen, length):
    for delay in range(1, len(seen) - length + 1):
        if all(seen[cycle] == str(expected[cycle - delay]) for cycle in range(delay, len(seen))):
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Flush every scan chain of a usbl netlist in simulation.")
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default="build/checks/scan_flush", help="folder for the logs")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each tool")
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    start = time.time()
    failures = []
    try:
        # NETLIST
        path = netlist_from(args.netlist, work, args.timeout)
        library = CellLibrary(CELL_MODELS + SRAM_MODELS)
        netlist = Netlist(path)
        drivers = Drivers(netlist, library)
        written = "" if path == Path(args.netlist) else f", written from {args.netlist}"
        say(f"netlist {path}{written}: {len(netlist.instances)} cells")

        for port in ("scan_in", "scan_out"):
            width = len(netlist.port_bits(port))
            if width != CHAINS:
                raise NetlistError(f"{port} has {width} bits, {CHAINS} chains are required")

        # TRACE
        chains = []
        for chain in range(CHAINS):
            try:
                chains.append(trace(drivers, library, chain))
            except NetlistError as error:
                failures.append(str(error))
        if failures:
            raise NetlistError("the chains could not be traced, so nothing was simulated")

        owner = {}
        for chain, (flops, _, _) in enumerate(chains):
            for flop in flops:
                if flop.name in owner:
                    failures.append(f"{strip_name(flop.name)} is on chains {owner[flop.name]} and {chain}")
                if strip_name(flop.name).startswith(UNCHAINED):
                    failures.append(f"{strip_name(flop.name)} is on chain {chain} but must stay off the chains")
                owner[flop.name] = chain
        unchained = []
        spares = 0
        for instance in netlist.instances:
            if instance.cell in library.flops and instance.name not in owner:
                if strip_name(instance.name).startswith(UNCHAINED):
                    unchained.append(strip_name(instance.name))
                elif SPARE.match(strip_name(instance.name)):
                    spares += 1
                else:
                    failures.append(f"flop {strip_name(instance.name)} ({instance.cell}) is on no chain")
        for chain, (flops, _, _) in enumerate(chains):
            for flop in flops:
                if SPARE.match(strip_name(flop.name)):
                    failures.append(f"spare flop {strip_name(flop.name)} is on chain {chain}")
        say(f"flops on chains: {len(owner)}, kept off on purpose: {', '.join(sorted(unchained)) or 'none'}, "
            f"spare flops off the chains: {spares}")

        # STIMULUS
        lengths = [len(flops) for flops, _, _ in chains]
        patterns = [pattern(chain, max(lengths)) for chain in range(CHAINS)]
        cycles = len(patterns[0]) + max(lengths)
        stimulus = work / "stimulus.txt"
        with open(stimulus, "w") as stream:
            for cycle in range(cycles):
                bits = [patterns[chain][cycle] if cycle < len(patterns[chain]) else 0 for chain in range(CHAINS)]
                stream.write("".join(str(bit) for bit in reversed(bits)) + "\n")

        # SIMULATION
        delayed = work / "netlist_delayed.v"
        delayed_copy(netlist, library, delayed)
        response = work / "response.txt"
        simulate(BENCH, "scan_flush_tb", delayed, work,
                 {"stimulus": stimulus, "response": response, "cycles": cycles}, args.timeout)
        lines = response.read_text().split()
        if len(lines) != cycles + 1:
            raise NetlistError(f"{response} has {len(lines)} lines, {cycles + 1} expected")

        # CHECK
        say()
        say("chain  flops  buffers  delivered after  result")
        for chain, (flops, buffers, inverted) in enumerate(chains):
            expected = patterns[chain] + [0] * (cycles - len(patterns[chain]))
            if inverted:
                expected = [1 - bit for bit in expected]
            seen = [line[CHAINS - 1 - chain].lower() for line in lines]
            delay = delay_of(expected, seen, len(patterns[chain]))
            result = "pass" if delay == len(flops) else "FAIL"
            if result == "FAIL":
                if delay is None:
                    mismatch = next(cycle for cycle in range(len(flops), len(seen))
                                    if seen[cycle] != str(expected[cycle - len(flops)]))
                    failures.append(f"chain {chain}: first wrong bit after {mismatch} cycles "
                                    f"({seen[mismatch]} for {expected[mismatch - len(flops)]})")
                else:
                    failures.append(f"chain {chain}: {len(flops)} flops, pattern delivered after {delay} cycles")
            delivered = "never" if delay is None else str(delay)
            say(f"{chain:5d}  {len(flops):5d}  {buffers:7d}  {delivered:>15s}  {result}")
        say(f"shifted {cycles} cycles with scan_en high, {len(patterns[0])} pattern bits a chain")

    except (NetlistError, OSError) as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"{type(error).__name__}: {error}")

    say()
    for failure in failures:
        say(f"error: {failure}")
    say(f"scan flush: {'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
