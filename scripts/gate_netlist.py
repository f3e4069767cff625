#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BUFFERS = re.compile(r"^(BUF|HB)")
INVERTERS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
PENDING_ENTRY = re.compile(r"^\\?u_miss/pending/entry_valid\[(\d+)\]")


class Netlist:
    def __init__(self, path, models):
        self.path = path
        self.text = path.read_text()
        self.outputs = cell_outputs(models)
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        self.ports = {}
        self.parse()

    def parse(self):
        header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", self.text, flags=re.M | re.S)
        if not header:
            sys.exit(f"{self.path}: no module")
        body = self.text[header.end():]
        for statement in re.split(r";\s*\n", body):
            statement = statement.strip()
            if not statement or statement.startswith("endmodule"):
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.declare(words[0], words[1])
            elif words[0] == "wire":
                continue
            elif words[0] == "assign":
                target, source = (side.strip() for side in words[1].split("=", 1))
                self.aliases[net_name(target)] = net_name(source)
            else:
                self.instance(statement)

    def declare(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(\S+)", text)
        if match:
            high, low, name = int(match.group(1)), int(match.group(2)), match.group(3)
            for bit in range(min(high, low), max(high, low) + 1):
                self.ports[f"{name}[{bit}]"] = direction
        else:
            self.ports[text.strip()] = direction

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"{self.path}: cannot parse '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^(){}]*?)\s*\)", body):
            if net:
                pins[pin] = net_name(net)
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in self.outputs.get(cell, ()):
                self.drivers[net] = (name, pin)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    # walks back through buffers and inverters; returns the source net and the number of inversions
    def source(self, net):
        inversions = 0
        for _ in range(64):
            net = self.resolve(net)
            if net not in self.drivers:
                return net, inversions
            name, _ = self.drivers[net]
            cell, pins = self.instances[name]
            if BUFFERS.match(cell):
                net = pins["A"]
            elif INVERTERS.match(cell):
                net = pins["A"]
                inversions += 1
            else:
                return net, inversions
        return net, inversions

    # clock root of a flop: back through buffers, inverters and clock gates
    def clock_root(self, net):
        for _ in range(64):
            net, _ = self.source(net)
            if net not in self.drivers:
                return net
            name, _ = self.drivers[net]
            cell, pins = self.instances[name]
            if not cell.startswith("ICG"):
                return f"{cell} {name}"
            net = pins["CLK"]
        return net


def net_name(text):
    text = text.strip()
    return text if text.startswith("\\") or text.startswith("1'b") else text.replace(" ", "")


