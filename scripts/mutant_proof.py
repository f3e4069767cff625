#!/usr/bin/env python3
"""Proves mutants of the testbench's mutation check equal to their original module (ABC pdr on a miter).

    python3 scripts/mutant_proof.py [--work DIR] [--only NAME,NAME] [--seconds N]
"""

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CASES = [
    {
        "name": "command_146",
        "file": "rtl/iommu_command.sv",
        "module": "iommu_command",
        "expect": "equal",
        "change": "line 146: the drain no longer clears clear_phase when pipeline_empty starts the clear",
        "old": "            inval_valid <= 1'b1;\n"
               "            clear_counter <= '0;\n"
               "            clear_phase <= 1'b0;\n",
        "new": "            inval_valid <= 1'b1;\n"
               "            clear_counter <= '0;\n",
    },
    {
        "name": "command_146_control",
        "file": "rtl/iommu_command.sv",
        "module": "iommu_command",
        "expect": "differs",
        "change": "control: the drain sets clear_phase to 1 instead of 0",
        "old": "            clear_counter <= '0;\n"
               "            clear_phase <= 1'b0;\n",
        "new": "            clear_counter <= '0;\n"
               "            clear_phase <= 1'b1;\n",
    },
    {
        "name": "walker_434",
        "file": "rtl/iommu_walker.sv",
        "module": "iommu_walker",
        "expect": "equal",
        "change": "line 434: bit 1 of the held fault is forced to 0 when a valid entry that is not a large "
                  "frame returns",
        "old": "            frame <= entry_word[ENTRY_FRAME_LSB +: FRAME_W];\n"
               "            protection <= entry_word[ENTRY_PROTECTION_BIT];\n",
        "new": "            fault[1] <= 1'b0;\n"
               "            frame <= entry_word[ENTRY_FRAME_LSB +: FRAME_W];\n"
               "            protection <= entry_word[ENTRY_PROTECTION_BIT];\n",
    },
    {
        "name": "walker_430_module",
        "file": "rtl/iommu_walker.sv",
        "module": "iommu_walker",
        "expect": "differs",
        "change": "line 430: the frame register ignores read_error, so a failed table read loads the frame "
                  "field of its data (seen at the walker's frame output)",
        "old": "          if (read_error) begin\n"
               "            fault <= FAULT_BUS_ERROR;\n"
               "          end else if (!entry_word[ENTRY_VALID_BIT]) begin\n",
        "new": "          if (read_error) begin\n"
               "            fault <= FAULT_BUS_ERROR;\n"
               "            if (entry_word[ENTRY_VALID_BIT]"
               " && !((level == 3'd1) && entry_word[ENTRY_LARGE_BIT])) begin\n"
               "              frame <= entry_word[ENTRY_FRAME_LSB +: FRAME_W];\n"
               "            end\n"
               "          end else if (!entry_word[ENTRY_VALID_BIT]) begin\n",
    },
]

YOSYS_SCRIPT = """\
read_slang --ignore-assertions {package} {original} {mutated} --top {module} --top {module}_mutant
proc
memory_map
opt_clean
miter -equiv -flatten {module} {module}_mutant miter
hierarchy -top miter
flatten
async2sync
techmap
opt_expr
opt_clean
dffunmap
aigmap
setundef -zero -init
opt_clean
stat
write_aiger miter.aig
"""


def run(command, log, cwd, seconds):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def prove(case, work, seconds):
    folder = os.path.join(work, case["name"])
    os.makedirs(folder, exist_ok=True)
    source = open(os.path.join(ROOT, case["file"])).read()
    count = source.count(case["old"])
    if count != 1:
        return "error", f"the edit matches {count} times in {case['file']}"
    mutated = source.replace(case["old"], case["new"])
    header = f"module {case['module']}\n"
    if mutated.count(header) != 1:
        return "error", f"module {case['module']} not found once in {case['file']}"
    mutated = mutated.replace(header, f"module {case['module']}_mutant\n")
    mutated_file = os.path.join(folder, "mutated.sv")
    with open(mutated_file, "w") as handle:
        handle.write(mutated)
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(YOSYS_SCRIPT.format(package=os.path.join(ROOT, "rtl/iommu_pkg.sv"),
                                         original=os.path.join(ROOT, case["file"]),
                                         mutated=mutated_file, module=case["module"]))
    status = run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], os.path.join(folder, "yosys.out"), folder, 600)
    if status != 0:
        return "error", "Yosys failed or timed out, see yosys.log"
    stats = open(os.path.join(folder, "yosys.log")).read()
    flops = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\$_DFF_P_\s*$", stats, re.M))
    if flops == 0:
        return "error", "the miter has no registers left"
    abc_log = os.path.join(folder, "abc.log")
    status = run(["yosys-abc", "-c", f"read_aiger miter.aig; print_stats; strash; pdr -T {seconds}"],
                 abc_log, folder, seconds + 60)
    if status is None:
        return "error", "ABC timed out"
    text = open(abc_log).read()
    if re.search(r"^Property proved\.", text, re.M) and "Verification of invariant" in text \
            and "was successful" in text:
        verdict = "equal"
    elif re.search(r"was asserted in frame \d+", text):
        verdict = "differs"
    else:
        return "error", "pdr gave no verdict (undecided)"
    time = re.findall(r"Time =\s+([0-9.]+) sec", text)
    detail = f"{flops} registers, pdr {time[-1] if time else '?'} s"
    if verdict == "differs":
        detail += ", " + re.search(r"was asserted in frame \d+", text).group(0)
    return verdict, detail


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutant_proof"))
    parser.add_argument("--only", default="")
    parser.add_argument("--seconds", type=int, default=1800, help="time limit of each pdr run")
    arguments = parser.parse_args()
    chosen = [case for case in CASES if not arguments.only or case["name"] in arguments.only.split(",")]
    if not chosen:
        print("mutant-proof: FAIL, no case selected")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    failures = 0
    lines = []
    for case in chosen:
        verdict, detail = prove(case, os.path.abspath(arguments.work), arguments.seconds)
        good = verdict == case["expect"]
        failures += 0 if good else 1
        line = f"{case['name']:22} expected {case['expect']:8} got {verdict:8} {'ok  ' if good else 'FAIL'} {detail}"
        lines.append(line)
        print(line, flush=True)
    with open(os.path.join(arguments.work, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("mutant-proof: " + ("PASS" if failures == 0 else f"FAIL, {failures} cases not as expected"))
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
