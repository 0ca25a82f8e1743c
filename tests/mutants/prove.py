#!/usr/bin/env python3
# Proofs of surviving mutants

import argparse
import json
import os
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent

FRAGMENTER_FILES = ["redshank_pkg.sv", "clock_gate.sv", "shift_queue.sv", "register_queue.sv",
                    "header_error_control.sv", "fragmenter.sv"]

# Registers that the read debt proofs keep, every other one is cut to a free value
FRAGMENTER_KEEP = ["core_state", "decision", "decision_fits", "decision_debt", "space_ready", "space_step",
                   "work_mode_50g", "work_space", "work_queue", "work_sequence", "read_debt", "read_debt_pending",
                   "cache_valid", "cache_queue", "cache_sequence", "descriptor_request_valid",
                   "descriptor_request_queue", "request_sequence", "request_pending"]

# Signals that carry the command while command_valid is low, and the requests that config_regs copies from it
CONFIG_REGISTERS = (["u_onu_id", "u_eqd", "u_seed_high", "u_seed_low"]
                    + ["g_queue[%d].u_%s" % (index, name) for index in range(8)
                       for name in ("queue_alloc", "buffer_window", "ring_window")]
                    + ["g_profile[%d].u_%s" % (index, name) for index in range(4)
                       for name in ("preamble", "preamble_words", "delimiter_high", "delimiter_low", "laser")]
                    + ["g_ploam[%d].u_ploam" % index for index in range(12)])
COMMAND_UNMATCHED = (["command", "mode_request_50g", "line_time_request",
                      "u_ingress_parser.command", "u_ingress_parser.u_command_view.command",
                      "u_alloc_scheduler.mode_request_50g", "u_alloc_scheduler.line_time_request",
                      "u_config_regs.u_request_view.mode_request_50g", "u_config_regs.u_request_view.line_time_request"]
                     + ["u_config_regs." + name for name in (
                         "command", "mode_request_50g", "line_time_request", "opcode", "tag", "address", "data",
                         "word", "queue", "profile", "profile_field", "ploam_index", "is_global", "is_queue_alloc",
                         "is_buffer_window", "is_ring_window", "is_profile", "is_ploam", "is_read", "is_write",
                         "known", "mode_change", "status")]
                     + ["u_config_regs.%s.d" % register for register in CONFIG_REGISTERS])

