#!/usr/bin/env python3
"""Proves mutants of the testbench's mutation check equal to their original module (ABC pdr on a miter).

    python3 scripts/mutant_proof.py [--work DIR] [--only NAME,NAME] [--seconds N]

A "module" case compares a module with its mutated copy at the module's own ports. A
"wrapped" case compares two builds of a generated top module around the original and the
mutated design, so that the top can leave an output out of the comparison under a stated
condition; macros are black boxes with shared outputs and compared inputs.
"""

import argparse
import glob
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CASES = [
    {
        "name": "command_147",
        "file": "rtl/iommu_command.sv",
        "module": "iommu_command",
        "expect": "equal",
        "change": "line 147: the drain no longer clears clear_phase when pipeline_empty starts the clear",
        "old": "            inval_valid <= 1'b1;\n"
               "            clear_counter <= '0;\n"
               "            clear_phase <= 1'b0;\n",
        "new": "            inval_valid <= 1'b1;\n"
               "            clear_counter <= '0;\n",
    },
    {
        "name": "command_147_control",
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


# Line 430: a failed table read loads the frame field of its data into frame.
LINE_430 = (
    "          if (read_error) begin\n"
    "            fault <= FAULT_BUS_ERROR;\n"
    "          end else if (!entry_word[ENTRY_VALID_BIT]) begin\n",
    "          if (read_error) begin\n"
    "            fault <= FAULT_BUS_ERROR;\n"
    "            if (entry_word[ENTRY_VALID_BIT]"
    " && !((level == 3'd1) && entry_word[ENTRY_LARGE_BIT])) begin\n"
    "              frame <= entry_word[ENTRY_FRAME_LSB +: FRAME_W];\n"
    "            end\n"
    "          end else if (!entry_word[ENTRY_VALID_BIT]) begin\n",
)

# The mutant of line 430 changes the walker's frame, which the walker, iommu_walkers and
# iommu_miss all show at their ports. walker_430_frame bounds the change at the walker's
# ports: every output is equal, and frame, cache_frame and read_frame are equal except
# while the walker holds FAULT_BUS_ERROR in DONE or IDLE. What the rest of the block does
# with that frame is not proved here.


def module_header(text, module):
    """The text from 'module NAME' through the ');' that closes its ports."""
    start = text.index(f"module {module}\n")
    return text[start:text.index("\n);\n", start) + 4]


PORT = re.compile(r"^\s*(input|output)\s+logic\s*((?:\[[^\]]*\]\s*)*)(\w+)\s*,?\s*$")


def ports(header):
    found = []
    for line in header.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), match.group(2).strip(), match.group(3)))
    declared = len(re.findall(r"^\s*(?:input|output|inout)\b", header, re.M))
    if declared != len(found):
        raise ValueError(f"{declared} port lines but {len(found)} parsed")
    return found


def wrapper(header, module, name, core, outputs=None):
    """Module name, with the ports of header, around an instance 'core' of module core;
    outputs maps an output to the expression that replaces it."""
    outputs = outputs or {}
    port_list = ports(header)
    lines = [header.replace(f"module {module}\n", f"module {name}\n", 1)]
    for direction, width, port in port_list:
        if direction == "output":
            lines.append(f"  logic {width} core_{port};")
    connections = [f".{port}({port})" if direction == "input" else f".{port}(core_{port})"
                   for direction, width, port in port_list]
    lines.append(f"  {core} core (\n    " + ",\n    ".join(connections) + "\n  );")
    for direction, width, port in port_list:
        if direction == "output":
            lines.append(f"  assign {port} = {outputs.get(port, 'core_' + port)};")
    lines.append("endmodule\n")
    return "\n".join(lines)


def source(path):
    return open(os.path.join(ROOT, path)).read()


def mutated(text, edit):
    count = text.count(edit[0])
    if count != 1:
        raise ValueError(f"the edit matches {count} times")
    return text.replace(edit[0], edit[1])


HIDDEN = "((core_fault == FAULT_BUS_ERROR) && (core_done || core_idle))"


def build_walker_frame(control=False):
    text = source("rtl/iommu_walker.sv")
    header = module_header(text, "iommu_walker")
    hidden = "((core_fault == FAULT_BUS_ERROR) && core_idle)" if control else HIDDEN
    shown = {port: f"{hidden} ? '0 : core_{port}" for port in ("frame", "cache_frame", "read_frame")}
    top = wrapper(header, "iommu_walker", "proof_top", "iommu_walker", outputs=shown)
    return {"top": "proof_top",
            "gold": {"proof_top.sv": top},
            "gate": {"proof_top.sv": top, "rtl/iommu_walker.sv": mutated(text, LINE_430)}}


