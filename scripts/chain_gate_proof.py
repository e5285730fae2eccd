#!/usr/bin/env python3

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from own_mutants import CHAIN, DECODE, INSERT, late, stopped  # noqa: E402

SBY_FILE = "tests/formal/chain_gate.sby"
WORK = "build/chain_gate_proof"
MUTANT_COPY = f"{WORK}/usbl_chain_mutant.sv"   # the path that the sby file reads
SOLVER = "yices"
TOOLS = ("sby", "yosys", "yosys-smtbmc", "yices-smt2")
TIMEOUT_S = 900


# MUTANTS
# A gate held open must prove equal to the RTL. The late and stopped gates are the own mutants of the same
# gates, which the bench kills, and the proof must fail on them too.
def held_open(enable):
    return [(CHAIN, f".enable  ({enable}),", ".enable  (1'b1),")]


MUTANTS = {
    "decode_gate_held_open": held_open(DECODE),
    "insert_gate_held_open": held_open(INSERT),
    "decode_gate_late": late(CHAIN, DECODE, "u_decode_gate", "decode_late"),
    "insert_gate_late": late(CHAIN, INSERT, "u_insert_gate", "insert_late"),
    "decode_gate_stopped": stopped(CHAIN, DECODE),
    "insert_gate_stopped": stopped(CHAIN, INSERT),
}
PROVED = ["decode_gate_held_open", "insert_gate_held_open"]


# LOAD POSITION PREMISE
# The miter compares load_pos only through the replica's address select, so that select must be its only
# reader outside the chain.
CONNECTION = r"\.load_pos\s+\(load_pos\),"
READERS = {
    "usbl.sv": [r"logic\s+\[8:0\]\s+load_pos;", CONNECTION],
    "usbl_replica.sv": [r"input\s+logic\s+\[8:0\]\s+load_pos,",
                        re.escape("assign func_addr = load_write ? load_pos : addr;")],
}
CONNECTED = {"usbl_chain", "usbl_replica"}       # the instances that may take the connection


def load_pos_faults():
    faults = []
    for path in sorted((ROOT / "rtl").glob("*.sv")):
        if path.name == Path(CHAIN).name:
            continue
        instance = None
        seen = set()
        for number, line in enumerate(path.read_text().splitlines(), 1):
            found = re.match(r"\s*(\w+)\s+\w+\s*\($", line)
            if found:
                instance = found.group(1)
            if not re.search(r"\bload_pos\b", line):
                continue
            rules = [rule for rule in READERS.get(path.name, []) if re.fullmatch(rule, line.strip())]
            if not rules or (rules[0] == CONNECTION and instance not in CONNECTED):
                faults.append(f"rtl/{path.name}:{number} reads load_pos: {line.strip()}")
            seen.update(rules)
        missing = [rule for rule in READERS.get(path.name, []) if rule not in seen]
        faults += [f"rtl/{path.name} has no line matching {rule}" for rule in missing]
    return faults


# PROOF

def sby_option(task, key):
    found = re.search(rf"^{task}: {key} (\S+)$", (ROOT / SBY_FILE).read_text(), re.M)
    return found.group(1) if found else "?"


def write_copy(edits):
    text = (ROOT / CHAIN).read_text()
    for file, old, new in edits + [(CHAIN, "module usbl_chain\n", "module usbl_chain_mutant\n")]:
        if file != CHAIN or text.count(old) != 1:
            raise RuntimeError(f"{file}: {old!r} occurs {text.count(old)} times in {CHAIN}")
        text = text.replace(old, new)
    (ROOT / MUTANT_COPY).parent.mkdir(parents=True, exist_ok=True)
    (ROOT / MUTANT_COPY).write_text(text)


def run_sby(task, folder):
    """The task's status and, for each counterexample, its trace and the failed assertions with their step."""
    command = ["sby", "-f", "-j", "2", "-d", folder, SBY_FILE, task]
    try:
        subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return "TIMEOUT", {}
    try:
        status = (ROOT / folder / "status").read_text().split()[0]
        log = (ROOT / folder / "logfile.txt").read_text()
    except (OSError, IndexError):
        return "ERROR", {}

    traces = {}
    kind = None
    for line in log.splitlines():
        found = re.search(r"summary: counterexample trace(?: \[(\w+)\])?: (\S+)", line)
        if found:
            kind = found.group(1) or "basecase"
            traces[kind] = (found.group(2), [])
            continue
        found = re.search(r"summary:\s+failed assertion (\S+) at \S+(?: step (\d+))?", line)
        if found and kind:
            traces[kind][1].append((found.group(1).split(".")[-1], found.group(2)))
    return status, traces


def prove(name):
    folder = f"{WORK}/{name}"
    try:
        write_copy(MUTANTS[name])
    except (OSError, RuntimeError) as error:
        return False, f"FAILED {name}: no copy, {error}"

    start = time.monotonic()
    status, traces = run_sby("prove", f"{folder}/prove")
    seconds = round(time.monotonic() - start)
    if status == "PASS":
        depth = sby_option("prove", "depth")
        return True, (f"PROVED {name}: equal outputs in every cycle, k-induction at depth {depth} steps "
                      f"with {SOLVER}, {seconds} s")
    if status not in ("FAIL", "UNKNOWN"):
        return False, f"FAILED {name}: sby ended with {status} after {seconds} s, see {folder}/prove/logfile.txt"

    # Without the registers' assertions the basecase stops only at an output that differs.
    out_status, out_traces = run_sby("outputs", f"{folder}/outputs")
    if out_status == "FAIL" and "basecase" in out_traces:
        trace, failed = out_traces["basecase"]
        names = ", ".join(assertion for assertion, _ in failed)
        verb = "differs" if len(failed) == 1 else "differ"
        return False, (f"FAILED {name}: counterexample, {names} {verb} at step {failed[0][1]}, two steps a cycle "
                       f"({trace})")
    proof_failed = [f"{assertion} in the {kind}" for kind, (_, failed) in traces.items() for assertion, _ in failed]
    if out_status == "PASS":
        depth = sby_option("outputs", "depth")
        return False, (f"FAILED {name}: undecided, {', '.join(proof_failed) or 'the proof'} failed while the outputs "
                       f"agree for {depth} steps, see {folder}/prove/logfile.txt")
    return False, f"FAILED {name}: proof {status}, bounded run {out_status}, see {folder}"


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Prove the chain with a clock gate changed equal to the RTL.")
    parser.add_argument("--mutant", action="append", choices=sorted(MUTANTS),
                        help="run this mutant alone, can repeat (default: the gates held open)")
    args = parser.parse_args()

    missing = [tool for tool in TOOLS if not shutil.which(tool)]
    if missing:
        print(f"FAILED chain gate proof: {', '.join(missing)} not found")
        sys.exit(1)

    faults = load_pos_faults()
    if faults:
        for fault in faults:
            print(f"FAILED load_pos premise: {fault}")
        sys.exit(1)
    print("premise  load_pos is read outside the chain only as func_addr = load_write ? load_pos : addr")

    proved = True
    for name in args.mutant or PROVED:
        passed, verdict = prove(name)
        print(verdict, flush=True)
        proved &= passed
    sys.exit(0 if proved else 1)


if __name__ == "__main__":
    main()
