#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chains traced and a shift bench written
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist  # noqa: E402
from gate_netlist import NetlistError, display  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")

SHIFT_PERIOD_NS = 10.0
HOP_LIMIT = 32


class Segment:
    """A run of one instance's flip-flops within a chain."""

    def __init__(self, owner, chain=None):
        self.owner = owner
        self.chain = chain
        self.length = 0

    def label(self):
        if self.chain is None:
            return f"{self.owner} ({self.length})"
        return f"{self.owner} chain {self.chain} ({self.length})"


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inversions = 0
        self.clocks = set()
        self.segments = []
        self.end = None

    def add(self, owner, count, chain=None):
        if chain is None and self.segments and self.segments[-1].owner == owner \
                and self.segments[-1].chain is None:
            self.segments[-1].length += count
        else:
            segment = Segment(owner, chain)
            segment.length = count
            self.segments.append(segment)
        self.length += count

    def route(self):
        parts = [f"scan_in[{self.index}]"] + [segment.label() for segment in self.segments]
        parts.append(f"scan_out[{self.end}]" if self.end is not None else "open")
        return " > ".join(parts)


class Tracer:
    """Scan chains of one module, entering the sub-blocks whose chains are known."""

    def __init__(self, module, blocks, owner):
        self.module = module
        self.blocks = blocks
        self.owner = owner
        self.clock_of_net = {}
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs[module.root(bit)] = bit
        self.inputs = set(module.port_bits("input"))

    def master(self, number):
        return self.module.instances[number][0]

    def pin_net(self, number, pin):
        net = self.module.instances[number][2].get(pin)
        if net is None or net.startswith("1'b"):
            return None
        return self.module.root(net)

    def clock_port(self, net):
        """Input port that sources a clock net, through buffers and clock gates."""
        start = net
        for _ in range(64):
            if net is None:
                return None
            if net in self.clock_of_net:
                result = self.clock_of_net[net]
                self.clock_of_net[start] = result
                return result
            if net in self.inputs:
                self.clock_of_net[start] = net
                return net
            driver = self.module.drivers.get(net)
            if driver is None:
                return None
            number, _ = driver
            master = self.master(number)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.pin_net(number, "A")
            elif CLOCK_GATE.match(master):
                net = self.pin_net(number, "CLK")
            else:
                return None
        return None

    def scan_loads(self, net, inverted=False, depth=0):
        """Every next scan element that a net reaches through buffers."""
        found = []
        if net in self.outputs:
            match = SCAN_OUT.match(self.outputs[net])
            if match:
                found.append(("out", int(match.group(1)), inverted))
        if depth > HOP_LIMIT:
            return found
        for number, pin in self.module.connections.get(net, []):
            master = self.master(number)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", number, inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = self.pin_net(number, "Y")
                if output is not None:
                    found += self.scan_loads(output, inverted ^ bool(INVERTER.match(master)), depth + 1)
            elif master in self.blocks:
                match = SCAN_IN.match(pin)
                if match:
                    found.append(("block", (number, int(match.group(1))), inverted))
        return found

    def trace(self, index):
        chain = Chain(index)
        net = self.module.root(f"scan_in[{index}]")
        visited = set()
        while True:
            loads = self.scan_loads(net)
            if not loads:
                raise NetlistError(f"chain {index} stops at net {display(net)} after {chain.length} flip-flops")
            if len(loads) > 1:
                raise NetlistError(f"chain {index} forks at net {display(net)} into {len(loads)} scan paths")
            kind, target, inverted = loads[0]
            chain.inversions += inverted
            if kind == "out":
                chain.end = target
                return chain
            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"chain {index} closes a loop at {display(self.module.instances[target][1])}")
                visited.add(target)
                chain.add(self.owner, 1)
                chain.inversions += 1
                clock = self.clock_port(self.pin_net(target, "CLK"))
                chain.clocks.add(clock or "unknown")
                net = self.pin_net(target, "QN")
                self.flops_on_chains.add(target)
            else:
                number, block_chain = target
                if (number, block_chain) in visited:
                    raise NetlistError(f"chain {index} enters {self.module.instances[number][1]} twice")
                visited.add((number, block_chain))
                instance = self.module.instances[number]
                inner = self.blocks[instance[0]][block_chain]
                chain.add(display(instance[1]), inner.length, block_chain)
                chain.inversions += inner.inversions
                for clock in inner.clocks:
                    chain.clocks.add(self.clock_port(self.pin_net(number, clock)) or "unknown")
                net = self.pin_net(number, f"scan_out[{inner.end}]")
                self.blocks_on_chains.add((number, block_chain))
            if net is None:
                raise NetlistError(f"chain {index} has no net after {chain.length} flip-flops")

    def trace_all(self):
        self.flops_on_chains = set()
        self.blocks_on_chains = set()
        count = len(self.module.bits_of("scan_in")) if "scan_in" in self.module.ports else 0
        if count == 0:
            raise NetlistError(f"{self.module.name} has no scan_in port")
        chains = [self.trace(index) for index in range(count)]
        return chains

    def leftovers(self):
        """Scan flip-flops and sub-block chains that no chain reaches."""
        flops = []
        plain = []
        blocks = []
        for number, (master, name, _) in enumerate(self.module.instances):
            if SCAN_FLOP.match(master):
                if number not in self.flops_on_chains:
                    flops.append(display(name))
            elif PLAIN_FLOP.match(master):
                plain.append(display(name))
            elif master in self.blocks:
                for block_chain in sorted(self.blocks[master]):
                    if (number, block_chain) not in self.blocks_on_chains:
                        blocks.append((display(name), block_chain, self.blocks[master][block_chain].length))
        return flops, plain, blocks


