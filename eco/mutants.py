#!/usr/bin/env python3

import argparse
import json
import subprocess
import sys
import tomllib
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ECO_CONFIG = "signoff/usbl_eco.toml"
COPIES = "build/patched_mutants"
REPORTS = "build/signoff/patched_mutants"
TIMEOUT_S = 1800

# MUTANTS OF THE NEW LINES
# Each mutant replaces texts of the patched copy, and every text must occur exactly once.
Mutant = namedtuple("Mutant", "name change edits")

STATUS_TERM = "window_open & code_enable"
STATUS_FIELD = "{16'd0, window_open & code_enable, code_armed, 3'd0,"
ID_FIELD = "REVISION, 2'd0, inst_id}"
REGS = "rtl/usbl_regs.sv"

MUTANTS = [
    Mutant("and_to_or", "window flags ORed with the enables",
           [(REGS, STATUS_TERM, "window_open | code_enable")]),
    Mutant("enable_dropped", "window flags without the enables",
           [(REGS, STATUS_TERM, "window_open")]),
    Mutant("enables_only", "the enables alone",
           [(REGS, STATUS_TERM, "code_enable")]),
    Mutant("enable_of_run", "flags ANDed with CONTROL bits 3 to 0, run included",
           [(REGS, STATUS_TERM, "window_open & control_q[3:0]")]),
    Mutant("bits_reversed", "codes 3 to 0 read in bits 12 to 15",
           [(REGS, STATUS_TERM, "{window_open[0], window_open[1], window_open[2], window_open[3]}"
                                " & {code_enable[0], code_enable[1], code_enable[2], code_enable[3]}")]),
    Mutant("codes_1_0_swapped", "codes 1 and 0 swapped",
           [(REGS, STATUS_TERM, "{window_open[3:2], window_open[0], window_open[1]} & code_enable")]),
    Mutant("field_shifted", "field in bits 16 to 13",
           [(REGS, STATUS_FIELD, "{15'd0, window_open & code_enable, 1'b0, code_armed, 3'd0,")]),
    Mutant("field_reads_armed", "armed flags in place of the window flags",
           [(REGS, STATUS_TERM, "code_armed & code_enable")]),
    Mutant("code_2_stuck_0", "bit 14 stuck at 0",
           [(REGS, STATUS_TERM, "window_open & code_enable & 4'b1011")]),
    Mutant("code_1_stuck_1", "bit 13 stuck at 1",
           [(REGS, STATUS_TERM, "(window_open & code_enable) | 4'b0010")]),
    Mutant("flags_registered", "window flags one cycle late",
           [(REGS, STATUS_TERM, "window_late & code_enable"),
            (REGS, "  // READ MUX\n",
             "  logic [CODES-1:0] window_late;\n\n"
             "  always_ff @(posedge clk) begin\n    window_late <= window_open;\n  end\n\n  // READ MUX\n")]),
    Mutant("armed_wired", "register input wired to the armed flags",
           [("rtl/usbl.sv", ".window_open     (window_open),", ".window_open     (code_armed),")]),
    Mutant("revision_0", "revision 0",
           [("rtl/usbl_pkg.sv", "REVISION = 4'd1;", "REVISION = 4'd0;")]),
    Mutant("revision_2", "revision 2",
           [("rtl/usbl_pkg.sv", "REVISION = 4'd1;", "REVISION = 4'd2;")]),
    Mutant("revision_moved", "revision in ID bits 5 to 2",
           [(REGS, ID_FIELD, "2'd0, REVISION, inst_id}")]),
    Mutant("instance_dropped", "ID bits 1 to 0 read 0",
           [(REGS, ID_FIELD, "REVISION, 4'd0}")]),
]

CLEAN = Mutant("none", "the patched copy as it is", [])


# COPY AND CONFIGURATION

def configuration(folder):
    """The ECO configuration's function part, with the design of one copy."""
    eco = tomllib.loads((ROOT / ECO_CONFIG).read_text())
    includes = eco.get("include", [])
    lines = [f"include = {json.dumps(includes if isinstance(includes, list) else [includes])}",
             f"design = {json.dumps(folder + '/design.json')}"]
    for macro in eco.get("macro", []):
        lines += ["", "[[macro]]"] + [f"{key} = {json.dumps(value)}" for key, value in macro.items()]
    return "\n".join(lines) + "\n"


def prepare(mutant):
    folder = f"{COPIES}/{mutant.name}"
    result = subprocess.run(["eco/apply_patch.sh", folder], cwd=ROOT, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"copy failed: {result.stderr.strip()}")

    for file, old, new in mutant.edits:
        path = ROOT / folder / file
        text = path.read_text()
        if text.count(old) != 1:
            raise RuntimeError(f"{file}: {old!r} occurs {text.count(old)} times")
        path.write_text(text.replace(old, new))

    config = ROOT / folder / "usbl_mutant.toml"
    config.write_text(configuration(folder))
    return config


# BENCH

def bench(mutant):
    """Failing runs of the bench on one copy, or an error text when the bench could not run."""
    try:
        config = prepare(mutant)
    except (OSError, RuntimeError) as error:
        return None, str(error)

    out = f"{REPORTS}/{mutant.name}"
    command = ["signoff", "run", str(config.relative_to(ROOT)), "--only", "design,bench", "--out", out]
    try:
        subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"signoff ran past {TIMEOUT_S} s"

    try:
        report = json.loads((ROOT / out / "report.json").read_text())
        check = report["checks"]["bench"]
    except (OSError, KeyError, ValueError) as error:
        return None, f"no bench result in {out}/report.json ({error})"

    runs = [item for item in check.get("items", []) if item["name"].startswith("run/")]
    failed = [item["name"][4:] for item in runs if item["status"] != "pass"]
    failed.sort(key=lambda name: name != "test=status")
    if not runs or (check["status"] != "pass" and not failed):
        reasons = [item["text"] for item in check.get("items", []) if item["status"] != "pass"]
        return None, f"bench did not run: {'; '.join(reasons) or check['status']}"
    return failed, None


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Run the patched bench on mutants of the release 1.2 lines.")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", action="append", help="mutant name, can repeat")
    args = parser.parse_args()

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant.name in args.only]
    unknown = set(args.only or []) - {mutant.name for mutant in MUTANTS}
    if unknown:
        parser.error(f"no mutant named {', '.join(sorted(unknown))}")

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(bench, [CLEAN] + chosen))

    faults = 0
    failed, error = results[0]
    if error or failed:
        print(f"{'FAIL':8s} {CLEAN.name:18s} {CLEAN.change}: {error or 'failing runs ' + ', '.join(failed)}")
        faults += 1
    else:
        print(f"{'pass':8s} {CLEAN.name:18s} {CLEAN.change}: every run passes")

    caught = 0
    for mutant, (failed, error) in zip(chosen, results[1:]):
        if error:
            print(f"{'ERROR':8s} {mutant.name:18s} {mutant.change}: {error}")
            faults += 1
        elif failed:
            more = f" and {len(failed) - 2} more" if len(failed) > 2 else ""
            print(f"{'caught':8s} {mutant.name:18s} {mutant.change}: {', '.join(failed[:2])}{more}")
            caught += 1
        else:
            print(f"{'SURVIVED':8s} {mutant.name:18s} {mutant.change}: every run passes")
            faults += 1

    print(f"{caught} of {len(chosen)} mutants caught, clean copy {'passes' if results[0] == ([], None) else 'FAILS'}")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
