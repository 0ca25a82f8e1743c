#!/usr/bin/env python3
# Proofs of surviving mutants

import argparse
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

# Each proof names the mutant of the sign-off draw that it answers
PROOFS = {
    "mutant12": {
        "method": "equivalence",
        "top": "read_packer",
        "files": ["redshank_pkg.sv", "clock_gate.sv", "register_queue.sv", "read_packer.sv"],
        "mutated_file": "read_packer.sv",
        "original": "assign beat_two = (beat_remaining >= 4'd2);",
        "mutated": "assign beat_two = ({beat_remaining[3:1], 1'b0} >= 4'd2);",
    },
    "mutant7": {
        "method": "invariant",
        "top": "alloc_scheduler",
        "files": ["redshank_pkg.sv", "clock_gate.sv", "alloc_scheduler.sv"],
        "checker": "scheduler_event_check.sv",
    },
}

EQUIVALENCE_SCRIPT = """read_verilog -lib {cell}
read_slang {gold_files} --top {top}
rename {top} gold
read_slang {gate_files} --top {top}
rename {top} gate
proc
chformal -remove
techmap -map {cell_map}
opt_clean
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_induct
equiv_status -assert
"""

# Flip-flops behind clock gates and those wider than four bits are cut to free values in every cycle. That only
# adds behaviour, so a bound proved here also holds in the design.
INVARIANT_SCRIPT = """[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -lib icg_cell.v
read_slang {files} {checker} --top {top}
prep -top {top}
dffunmap
select -set ungated w:clk %co:+[CLK] t:$dff %i
select -set narrow t:$dff r:WIDTH<=4 %i
cutpoint t:$dff @ungated @narrow %i %d
delete t:ICGx1_ASAP7_75t_L

[files]
{cell}
{checker_path}
{file_paths}
"""


# Stop the whole process group on a time-out, since sby leaves its solvers running otherwise
def run(command, log, cwd, timeout):
    with open(log, "w") as out:
        process = subprocess.Popen(command, cwd=cwd, stdout=out, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def prove_equivalence(name, proof, rtl, work, timeout, mutated_text):
    gold = work / "gold"
    gate = work / "gate"
    gold.mkdir()
    gate.mkdir()

    # Copy the sources and make the mutation on the gate copy
    for file in proof["files"]:
        shutil.copy(rtl / file, gold / file)
        shutil.copy(rtl / file, gate / file)
    target = gate / proof["mutated_file"]
    text = target.read_text()
    if text.count(proof["original"]) != 1:
        return "error", "the mutated line is not found exactly once in %s" % proof["mutated_file"]
    target.write_text(text.replace(proof["original"], mutated_text))

    script = work / "equivalence.ys"
    script.write_text(EQUIVALENCE_SCRIPT.format(
        cell=HERE / "icg_cell.v", cell_map=HERE / "icg_map.v", top=proof["top"],
        gold_files=" ".join(str(gold / f) for f in proof["files"]),
        gate_files=" ".join(str(gate / f) for f in proof["files"])))
    code = run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)], work / "yosys.out", work, timeout)
    log = (work / "yosys.log").read_text() if (work / "yosys.log").exists() else ""
    if code is None:
        return "undecided", "time-out after %d s" % timeout
    if code == 0 and "Equivalence successfully proven!" in log:
        count = [line.strip() for line in log.splitlines() if "are proven and" in line]
        return "proved", count[-1] if count else "equivalent"
    unproven = [line.strip() for line in log.splitlines() if line.strip().startswith("Unproven $equiv")]
    if unproven:
        return "not proved", "; ".join(unproven[:3])
    return "error", "yosys ended with code %s, see %s" % (code, work / "yosys.log")


def prove_invariant(name, proof, rtl, work, timeout):
    files = [rtl / f for f in proof["files"]]
    checker = HERE / proof["checker"]
    config = work / (name + ".sby")
    config.write_text(INVARIANT_SCRIPT.format(
        cell=HERE / "icg_cell.v", checker=checker.name, checker_path=checker, top=proof["top"],
        files=" ".join(f.name for f in files), file_paths="\n".join(str(f) for f in files)))
    code = run(["sby", "-f", "-d", str(work / "sby"), str(config)], work / "sby.out", work, timeout)
    if code is None:
        return "undecided", "time-out after %d s" % timeout
    status = work / "sby" / "status"
    verdict = status.read_text().split()[0] if status.exists() else "ERROR"
    if code == 0 and verdict == "PASS":
        return "proved", "abc pdr passed"
    if verdict == "FAIL":
        return "not proved", "counterexample in %s" % (work / "sby" / "engine_0")
    return "undecided" if verdict == "UNKNOWN" else "error", "sby gave %s with code %s" % (verdict, code)


def main():
    parser = argparse.ArgumentParser(description="Prove that surviving mutants change no output at the ports.")
    parser.add_argument("proofs", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="RTL folder (default: rtl/)")
    parser.add_argument("--work", default=str(ROOT / "build" / "mutants"), help="work folder under build/")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each proof")
    parser.add_argument("--mutated", help="replace the mutated text of an equivalence proof")
    arguments = parser.parse_args()

    # A missing tool fails the run
    for tool in ("yosys", "sby"):
        if shutil.which(tool) is None:
            sys.exit("error: %s is not installed" % tool)

    names = arguments.proofs or list(PROOFS)
    failed = []
    for name in names:
        if name not in PROOFS:
            sys.exit("error: no proof named %s" % name)
        proof = PROOFS[name]
        work = Path(arguments.work).resolve() / name
        shutil.rmtree(work, ignore_errors=True)
        work.mkdir(parents=True)
        print("%s: %s proof of %s" % (name, proof["method"], proof["top"]), flush=True)
        begin = time.time()
        if proof["method"] == "equivalence":
            verdict, detail = prove_equivalence(name, proof, Path(arguments.rtl).resolve(), work, arguments.timeout,
                                                arguments.mutated or proof["mutated"])
        else:
            verdict, detail = prove_invariant(name, proof, Path(arguments.rtl).resolve(), work, arguments.timeout)
        print("  %s in %.0f s: %s" % (verdict, time.time() - begin, detail), flush=True)
        if verdict != "proved":
            failed.append(name)

    # Anything short of a proof fails
    if failed:
        print("PROOFS FAIL: %s" % ", ".join(failed))
        sys.exit(1)
    print("PROOFS PASS: %d of %d proved" % (len(names), len(names)))


if __name__ == "__main__":
    main()