def report(title, chains):
    print(title)
    print(f"{'chain':<6} {'clock':<12} {'length':>7} {'inversions':>10}  route")
    for chain in chains:
        clocks = ",".join(sorted(chain.clocks)) or "none"
        print(f"{chain.index:<6} {clocks:<12} {chain.length:>7} {chain.inversions:>10}  {chain.route()}")


def trace_module(module, blocks, title):
    tracer = Tracer(module, blocks, module.name)
    chains = tracer.trace_all()
    report(title, chains)
    flops, plain, unlinked = tracer.leftovers()
    return chains, flops, plain, unlinked


def check(chains, flops, plain):
    """Rules that every level's chains keep."""
    failures = []
    for chain in chains:
        if len(chain.clocks) != 1 or "unknown" in chain.clocks:
            failures.append(f"chain {chain.index} has clocks {', '.join(sorted(chain.clocks))}")
        if chain.end != chain.index:
            failures.append(f"chain {chain.index} ends at scan_out[{chain.end}]")
    if flops:
        failures.append(f"{len(flops)} scan flip-flops on no chain, such as {flops[0]}")
    if plain:
        failures.append(f"{len(plain)} registers without scan, such as {plain[0]}")
    return failures


def write_bench(path, module, chains, seed, tail):
    inputs = {name: module.ranges.get(name) for name in module.port_order if module.ports[name] == "input"}
    outputs = {name: module.ranges.get(name) for name in module.port_order if module.ports[name] == "output"}
    count = len(chains)
    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + tail

    def declare(kind, name, bounds):
        width = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        return f"  {kind} {width}{name};"

    lines = [
        "// " + "=" * 76,
        f"// {os.path.basename(path)} : scan shift through every chain of {module.name}",
        "// " + "=" * 76,
        "",
        "`timescale 1ns/1ps",
        "",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam realtime HALF = {SHIFT_PERIOD_NS / 2:.3f};",
        "  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain.length) for chain in chains) + "};",
        "  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(chain.inversions % 2) for chain in chains) + "};",
        "  localparam int SEED [CHAINS] = '{" + ", ".join(
            f"32'h{(seed * 0x9e3779b1 + (index + 1) * 0x85ebca6b) & 0xffffffff or 1:08x}" for index in range(count)) + "};",
        "  localparam string CLOCK [CHAINS] = '{" + ", ".join(
            '"' + (",".join(sorted(chain.clocks)) or "none").ljust(12) + '"' for chain in chains) + "};",
        "",
    ]
    for name, bounds in inputs.items():
        lines.append(declare("logic", name, bounds))
    for name, bounds in outputs.items():
        lines.append(declare("wire", name, bounds))
    lines += [
        "",
        f"  {module.name} dut (",
        ",\n".join(f"    .{name}({name})" for name in module.port_order),
        "  );",
        "",
        "  // Shift mode",
        "  logic shift_clock = 1'b0;",
        "  always #HALF shift_clock = ~shift_clock;",
        "",
    ]
    for name in inputs:
        if name.startswith("clk"):
            lines.append(f"  assign {name} = shift_clock;")
    lines += [
        "",
        "  initial begin",
    ]
    for name, bounds in inputs.items():
        if name.startswith("clk") or name == "scan_in":
            continue
        value = "1'b1" if name in ("scan_en", "scan_mode") or name.startswith("rst_") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = '0;",
        "  end",
        "",
        "  // Pattern and check",
        "  bit sent [CHAINS][CYCLES];",
        "  int compared [CHAINS];",
        "  int misses [CHAINS];",
        "  logic [31:0] pattern [CHAINS];",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = SEED[chain];",
        "      compared[chain] = 0;",
        "      misses[chain] = 0;",
        "    end",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        "      @(negedge shift_clock);",
        "      for (int chain = 0; chain < CHAINS; chain++) begin",
        "        if (cycle >= LENGTH[chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin",
        "            if (misses[chain] == 0) begin",
        "              $display(\"scan_out[%0d] at cycle %0d is %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain]);",
        "            end",
        "            misses[chain]++;",
        "          end",
        "        end",
        "        pattern[chain] = {pattern[chain][30:0],",
        "                          pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};",
        "        sent[chain][cycle] = pattern[chain][0];",
        "        scan_in[chain] = pattern[chain][0];",
        "      end",
        "    end",
        "",
        "    summary();",
        "  end",
        "",
        "  task automatic summary();",
        "    int failed = 0;",
        "    $display(\"chain  clock         length  compared  misses  result\");",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"%5d  %s %7d %9d %7d  %s\", chain, CLOCK[chain], LENGTH[chain], compared[chain],",
        "               misses[chain], misses[chain] == 0 && compared[chain] > 0 ? \"PASS\" : \"FAIL\");",
        "      if (misses[chain] != 0 || compared[chain] == 0) failed++;",
        "    end",
        "    if (failed != 0) $fatal(1, \"scan shift: %0d of %0d chains fail\", failed, CHAINS);",
        "    $display(\"scan shift: %0d of %0d chains pass\", CHAINS, CHAINS);",
        "    $finish;",
        "  endtask",
        "",
        "  // Run limit",
        "  initial begin",
        "    #((CYCLES + 100) * 2 * HALF);",
        "    $fatal(1, \"scan shift: run limit reached\");",
        "  end",
        "",
        "endmodule",
        "",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return cycles


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist and write a shift bench")
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--top", required=True, help="module of the level")
    parser.add_argument("--block-netlist", action="append", default=[],
                        help="netlist of a sub-block that the level instantiates, once for each")
    parser.add_argument("--cell-models", required=True, help="folder of the kit's Verilog cell models")
    parser.add_argument("--model", action="append", default=[], help="macro model, once for each")
    parser.add_argument("--out", required=True, help="folder of the bench and file list")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tail", type=int, default=16, help="cycles beyond twice the longest chain")
    parser.add_argument("--allow-unlinked-blocks", action="store_true",
                        help="a sub-block chain that no chain of the level reaches is reported, not failed")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    failures = []
    try:
        paths = [arguments.netlist] + arguments.block_netlist
        for path in paths:
            if not os.path.isfile(path):
                raise NetlistError(f"no netlist {path}")
        modules = gate_netlist.read(paths)
        for path in paths:
            print(f"netlist {path}")
        print()
        if arguments.top not in modules:
            raise NetlistError(f"no module {arguments.top} in {arguments.netlist}")

        # Sub-blocks first, so that the level can step through them
        blocks = {}
        for name, module in modules.items():
            if name == arguments.top:
                continue
            chains, flops, plain, _ = trace_module(module, {}, name)
            failures += [f"{name}: {line}" for line in check(chains, flops, plain)]
            blocks[name] = {chain.index: chain for chain in chains}
            print()

        module = modules[arguments.top]
        missing = {master for master, _, pins in module.instances
                   if any(SCAN_IN.match(pin) for pin in pins)} - set(blocks)
        if missing:
            raise NetlistError(f"{arguments.top} instantiates {', '.join(sorted(missing))}, whose netlist is not given")
        chains, flops, plain, unlinked = trace_module(module, blocks, arguments.top)
    except NetlistError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1

    failures += check(chains, flops, plain)
    total = sum(chain.length for chain in chains)
    print(f"{len(chains)} chains, {total} flip-flops, longest {max(chain.length for chain in chains)}")
    grouped = {}
    for name, block_chain, length in unlinked:
        grouped.setdefault(name, []).append((block_chain, length))
    for name, items in grouped.items():
        numbers = ", ".join(str(block_chain) for block_chain, _ in items)
        count = sum(length for _, length in items)
        line = f"{name} chains {numbers} ({count} flip-flops) are on no chain of {arguments.top}"
        if arguments.allow_unlinked_blocks:
            print(f"note: {line}")
        else:
            failures.append(line)

    if failures:
        for line in failures:
            print(f"scan_shift: FAIL: {line}")
        return 1

    # Bench and file list
    bench = os.path.join(arguments.out, "scan_shift_tb.sv")
    cycles = write_bench(bench, module, chains, arguments.seed, arguments.tail)
    lines = [os.path.abspath(bench)]
    for path in [arguments.netlist] + arguments.block_netlist:
        target = os.path.join(arguments.out, os.path.basename(path).replace(".v", "_sim.v"))
        gate_netlist.simulation_copy(path, target)
        lines.append(os.path.abspath(target))
    try:
        lines += gate_netlist.cell_models(arguments.cell_models)
    except NetlistError as error:
        print(f"scan_shift: FAIL: {error}")
        return 1
    for path in arguments.model:
        if not os.path.isfile(path):
            print(f"scan_shift: FAIL: no model {path}")
            return 1
        lines.append(os.path.abspath(path))
    with open(os.path.join(arguments.out, "scan_shift.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"bench {bench}: {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
