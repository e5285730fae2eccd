#!/usr/bin/env python3

import argparse
import json
import shutil
import subprocess
import sys
import tomllib
from collections import namedtuple
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONFIG = "signoff/usbl.toml"
COPIES = "build/own_mutants"
REPORTS = "build/signoff/own_mutants"
SOURCES = ("rtl", "tb", "model", "tests", "design.json")
TIMEOUT_S = 1800

# MUTANTS OF CHOSEN LINES
# The command's own draw over the whole design seldom lands on a few new lines, so these are run apart. Each
# mutant replaces texts in a copy of the project's sources, and every text must occur exactly once.
# The first group mutates the STATUS window field and the ID revision of release 1.2.
Mutant = namedtuple("Mutant", "name change edits")

STATUS_TERM = "window_open & code_enable"
STATUS_FIELD = "{16'd0, window_open & code_enable, code_armed & code_enable, 3'd0,"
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
           [(REGS, STATUS_FIELD, "{15'd0, window_open & code_enable, 1'b0, code_armed & code_enable, 3'd0,")]),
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

# The second group stops the clock gates of release 1.3's banks, opens them a cycle late or misses a term of
# their enable. A gate held open changes no output. The chain's two are proved so by make chain-gate-proof,
# and the others are left to the command's proof.
DETECTOR = "rtl/usbl_detector.sv"
CORDIC = "rtl/usbl_cordic.sv"
SEQUENCER = "rtl/usbl_sequencer.sv"
BIST = "rtl/usbl_bist.sv"
CHAIN = "rtl/usbl_chain.sv"


def late(file, enable, gate, name):
    """The gate's enable taken from a register one cycle behind."""
    return [(file, f".enable  ({enable}),", f".enable  ({name}),"),
            (file, f"  usbl_clock_gate {gate} (\n",
             f"  logic {name};\n\n  always_ff @(posedge clk) begin\n    {name} <= {enable};\n  end\n\n"
             f"  usbl_clock_gate {gate} (\n")]


def stopped(file, enable):
    return [(file, f".enable  ({enable}),", ".enable  (1'b0),")]


ISSUE = "res_valid | issue_valid"
COUNT = "!code_enable[k] || (upd_code == 2'(k) && (seed || (update && !update_count[k][8])))"
DATAPATH = "start | rotating | iterating"
BUSY_MAX = "busy_clear | (last_read & (busy_time > busy_max))"
FILL = "fill_write | (write_now & ~window_full)"
DECODE = "take | word_now"
INSERT = "start | insert_advance"

MUTANTS += [
    Mutant("issue_gate_stopped", "detector issue gate never opens", stopped(DETECTOR, ISSUE)),
    Mutant("issue_gate_late", "detector issue gate a cycle late", late(DETECTOR, ISSUE, "u_issue_gate", "issue_late")),
    Mutant("window_gate_openings_lost", "window count gate misses openings",
           [(DETECTOR, ".enable  (|(window_start | window_step)),", ".enable  (|window_step),")]),
    Mutant("count_gate_stopped", "update count gates never open", stopped(DETECTOR, COUNT)),
    Mutant("cordic_gate_stopped", "CORDIC gate never opens", stopped(CORDIC, DATAPATH)),
    Mutant("cordic_gate_no_start", "CORDIC gate misses the operand load",
           [(CORDIC, f".enable  ({DATAPATH}),", ".enable  (rotating | iterating),")]),
    Mutant("cordic_gate_late", "CORDIC gate a cycle late", late(CORDIC, DATAPATH, "u_datapath_gate", "datapath_late")),
    Mutant("sample_gate_late", "sample count gate a cycle late",
           late(SEQUENCER, "write_now", "u_sample_gate", "sample_late")),
    Mutant("result_gate_stopped", "result sample gate never opens", stopped(SEQUENCER, "sweep_begin")),
    Mutant("busy_max_gate_clear_only", "busy maximum gate opens only for a clear",
           [(SEQUENCER, f".enable  ({BUSY_MAX}),", ".enable  (busy_clear),")]),
    Mutant("fill_gate_write_only", "fill count gate opens only for FILL writes",
           [(SEQUENCER, f".enable  ({FILL}),", ".enable  (fill_write),")]),
    Mutant("rdata_gate_stopped", "BIST read data gate never opens", stopped(BIST, "return_q[1]")),
    Mutant("rdata_gate_late", "BIST read data gate a cycle late", late(BIST, "return_q[1]", "u_rdata_gate", "return_late")),
    Mutant("rdata_gate_held_on", "BIST read data gate always open",
           [(BIST, ".enable  (return_q[1]),", ".enable  (1'b1),")]),
    Mutant("decode_gate_stopped", "chain decode gate never opens", stopped(CHAIN, DECODE)),
    Mutant("decode_gate_late", "chain decode gate a cycle late", late(CHAIN, DECODE, "u_decode_gate", "decode_late")),
    Mutant("insert_gate_stopped", "chain insertion gate never opens", stopped(CHAIN, INSERT)),
    Mutant("insert_gate_late", "chain insertion gate a cycle late", late(CHAIN, INSERT, "u_insert_gate", "insert_late")),
]

