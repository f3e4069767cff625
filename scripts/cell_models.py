#!/usr/bin/env python3
import argparse
import itertools
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")


# Verilator turns every instance of a sequential primitive into a table lookup of its own, which makes the
# netlist model several hundred megabytes of C++. These modules replace the primitives for two-state runs. A set
# or reset also acts through the output, because an input that is already active at time 0 gives no edge.
BEHAVIOURAL_PRIMITIVES = """
module altos_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk) q <= d;
endmodule

module altos_dff_r (output q, input v, clk, d, r, xcr);
  reg state;
  always @(posedge clk or posedge r) state <= r ? 1'b0 : d;
  assign q = r ? 1'b0 : state;
endmodule

module altos_dff_s (output q, input v, clk, d, s, xcr);
  reg state;
  always @(posedge clk or posedge s) state <= s ? 1'b1 : d;
  assign q = s ? 1'b1 : state;
endmodule

module altos_dff_sr_0 (output q, input v, clk, d, s, r, xcr);
  reg state;
  always @(posedge clk or posedge s or posedge r) state <= r ? 1'b0 : s ? 1'b1 : d;
  assign q = r ? 1'b0 : s ? 1'b1 : state;
endmodule

module altos_dff_sr_1 (output q, input v, clk, d, s, r, xcr);
  reg state;
  always @(posedge clk or posedge s or posedge r) state <= s ? 1'b1 : r ? 1'b0 : d;
  assign q = s ? 1'b1 : r ? 1'b0 : state;
endmodule

module altos_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule

module altos_dff_r_err (output q, input clk, d, r);
  assign q = 1'b0;
endmodule

module altos_dff_s_err (output q, input clk, d, s);
  assign q = 1'b0;
endmodule

module altos_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule

module altos_latch (output reg q, input v, clk, d);
  always @* if (clk) q = d;
endmodule

module altos_latch_r (output reg q, input v, clk, d, r);
  always @* if (r) q = 1'b0; else if (clk) q = d;
endmodule

module altos_latch_s (output reg q, input v, clk, d, s);
  always @* if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_0 (output reg q, input v, clk, d, s, r);
  always @* if (r) q = 1'b0; else if (s) q = 1'b1; else if (clk) q = d;
endmodule

module altos_latch_sr_1 (output reg q, input v, clk, d, s, r);
  always @* if (s) q = 1'b1; else if (r) q = 1'b0; else if (clk) q = d;
endmodule
"""


def parse_arguments():
    parser = argparse.ArgumentParser(description="simulation models of the ASAP7 cells in every flavour")
    parser.add_argument("--platform", required=True, type=pathlib.Path, help="ORFS asap7 platform directory")
    parser.add_argument("--clock-to-output", default="0.01",
                        help="flop output delay in ns, 0 for the platform's zero-delay models")
    parser.add_argument("--behavioural", action="store_true",
                        help="two-state flops and latches with nonblocking updates, for Verilator")
    parser.add_argument("output", type=pathlib.Path)
    return parser.parse_args()


def behavioural_primitives(text):
    text = re.sub(r"^`ifdef _udp_def_\w+\n`else\n`define _udp_def_\w+\nprimitive .*?^endprimitive\n`endif\n", "",
                  text, flags=re.M | re.S)
    if "primitive" in text:
        sys.exit("cell_models: a primitive is left in the models")
    modules = re.split(r"(?=^module )", text, flags=re.M)
    for index, module in enumerate(modules):
        count = itertools.count()
        modules[index] = re.sub(r"^(\s*)(altos_\w+) \(", lambda match: f"{match.group(1)}{match.group(2)} "
                                f"state_{next(count)} (", module, flags=re.M)
    return "".join(modules)