CASES += [
    {
        "name": "walker_430_frame",
        "kind": "wrapped",
        "build": build_walker_frame,
        "expect": "equal",
        "change": "line 430 at the walker's ports: the mutated walker equals the original, with frame, cache_frame and "
                  "read_frame not compared while the walker holds FAULT_BUS_ERROR in DONE or IDLE",
    },
    {
        "name": "walker_430_frame_control",
        "kind": "wrapped",
        "build": lambda: build_walker_frame(control=True),
        "expect": "differs",
        "change": "control: frame, cache_frame and read_frame are compared in DONE too",
    },
]

SIDE_SCRIPT = """\
read_verilog -sv -lib {models}
read_slang --ignore-assertions --top {top} {files}
hierarchy -top {top}
proc
flatten
expose -evert {expose}
memory_map
opt_clean
rename {top} {side}
write_rtlil {side}.il
"""

MITER_SCRIPT = """\
read_rtlil gold.il
read_rtlil gate.il
miter -equiv -flatten gold gate miter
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


def build_module(case, folder):
    """Miter of a module and its mutated copy; None or the reason it failed."""
    source_text = open(os.path.join(ROOT, case["file"])).read()
    count = source_text.count(case["old"])
    if count != 1:
        return f"the edit matches {count} times in {case['file']}"
    mutated_text = source_text.replace(case["old"], case["new"])
    header = f"module {case['module']}\n"
    if mutated_text.count(header) != 1:
        return f"module {case['module']} not found once in {case['file']}"
    mutated_text = mutated_text.replace(header, f"module {case['module']}_mutant\n")
    mutated_file = os.path.join(folder, "mutated.sv")
    with open(mutated_file, "w") as handle:
        handle.write(mutated_text)
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(YOSYS_SCRIPT.format(package=os.path.join(ROOT, "rtl/iommu_pkg.sv"),
                                         original=os.path.join(ROOT, case["file"]),
                                         mutated=mutated_file, module=case["module"]))
    if run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], os.path.join(folder, "yosys.out"), folder, 600) != 0:
        return "Yosys failed or timed out, see yosys.log"
    return None


def build_wrapped(case, folder):
    """Miter of the gold and gate builds of a wrapped case; None or the reason it failed."""
    try:
        plan = case["build"]()
    except ValueError as error:
        return f"the case cannot be built: {error}"
    package = "rtl/iommu_pkg.sv"
    rtl = [package] + sorted(os.path.relpath(path, ROOT) for path in glob.glob(os.path.join(ROOT, "rtl", "*.sv"))
                             if not path.endswith(package))
    models = " ".join(sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.v"))))
    expose = ["fakeram*", "fakeregfile*"]
    for side in ("gold", "gate"):
        side_folder = os.path.join(folder, side)
        os.makedirs(side_folder, exist_ok=True)
        files = []
        for path in rtl + sorted(name for name in plan[side] if name not in rtl):
            if path in plan[side]:
                written = os.path.join(side_folder, os.path.basename(path))
                with open(written, "w") as handle:
                    handle.write(plan[side][path])
                files.append(written)
            else:
                files.append(os.path.join(ROOT, path))
        with open(os.path.join(folder, f"{side}.ys"), "w") as handle:
            handle.write(SIDE_SCRIPT.format(models=models, top=plan["top"], files=" ".join(files),
                                            expose=" ".join(f"t:{p}" for p in expose), side=side))
        if run(["yosys", "-q", "-l", f"{side}.log", f"{side}.ys"], os.path.join(folder, f"{side}.out"),
               folder, 1800) != 0:
            return f"Yosys failed or timed out, see {side}.log"
    with open(os.path.join(folder, "miter.ys"), "w") as handle:
        handle.write(MITER_SCRIPT)
    if run(["yosys", "-q", "-l", "yosys.log", "miter.ys"], os.path.join(folder, "yosys.out"), folder, 1800) != 0:
        return "Yosys failed or timed out, see yosys.log"
    return None


def prove(case, work, seconds):
    folder = os.path.join(work, case["name"])
    os.makedirs(folder, exist_ok=True)
    failure = build_wrapped(case, folder) if case.get("kind") == "wrapped" else build_module(case, folder)
    if failure:
        return "error", failure
    stats = open(os.path.join(folder, "yosys.log")).read()
    flops = sum(int(n) for n in re.findall(r"^\s+(\d+)\s+\$_DFF_P_\s*$", stats, re.M))
    if flops == 0:
        return "error", "the miter has no registers left"
    abc_log = os.path.join(folder, "abc.log")
    script = "read_aiger miter.aig; print_stats; strash; pdr -T {seconds}"
    status = run(["yosys-abc", "-c", script.format(seconds=seconds)], abc_log, folder, seconds + 600)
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