# The third group corrupts the channel's shared sums and their use in the lanes.
LANE = "rtl/usbl_lane.sv"
SLICE = "rtl/usbl_slice.sv"
MUTANTS += [
    Mutant("difference_as_sum", "I - Q formed as I + Q",
           [(SLICE, "(SAMPLE_W+1)'(word_i) - (SAMPLE_W+1)'(word_q)", "(SAMPLE_W+1)'(word_i) + (SAMPLE_W+1)'(word_q)")]),
    Mutant("sum_narrow", "I + Q formed in SAMPLE_W bits",
           [(SLICE, "(SAMPLE_W+1)'(word_i) + (SAMPLE_W+1)'(word_q)", "(SAMPLE_W+1)'(SAMPLE_W'(word_i + word_q))")]),
    Mutant("picks_swapped", "real part picks I - Q where the signs agree",
           [(LANE, "assign pick_re = signs_agree ? sum_pq : diff_pq;", "assign pick_re = signs_agree ? diff_pq : sum_pq;")]),
    Mutant("imaginary_sign", "imaginary part negated by sign_q",
           [(LANE, "assign negate_im = ~sign_q;", "assign negate_im = sign_q;")]),
    Mutant("carry_dropped", "negated real term without its carry",
           [(LANE, "assign sum_re = base_re + term_re + ACC_W'(negate_re);", "assign sum_re = base_re + term_re;")]),
]