# Every flop output gets a small delay. The clock reaches a flop through a different number of zero-delay gates
# (clock gates, clock tree buffers), so without it a flop can capture the value that another flop launched on the
# same edge.
def delay_flop_outputs(text, delay):
    if float(delay) == 0.0:
        return text, 0
    modules = re.split(r"(?=^module )", text, flags=re.M)
    count = 0
    for index, module in enumerate(modules):
        if not re.search(r"^\s*altos_dff\w* \(int_fwire_IQN?,", module, flags=re.M):
            continue
        module, found = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);",
                                rf"\1buf #({delay}) (\2, \3);", module, flags=re.M)
        if found != 1:
            sys.exit(f"cell_models: no single flop output in {module.split('(')[0]}")
        modules[index] = module
        count += 1
    return "".join(modules), count


# The timing checks are dropped, since the benches are zero-delay, and with them the gates that only feed their
# conditions. The checks' delayed copies of the inputs become the inputs themselves.
def strip_timing(text):
    text = re.sub(r"^\s*// Timing\n.*?^\s*endspecify\n", "", text, flags=re.M | re.S)
    text = re.sub(r"^\s*wire (delayed_[A-Z]+(, )?)+;\n", "", text, flags=re.M)
    return re.sub(r"\bdelayed_(\w+)", r"\1", text)


def lef_macros(path):
    macros = {}
    name = None
    pin = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            name = words[1]
            macros[name] = {}
        elif name and words[0] == "PIN":
            pin = words[1]
            macros[name][pin] = {"direction": "INPUT", "use": "SIGNAL"}
        elif name and pin and words[0] in ("DIRECTION", "USE"):
            macros[name][pin][words[0].lower()] = words[1]
        elif name and words[0] == "END" and len(words) > 1:
            if words[1] == pin:
                pin = None
            elif words[1] == name:
                name = None
    return macros


def main():
    arguments = parse_arguments()
    sources = sorted((arguments.platform / "verilog" / "stdcell").glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        sys.exit(f"cell_models: no cell models under {arguments.platform}")
    text = "".join(source.read_text() for source in sources)
    text = strip_timing(text)
    if "specify" in text:
        sys.exit("cell_models: a timing section was left in the models")
    if arguments.behavioural:
        arguments.clock_to_output = "0"
        text = behavioural_primitives(text)
    text, flops = delay_flop_outputs(text, arguments.clock_to_output)
    modelled = set(re.findall(r"^module (\w+)_ASAP7_75t_R\b", text, flags=re.M))

    # one copy per flavour; the primitives are guarded, so they are defined once
    output = []
    for flavour in FLAVOURS:
        output.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    if arguments.behavioural:
        output.append(BEHAVIOURAL_PRIMITIVES)

    # physical-only cells
    empty = 0
    for flavour in FLAVOURS:
        lefs = sorted((arguments.platform / "lef").glob(f"asap7sc7p5t_28_{flavour}_1x_*.lef"))
        if len(lefs) != 1:
            sys.exit(f"cell_models: no single cell LEF of flavour {flavour}")
        for name, pins in sorted(lef_macros(lefs[0]).items()):
            base = name.rsplit("_ASAP7_75t_", 1)[0]
            if base in modelled:
                continue
            signals = {pin: info for pin, info in pins.items() if info["use"] not in ("POWER", "GROUND")}
            outputs = [pin for pin, info in signals.items() if info["direction"] != "INPUT"]
            if outputs:
                sys.exit(f"cell_models: {name} drives {', '.join(outputs)} but has no model")
            ports = ", ".join(signals)
            declarations = "".join(f"  input {pin};\n" for pin in signals)
            output.append(f"module {name} ({ports});\n{declarations}endmodule\n")
            empty += 1

    arguments.output.parent.mkdir(parents=True, exist_ok=True)
    arguments.output.write_text("\n".join(output))
    print(f"cell_models: {len(modelled)} cells in {len(FLAVOURS)} flavours, {flops} flops delayed by "
          f"{arguments.clock_to_output} ns, {empty} physical-only cells")


if __name__ == "__main__":
    main()
