#!/usr/bin/env python3

import argparse
import sys
import time
from pathlib import Path

from netlist_sim import ROOT, CELL_MODELS, SRAM_MODELS, CellLibrary, Netlist, NetlistError
from netlist_sim import delayed_copy, netlist_from, simulate

RESET_CYCLES = 40
RUN_CYCLES = 1000
BENCH = ROOT / "tests" / "scan" / "reset_xcheck_tb.sv"

# Trace columns after the cycle number and rst_n. The controls qualify the east edge and must
# always be known. The rest is data: scan_out carries shift data only, and bist_rdata,
# chain_out_data and smp_out_data mean something only with their read or valid.
CONTROLS = ["smp_out_valid", "chain_out_valid", "chain_out_last"]
DATA = ["scan_out", "bist_rdata", "chain_out_data", "smp_out_data"]


def unknown(bits):
    return sum(bit in "xz" for bit in bits.lower())


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of a usbl netlist.")
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default="build/checks/reset_xcheck", help="folder for the logs")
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
        delayed = work / "netlist_delayed.v"
        flops = delayed_copy(netlist, library, delayed)
        written = "" if path == Path(args.netlist) else f", written from {args.netlist}"
        say(f"netlist {path}{written}: {len(netlist.instances)} cells, {flops} flop outputs starting unknown")

        # SIMULATION
        trace_path = work / "trace.txt"
        simulate(BENCH, "reset_xcheck_tb", delayed, work,
                 {"trace": trace_path, "reset_cycles": RESET_CYCLES, "run_cycles": RUN_CYCLES}, args.timeout)
        rows = [line.split() for line in trace_path.read_text().splitlines()]
        if len(rows) != RESET_CYCLES + RUN_CYCLES or any(len(row) != 2 + len(CONTROLS) + len(DATA) for row in rows):
            raise NetlistError(f"{trace_path} is incomplete")

        # CONTROLS
        say(f"rst_n low for {RESET_CYCLES} cycles, then {RUN_CYCLES} cycles with idle inputs")
        say()
        say(f"output            known from cycle  unknown cycles from {RESET_CYCLES}  result")
        for column, name in enumerate(CONTROLS, start=2):
            states = [row[column].lower() for row in rows]
            known_from = next((cycle + 1 for cycle in range(len(states))
                               if all(state in "01" for state in states[cycle:])), None)
            late = sum(state not in "01" for state in states[RESET_CYCLES - 1:])
            result = "pass" if late == 0 else "FAIL"
            if late:
                first = next(cycle + 1 for cycle in range(RESET_CYCLES - 1, len(states)) if states[cycle] not in "01")
                failures.append(f"{name} is {states[first - 1]} in cycle {first}, after {RESET_CYCLES} cycles of reset")
            shown = "never" if known_from is None else str(known_from)
            say(f"{name:16s}  {shown:>16s}  {late:>21d}  {result}")

        # DATA
        say()
        say("data output      width  unknown bits at end of reset  unknown bits at end")
        for column, name in enumerate(DATA, start=2 + len(CONTROLS)):
            width = len(rows[0][column])
            say(f"{name:16s}  {width:5d}  {unknown(rows[RESET_CYCLES - 1][column]):>28d}  {unknown(rows[-1][column]):>19d}")

    except (NetlistError, OSError) as error:
        failures.append(str(error))
    except Exception as error:
        failures.append(f"{type(error).__name__}: {error}")

    say()
    for failure in failures:
        say(f"error: {failure}")
    say(f"reset x-check: {'FAIL' if failures else 'PASS'} in {time.time() - start:.0f} s")
    (work / "report.txt").write_text("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