def cell_outputs(models):
    outputs = {}
    for path in models:
        text = path.read_text()
        for module in re.finditer(r"^module (\w+)\s*\((.*?)\);(.*?)^endmodule", text, flags=re.M | re.S):
            names = set()
            for declaration in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?([^;]+);",
                                          module.group(3), flags=re.M):
                names.update(word.strip() for word in declaration.split(","))
            for declaration in re.findall(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", module.group(2)):
                names.add(declaration)
            outputs[module.group(1)] = names
    return outputs


def plain(name):
    return name[1:] if name.startswith("\\") else name


# scan chains
def trace_chains(netlist):
    count = sum(1 for port in netlist.ports if port.startswith("scan_out["))
    chains = []
    on_chain = {}
    for chain in range(count):
        flops = []
        inversions = 0
        problem = ""
        net = f"scan_out[{chain}]"
        clocks = set()
        while True:
            net, inverted = netlist.source(net)
            inversions += inverted
            if net.startswith("scan_in["):
                if net != f"scan_in[{chain}]":
                    problem = f"starts at {net}"
                break
            if net not in netlist.drivers:
                problem = f"reaches undriven net {plain(net)}"
                break
            name, pin = netlist.drivers[net]
            cell, pins = netlist.instances[name]
            if not SCAN_FLOP.match(cell) or pin != "QN":
                problem = f"reaches {cell} {plain(name)} pin {pin}"
                break
            if name in on_chain:
                problem = f"shares {plain(name)} with chain {on_chain[name]}"
                break
            if name in flops:
                problem = f"loops at {plain(name)}"
                break
            enable, inverted = netlist.source(pins.get("SE", ""))
            if enable != "scan_en" or inverted % 2:
                problem = f"{plain(name)} has SE from {plain(enable)}"
                break
            clocks.add(netlist.clock_root(pins.get("CLK", "")))
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        flops.reverse()
        if not problem:
            on_chain.update((name, chain) for name in flops)
        clock = ",".join(sorted(plain(clock) for clock in clocks)) or "-"
        if not problem and len(clocks) != 1:
            problem = f"mixes clocks {clock}"
        chains.append({"chain": chain, "flops": flops, "inversion": inversions % 2, "clock": clock,
                       "problem": problem})
    return chains, on_chain


def scan_enabled_flops(netlist):
    flops = []
    for name, (cell, pins) in netlist.instances.items():
        if SCAN_FLOP.match(cell):
            enable, inverted = netlist.source(pins.get("SE", ""))
            if enable == "scan_en" and inverted % 2 == 0:
                flops.append(name)
    return flops


def command_chains(arguments):
    netlist = Netlist(arguments.netlist, arguments.models)
    chains, on_chain = trace_chains(netlist)
    off_chain = [name for name in scan_enabled_flops(netlist) if name not in on_chain]
    status = 0
    with open(arguments.output, "w") as table:
        for chain in chains:
            length = 0 if chain["problem"] else len(chain["flops"])
            table.write(f"{chain['chain']} {length} {chain['inversion']} {chain['clock']}\n")
            if chain["problem"]:
                print(f"chain {chain['chain']}: broken, {chain['problem']}")
                status = 1
            else:
                print(f"chain {chain['chain']}: {length} flops, inversion {chain['inversion']}, clock {chain['clock']}")
    flops = sum(1 for cell, _ in netlist.instances.values() if SCAN_FLOP.match(cell))
    print(f"scan flops: {flops}, on chains {len(on_chain)}, with scan_en but on no intact chain {len(off_chain)}")
    for name in off_chain[:10]:
        print(f"  not on an intact chain: {plain(name)}")
    if off_chain:
        status = 1
    if arguments.flops:
        with open(arguments.flops, "w") as listing:
            for chain in chains:
                for position, name in enumerate(chain["flops"]):
                    listing.write(f"{chain['chain']} {position} {plain(name)}\n")
    return status


# The flop in the middle of the chain takes its scan input from the middle of the next chain, which is the kind
# of error a stitching script makes when two chains share an index.
def command_break_scan(arguments):
    netlist = Netlist(arguments.netlist, arguments.models)
    chains, _ = trace_chains(netlist)
    victim_chain = chains[arguments.chain]
    donor_chain = chains[(arguments.chain + 1) % len(chains)]
    victim = victim_chain["flops"][len(victim_chain["flops"]) // 2]
    donor = donor_chain["flops"][len(donor_chain["flops"]) // 2]
    _, donor_pins = netlist.instances[donor]
    pathlib.Path(arguments.output).write_text(replace_pin(netlist.text, victim, "SI", donor_pins["QN"]))
    print(f"break-scan: chain {arguments.chain}: {plain(victim)} SI now from {plain(donor)} QN in chain "
          f"{donor_chain['chain']}")
    return 0


# Both stages of the synchronizer take their reset pin from the tie-high net of their set pin, so that block
# leaves reset with whatever its flops held.
def command_tie_reset(arguments):
    netlist = Netlist(arguments.netlist, arguments.models)
    text = netlist.text
    stages = [name for name, (cell, _) in netlist.instances.items()
              if cell.startswith("DFFASRHQN") and plain(name).startswith(arguments.synchronizer + "/")]
    if not stages:
        sys.exit(f"tie-reset: no synchronizer flops under {arguments.synchronizer}")
    for name in stages:
        _, pins = netlist.instances[name]
        text = replace_pin(text, name, "RESETN", pins["SETN"])
        print(f"tie-reset: {plain(name)} RESETN now on {plain(pins['SETN'])}")
    pathlib.Path(arguments.output).write_text(text)
    return 0


# The memory models treat an unknown enable as low, so the four-state bench checks the memories' enables, and
# their addresses while enabled, at the pins.
MEMORY_PINS = {
    "fakeram": [("ce_in", None), ("we_in", "ce_in"), ("addr_in", "ce_in")],
    "fakeregfile": [("wen_in", None), ("ren_in", None), ("waddr_in", "wen_in"), ("wmask_in", "wen_in"),
                    ("raddr_in", "ren_in")],
}


def command_memory_probes(arguments):
    netlist = Netlist(arguments.netlist, arguments.models)
    lines = ["module four_state_memories;", "", "  always @(negedge four_state_tb.core_clk) begin",
             "    if (four_state_tb.core_released >= 0) begin"]
    count = 0
    for name, (cell, _) in sorted(netlist.instances.items()):
        kind = next((prefix for prefix in MEMORY_PINS if cell.startswith(prefix)), None)
        if not kind:
            continue
        scope = f"four_state_tb.dut.{name} "
        for pin, enable in MEMORY_PINS[kind]:
            check = f'four_state_tb.expect_known("{plain(name)} {pin}", {scope}.{pin}, 128);'
            if enable:
                lines.append(f"      if ({scope}.{enable} === 1'b1) begin")
                lines.append(f"        {check}")
                lines.append("      end")
            else:
                lines.append(f"      {check}")
        count += 1
    lines += ["    end", "  end", "", "endmodule", ""]
    if count == 0:
        sys.exit(f"{arguments.netlist}: no memories")
    pathlib.Path(arguments.output).write_text("\n".join(lines))
    print(f"memory probes: {count} memories")
    return 0


def replace_pin(text, instance, pin, net):
    match = re.search(rf"\s{re.escape(instance)}\s+\(", text)
    if not match:
        sys.exit(f"no instance {plain(instance)}")
    end = text.find(";", match.end())
    body = text[match.start():end]
    reference = net + " " if net.startswith("\\") else net
    body, count = re.subn(rf"\.{pin}\((?:\\\S+\s|[^()]*?)\)", lambda _: f".{pin}({reference})", body)
    if count != 1:
        sys.exit(f"{plain(instance)} has no single pin {pin}")
    return text[:match.start()] + body + text[end:]


# trace wrapper: the netlist under its own module name, and a lahore_iommu that takes the bench's depth
# parameter and stops the run when it differs from the netlist's
def command_wrapper(arguments):
    text = arguments.netlist.read_text()
    header = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, flags=re.M | re.S)
    if not header or header.group(1) != "lahore_iommu":
        sys.exit(f"{arguments.netlist}: top module is not lahore_iommu")
    entries = set()
    for match in re.finditer(r"^\s*\w+\s+(\\\S+|\S+)\s*\(", text, flags=re.M):
        entry = PENDING_ENTRY.match(match.group(1))
        if entry:
            entries.add(int(entry.group(1)))
    if not entries or entries != set(range(len(entries))):
        sys.exit(f"{arguments.netlist}: cannot find the pending-queue entries")
    depth = len(entries)
    renamed = text[:header.start()] + f"module lahore_iommu_netlist ({header.group(2)});" + text[header.end():]
    pathlib.Path(arguments.output_netlist).write_text(renamed)
    body_start = header.end()
    declarations = re.findall(r"^\s*(?:input|output|inout)\b[^;]*;", text[body_start:], flags=re.M)
    wrapper = [f"module lahore_iommu #(\n  parameter int PENDING_DEPTH = {depth}\n) ({header.group(2)});"]
    wrapper += [f"  {declaration.strip()}" for declaration in declarations]
    wrapper += [
        "",
        "  initial begin",
        f"    if (PENDING_DEPTH != {depth}) begin",
        f"      $fatal(1, \"lahore_iommu: the netlist has PENDING_DEPTH {depth}, not %0d\", PENDING_DEPTH);",
        "    end",
        "  end",
        "",
        "  // scan_out follows the last flop of every chain in functional mode, where the RTL ties it low",
        "  wire [15:0] netlist_scan_out;",
        "  assign scan_out = '0;",
        "",
        "  lahore_iommu_netlist netlist (",
        "    .*,",
        "    .scan_out(netlist_scan_out)",
        "  );",
        "",
        "endmodule",
        "",
    ]
    pathlib.Path(arguments.output_wrapper).write_text("\n".join(wrapper))
    print(f"wrapper: PENDING_DEPTH {depth} from {arguments.netlist}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="checks and edits of the gate-level netlist")
    commands = parser.add_subparsers(dest="command", required=True)

    chains = commands.add_parser("chains", help="trace the scan chains")
    chains.add_argument("netlist", type=pathlib.Path)
    chains.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    chains.add_argument("-o", "--output", required=True, help="chain table for the shift bench")
    chains.add_argument("--flops", help="flop order of every chain")
    chains.set_defaults(run=command_chains)

    broken = commands.add_parser("break-scan", help="copy with one scan input reconnected")
    broken.add_argument("netlist", type=pathlib.Path)
    broken.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    broken.add_argument("--chain", type=int, default=7)
    broken.add_argument("-o", "--output", required=True)
    broken.set_defaults(run=command_break_scan)

    tied = commands.add_parser("tie-reset", help="copy with one reset synchronizer held out of reset")
    tied.add_argument("netlist", type=pathlib.Path)
    tied.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    tied.add_argument("--synchronizer", default="u_core_reset")
    tied.add_argument("-o", "--output", required=True)
    tied.set_defaults(run=command_tie_reset)

    probes = commands.add_parser("memory-probes", help="checks of the memory pins for the four-state bench")
    probes.add_argument("netlist", type=pathlib.Path)
    probes.add_argument("--models", type=pathlib.Path, nargs="+", required=True)
    probes.add_argument("-o", "--output", required=True)
    probes.set_defaults(run=command_memory_probes)

    wrapper = commands.add_parser("wrapper", help="netlist and depth wrapper for the trace bench")
    wrapper.add_argument("netlist", type=pathlib.Path)
    wrapper.add_argument("--output-netlist", required=True)
    wrapper.add_argument("--output-wrapper", required=True)
    wrapper.set_defaults(run=command_wrapper)

    arguments = parser.parse_args()
    sys.exit(arguments.run(arguments))


if __name__ == "__main__":
    main()