# Each proof names the mutant that it answers, from the sign-off draw or from the hand mutants of the read debt.
# descriptor_response holds the ring to the answer rule that the read debt proofs assume.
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
    "debt_wait": {
        "method": "gated invariant",
        "top": "fragmenter",
        "files": FRAGMENTER_FILES,
        "checker": "fragmenter_debt_check.sv",
        "define": "DEBT_WAIT",
        "keep": FRAGMENTER_KEEP,
        "mutated_file": "fragmenter.sv",
        "original": "if (cache_hit && !read_debt_pending) begin",
        "mutated": "if (cache_hit) begin",
    },
    "debt_fill_wait": {
        "method": "gated invariant",
        "top": "fragmenter",
        "files": FRAGMENTER_FILES,
        "checker": "fragmenter_debt_check.sv",
        "define": "DEBT_FILL_WAIT",
        "keep": FRAGMENTER_KEEP,
        "mutated_file": "fragmenter.sv",
        "original": "assign debt_fill = work_mode_50g && !read_debt_pending && (read_debt >= 5'd4);",
        "mutated": "assign debt_fill = work_mode_50g && (read_debt >= 5'd4);",
    },
    "debt_fill_mode": {
        "method": "gated invariant",
        "top": "fragmenter",
        "files": FRAGMENTER_FILES,
        "checker": "fragmenter_debt_check.sv",
        "define": "DEBT_FILL_MODE",
        "keep": FRAGMENTER_KEEP,
        "mutated_file": "fragmenter.sv",
        "original": "assign debt_fill = work_mode_50g && !read_debt_pending && (read_debt >= 5'd4);",
        "mutated": "assign debt_fill = !read_debt_pending && (read_debt >= 5'd4);",
    },
    "debt_update_mode": {
        "method": "gated invariant",
        "top": "fragmenter",
        "files": FRAGMENTER_FILES,
        "checker": "fragmenter_debt_check.sv",
        "define": "DEBT_UPDATE_MODE",
        "keep": FRAGMENTER_KEEP,
        "mutated_file": "fragmenter.sv",
        "original": "read_debt_pending <= fetch_load && work_mode_50g;",
        "mutated": "read_debt_pending <= fetch_load;",
    },
    "command_reset": {
        "method": "block equivalence",
        "top": "redshank_utc",
        "views": "command_views.sv",
        "unmatched": COMMAND_UNMATCHED,
        "mutated_file": "ingress_parser.sv",
        "original": "    if (reset) begin\n      command <= '0;\n    end else if (advance && config_good) begin\n"
                    "      command <= head.data;",
        "mutated": "    if (advance && config_good) begin\n      command <= head.data;",
    },
    "descriptor_response": {
        "method": "gated invariant",
        "top": "descriptor_ring",
        "files": ["redshank_pkg.sv", "clock_gate.sv", "gated_register.sv", "ring_ram.sv", "descriptor_ring.sv"],
        "checker": "descriptor_response_check.sv",
        "keep": ["waiting_valid", "issued_valid", "sampled_valid", "response_valid"],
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

# The macros and the laser flip-flop are cut from both designs. Their outputs become shared inputs, and their
# inputs are compared as outputs. Names are purged to one per net first, because expose makes a separate input for
# every alias of a net and splits its loads between them differently in the two designs. Memory read registers stay
# apart from the memories, so that they are matched.
BLOCK_EQUIVALENCE_SCRIPT = """read_verilog -sv -lib {macros}
read_verilog -lib {cells}
read_verilog {latch}
read_slang {gold_files} {views} --top {top}
rename {top} gold
read_slang {gate_files} {views} --top {top}
rename {top} gate
setattr -mod -unset top gold gate
proc
flatten
memory -nomap -nordff
memory_map
opt_clean -purge
select -set cut t:fakeram* t:fakeregfile* t:DFFASRHQN*
expose -cut @cut %co1 @cut %d
expose @cut %ci1 @cut %d w:clk_main %d w:clk_ds %d
delete @cut
opt_clean
formalff -declockgate
chformal -remove
dffunmap
opt_clean
equiv_make -blacklist {unmatched} gold gate equiv
hierarchy -top equiv
equiv_struct
equiv_simple
equiv_induct -seq 1
equiv_status -assert
"""

# Clock gates keep their function here, so gated flip-flops are kept too. The unit's own assertions on its inputs
# are removed, since the checker states what it assumes.
GATED_INVARIANT_SCRIPT = """[options]
mode prove

[engines]
abc pdr

[script]
read_verilog -sv -lib {macros}
read_verilog icg_latch.v
read_slang {define} {files} {checker} --top {top}
prep -top {top}
cutpoint -blackbox
flatten
formalff -declockgate
chformal -remove a:src={unit}:*
dffunmap
select -set kept {keep} w:u_*_check.*
select -set keep @kept %ci1 t:$dff %i
cutpoint t:$dff @keep %d
opt_clean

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


def copy_sources(proof, rtl, folder, changes):
    folder.mkdir()
    for file in proof["files"]:
        shutil.copy(rtl / file, folder / file)

    # Check that the mutant's line is there, then make any change asked for
    if "original" in proof and (folder / proof["mutated_file"]).read_text().count(proof["original"]) != 1:
        return "the mutant's line is not found exactly once in %s" % proof["mutated_file"]
    for file, old, new in changes:
        target = folder / file
        if not target.exists() or target.read_text().count(old) != 1:
            return "the changed text is not found exactly once in %s" % file
        target.write_text(target.read_text().replace(old, new))
    return None


def prove_block_equivalence(name, proof, rtl, work, timeout, mutated_text):
    design = json.loads((ROOT / "design.json").read_text())
    files = [Path(file).name for file in design["files"]]
    proof = dict(proof, files=files)
    gold = work / "gold"
    gate = work / "gate"
    problem = copy_sources(proof, rtl, gold, []) or copy_sources(proof, rtl, gate, [])
    if problem:
        return "error", problem
    target = gate / proof["mutated_file"]
    target.write_text(target.read_text().replace(proof["original"], mutated_text))

    unmatched = work / "unmatched.txt"
    unmatched.write_text("\n".join(proof["unmatched"]) + "\n")
    script = work / "equivalence.ys"
    script.write_text(BLOCK_EQUIVALENCE_SCRIPT.format(
        macros=" ".join(str(f) for f in sorted((ROOT / "macros").glob("*.sv"))),
        cells=HERE / "cells.v", latch=HERE / "icg_latch.v", top=proof["top"], views=HERE / proof["views"],
        unmatched=unmatched,
        gold_files=" ".join(str(gold / f) for f in files), gate_files=" ".join(str(gate / f) for f in files)))
    code = run(["yosys", "-q", "-l", str(work / "yosys.log"), str(script)], work / "yosys.out", work, timeout)
    log = (work / "yosys.log").read_text() if (work / "yosys.log").exists() else ""
    if code is None:
        return "undecided", "time-out after %d s" % timeout
    if code == 0 and "Equivalence successfully proven!" in log:
        count = [line.strip() for line in log.splitlines() if "are proven and" in line]
        return "proved", count[-1] if count else "equivalent"
    unproven = [line.strip() for line in log.splitlines() if line.strip().startswith("Unproven $equiv")]
    if unproven:
        return "not proved", "%d unproven, %s" % (len(unproven), "; ".join(unproven[:3]))
    return "error", "yosys ended with code %s, see %s" % (code, work / "yosys.log")


def prove_gated_invariant(name, proof, rtl, work, timeout, changes):
    sources = work / "rtl"
    problem = copy_sources(proof, rtl, sources, changes)
    if problem:
        return "error", problem
    files = [sources / f for f in proof["files"]]
    checker = HERE / proof["checker"]
    config = work / (name + ".sby")
    config.write_text(GATED_INVARIANT_SCRIPT.format(
        cell=HERE / "icg_latch.v", checker=checker.name, checker_path=checker, top=proof["top"],
        macros=" ".join(str(f) for f in sorted((ROOT / "macros").glob("*.sv"))),
        define="-D " + proof["define"] if "define" in proof else "", unit=proof["top"] + ".sv",
        keep=" ".join("w:" + register for register in proof["keep"]),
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
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for each proof")
    parser.add_argument("--mutated", help="replace the mutated text of an equivalence proof")
    parser.add_argument("--change", nargs=3, action="append", default=[], metavar=("FILE", "OLD", "NEW"),
                        help="change the RTL copy of a gated invariant proof, to see it fail")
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
        elif proof["method"] == "block equivalence":
            verdict, detail = prove_block_equivalence(name, proof, Path(arguments.rtl).resolve(), work,
                                                      arguments.timeout, arguments.mutated or proof["mutated"])
        elif proof["method"] == "gated invariant":
            verdict, detail = prove_gated_invariant(name, proof, Path(arguments.rtl).resolve(), work,
                                                    arguments.timeout, arguments.change)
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