# The fourth group undoes or bends the repairs of the hold register, the test access status and command
# stage, and the armed flags.
INGRESS = "rtl/usbl_ingress.sv"
ACCEPT = "assign accept = smp_west_valid & (~hold_valid | (hold_issue & hold_fresh));"
ACCEPT_BIST = "assign accept = bist_active & ~mem_block & (en_q | en_prev_q);"
STATUS_BIST = "assign bist_status = bist_active | (state_q == EXIT) | ((state_q == ENTER) & ~en_q);"
MUTANTS += [
    Mutant("hold_until_free", "a sample that found the sequencer free still blocks the next",
           [(INGRESS, ACCEPT, "assign accept = smp_west_valid & ~hold_valid;")]),
    Mutant("hold_passed_on_wait", "a waiting sample passes its place on in its issue cycle",
           [(INGRESS, ACCEPT, "assign accept = smp_west_valid & (~hold_valid | hold_issue);")]),
    Mutant("write_data_on_accept", "write data register loaded on every accept",
           [(INGRESS, ".enable  (hold_issue),", ".enable  (accept),")]),
    Mutant("write_after_write", "no write issued in a write cycle",
           [(SEQUENCER, "assign issue_write = hold_valid & ~bist_hold & ~clear_run & ~issue_read;",
             "assign issue_write = hold_valid & ~bist_hold & ~clear_run & ~write_now & ~issue_read;")]),
    Mutant("status_active_only", "STATUS bit 4 only while commands are taken",
           [(BIST, STATUS_BIST, "assign bist_status = bist_active;")]),
    Mutant("status_exit_only", "STATUS bit 4 without a withdrawn entry",
           [(BIST, STATUS_BIST, "assign bist_status = bist_active | (state_q == EXIT);")]),
    Mutant("status_whole_entry", "STATUS bit 4 through the whole entry",
           [(BIST, STATUS_BIST, "assign bist_status = bist_active | (state_q == EXIT) | (state_q == ENTER);")]),
    Mutant("armed_unmasked", "armed flags not ANDed with the enables",
           [(REGS, "code_armed & code_enable, 3'd0,", "code_armed, 3'd0,")]),
    Mutant("command_after_withdrawn_entry", "a command taken in the active cycle after a withdrawn entry",
           [(BIST, ACCEPT_BIST, "assign accept = bist_active & ~mem_block;")]),
    Mutant("first_low_command_dropped", "the command of the first cycle with bist_en low ignored",
           [(BIST, ACCEPT_BIST, "assign accept = bist_active & ~mem_block & en_q;")]),
]

CLEAN = Mutant("none", "the sources as they are", [])


# COPY AND CONFIGURATION

def configuration(folder):
    """The configuration's function part, with the design of one copy."""
    config = tomllib.loads((ROOT / CONFIG).read_text())
    includes = config.get("include", [])
    lines = [f"include = {json.dumps(includes if isinstance(includes, list) else [includes])}",
             f"design = {json.dumps(folder + '/design.json')}"]
    for macro in config.get("macro", []):
        lines += ["", "[[macro]]"] + [f"{key} = {json.dumps(value)}" for key, value in macro.items()]
    return "\n".join(lines) + "\n"


def prepare(mutant):
    folder = f"{COPIES}/{mutant.name}"
    shutil.rmtree(ROOT / folder, ignore_errors=True)
    (ROOT / folder).mkdir(parents=True)
    for source in SOURCES:
        if (ROOT / source).is_dir():
            shutil.copytree(ROOT / source, ROOT / folder / source,
                            ignore=shutil.ignore_patterns("__pycache__"))
        else:
            shutil.copy2(ROOT / source, ROOT / folder / source)
    result = subprocess.run([sys.executable, "scripts/design_paths.py", f"{folder}/design.json", "--folder", folder],
                            cwd=ROOT, capture_output=True, text=True)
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

    unit_passed, error = slice_bench(config.parent)
    if error:
        return None, error
    if not unit_passed:
        failed.append("slice unit bench")
    return failed, None


def slice_bench(folder):
    """Runs tests/slice_tb.sv on the copy's slice: True when it passes, or an error text when it can't run."""
    work = folder / "slice_tb"
    sources = [folder / "rtl" / name for name in ("usbl_pkg.sv", "usbl_clock_gate.sv", "usbl_lane.sv", "usbl_slice.sv")]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MODDUP",
               "--top-module", "slice_tb", "--Mdir", str(work), "-o", "slice_tb"]
    command += [str(source) for source in sources] + [str(folder / "tests" / "slice_tb.sv")]
    built = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    if built.returncode:
        return False, None if "Error" in built.stderr and "usbl_" in built.stderr else f"slice bench build: {built.stderr[-300:]}"
    try:
        result = subprocess.run([str(work / "slice_tb")], cwd=ROOT, capture_output=True, text=True, timeout=300)
    except subprocess.TimeoutExpired:
        return False, None
    lines = result.stdout.splitlines()
    if not any(line.startswith("SLICE ") for line in lines):
        return False, None
    return "SLICE PASS" in lines, None


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Run the bench on mutants of chosen lines of the RTL.")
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
