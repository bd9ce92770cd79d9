"""Scan shift of the tile, and of the top with the tile netlist in its eight columns"""

import argparse
import random
import re
import sys
import time
from collections import defaultdict
from pathlib import Path

import gatelib
from gatelib import CheckError

CHAINS = 16
COMPARED = 256
BENCH_PINS = {"clk", "scan_en", "test_mode", "rst_n", "scan_in"}


class Chain:
    def __init__(self, index, end, length, inverts, flops, blocks):
        self.index = index
        self.end = end
        self.length = length
        self.inverts = inverts
        self.flops = flops
        self.blocks = blocks


class ChainBreak(CheckError):
    pass


class Tracer:
    """Follows scan data from scan_in[i] through SI, buffers, inverters and blocks."""

    def __init__(self, module, modules, cells, block_chains):
        self.block_chains = block_chains
        self.ports = module.bit_directions()
        self.loads = defaultdict(list)
        self.connections = {}
        self.scan_flops = set()
        self.block_inputs = set()

        self.followers = {name: cell.follower() for name, cell in cells.items()}
        self.scan_outputs = {name: cell.scan_outputs() for name, cell in cells.items()}
        blocks = {name: other for name, other in modules.items() if name != module.name}
        blocks["fakeram_256x128"] = gatelib.ram_module()

        for instance in module.instances:
            if instance.master in blocks:
                master = blocks[instance.master]
                directions = master.bit_directions()
            elif instance.master in cells:
                master = None
                directions = cells[instance.master].pins
            elif gatelib.PHYSICAL_ONLY.match(instance.master) and not instance.pins:
                continue
            else:
                raise CheckError(f"no model for {instance.master} ({instance.name})")
            bits = gatelib.pin_bits(instance, master)
            self.connections[instance.name] = bits
            for pin, net in bits.items():
                direction = directions.get(pin)
                if direction == "input":
                    self.loads[net].append((instance, pin))
                elif direction != "output":
                    raise CheckError(f"{instance.name}: {instance.master} has no pin {pin}")
            if self.scan_outputs.get(instance.master):
                self.scan_flops.add(instance.name)
            if instance.master in block_chains:
                for pin in bits:
                    if re.fullmatch(r"scan_in\[\d+\]", pin):
                        self.block_inputs.add((instance.name, int(pin[8:-1])))
        for target, source in module.assigns:
            self.loads[source].append((None, target))

    def sinks(self, start):
        found = []
        pending = [(start, 0)]
        seen = set()
        while pending:
            net, inverts = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if self.ports.get(net) == "output" and re.fullmatch(r"scan_out\[\d+\]", net):
                found.append(("port", None, net, inverts))
            for instance, pin in self.loads.get(net, ()):
                if instance is None:
                    pending.append((pin, inverts))
                elif self.scan_outputs.get(instance.master) and pin == "SI":
                    found.append(("flop", instance, pin, inverts))
                elif self.followers.get(instance.master):
                    _, output, flip = self.followers[instance.master]
                    if output in self.connections[instance.name]:
                        pending.append((self.connections[instance.name][output], inverts ^ flip))
                elif instance.master in self.block_chains and re.fullmatch(r"scan_in\[\d+\]", pin):
                    found.append(("block", instance, pin, inverts))
        return found

    def trace(self, index, used_flops, used_blocks):
        net = f"scan_in[{index}]"
        where = net
        length = inverts = 0
        flops = blocks = 0
        while True:
            found = self.sinks(net)
            if not found:
                raise ChainBreak(f"chain {index}: nothing takes the scan data after {where}")
            if len(found) > 1:
                names = ", ".join(f"{item[1].name}/{item[2]}" if item[1] else item[2] for item in found[:4])
                raise ChainBreak(f"chain {index}: {where} feeds {len(found)} scan inputs ({names})")
            kind, instance, pin, flip = found[0]
            inverts ^= flip

            if kind == "port":
                return Chain(index, int(pin[9:-1]), length, inverts, flops, blocks)

            if kind == "flop":
                if instance.name in used_flops:
                    raise ChainBreak(f"chain {index}: {instance.name} is reached a second time")
                used_flops.add(instance.name)
                outputs = [(self.connections[instance.name][output], flip)
                           for output, flip in self.scan_outputs[instance.master].items()
                           if output in self.connections[instance.name]]
                if len(outputs) != 1:
                    raise ChainBreak(f"chain {index}: {instance.name} has {len(outputs)} connected outputs")
                net, flip = outputs[0]
                inverts ^= flip
                length += 1
                flops += 1
                where = instance.name
                continue

            inner = int(pin[8:-1])
            if (instance.name, inner) in used_blocks:
                raise ChainBreak(f"chain {index}: {instance.name} chain {inner} is reached a second time")
            used_blocks.add((instance.name, inner))
            chain = self.block_chains[instance.master].get(inner)
            if chain is None:
                raise ChainBreak(f"chain {index}: {instance.name} chain {inner} does not trace")
            net = self.connections[instance.name].get(f"scan_out[{chain.end}]")
            if net is None:
                raise ChainBreak(f"chain {index}: {instance.name}/scan_out[{chain.end}] is open")
            inverts ^= chain.inverts
            length += chain.length
            blocks += 1
            where = f"{instance.name}/scan_out[{chain.end}]"

    def trace_all(self):
        """Chains by index, and one message for each fault found."""
        chains, faults = {}, []
        used_flops, used_blocks = set(), set()
        for index in range(CHAINS):
            try:
                chain = self.trace(index, used_flops, used_blocks)
            except ChainBreak as fault:
                faults.append(str(fault))
                continue
            if chain.end != index:
                faults.append(f"chain {index}: ends at scan_out[{chain.end}]")
            chains[index] = chain
        unused = sorted(self.scan_flops - used_flops)
        if unused:
            faults.append(f"{len(unused)} scan flops are on no chain, such as {', '.join(unused[:3])}")
        skipped = sorted(self.block_inputs - used_blocks)
        if skipped:
            faults.append(f"{len(skipped)} block chains are on no chain, such as {skipped[:3]}")
        return chains, faults


# Testbench

def bench(module, cycles):
    connections = []
    for port in module.ports:
        if port in BENCH_PINS:
            continue
        if module.directions[port] == "input":
            connections.append(f"    .{port}('0),")
    return f"""`timescale 1ns/1ps

module scan_bench;
  reg clk;
  reg [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;
  reg [15:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {module.name} dut (
{chr(10).join(connections)}
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    #1 clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    $readmemh("pattern.hex", pattern);
    log = $fopen("scan_out.hex", "w");
    #2;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #1 $fwrite(log, "%h\\n", scan_out);
      @(negedge clk);
    end
    $fclose(log);
    $finish;
  end
endmodule
"""


def simulate(level, module, blocks, sources, cycles, work, args):
    random.seed(f"scan {level}")
    pattern = [random.getrandbits(16) for _ in range(cycles)]
    (work / "pattern.hex").write_text("".join(f"{word:04x}\n" for word in pattern))
    (work / "bench.sv").write_text(bench(module, cycles))
    output = work / "scan_out.hex"
    output.unlink(missing_ok=True)
    files = [str(work / "bench.sv"), *map(str, sources)]

    if args.simulator == "verilator":
        # The top builds the tile once as a hierarchical block, which cut its build from 12 to 3 minutes
        options = []
        if blocks:
            (work / "blocks.vlt").write_text("`verilator_config\n" + "".join(
                f'hier_block -module "{block}"\n' for block in blocks))
            options = ["--hierarchical", str(work / "blocks.vlt")]
        gatelib.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                     "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "scan_bench",
                     "-j", str(args.threads), "--build-jobs", str(args.threads),
                     "-CFLAGS", "-O1", "-Mdir", str(work / "obj"), "-o", "scan_sim", *options, *files],
                    work / "compile.log", args.timeout)
        gatelib.run([str(work / "obj/scan_sim")], work / "run.log", args.timeout, cwd=work)
    else:
        gatelib.run(["iverilog", "-g2012", "-o", str(work / "scan_sim.vvp"), "-s", "scan_bench", *files],
                    work / "compile.log", args.timeout)
        gatelib.run(["vvp", "-n", str(work / "scan_sim.vvp")], work / "run.log", args.timeout, cwd=work)

    if not output.is_file():
        raise CheckError(f"the {level} simulation wrote no {output}")
    lines = output.read_text().split()
    if len(lines) != cycles:
        raise CheckError(f"the {level} simulation wrote {len(lines)} of {cycles} cycles")
    return pattern, lines


def observed_bit(word, chain):
    digit = word[-1 - chain // 4]
    if digit not in "0123456789abcdefABCDEF":
        return None
    return (int(digit, 16) >> (chain % 4)) & 1


def shifted(pattern, lines, chain, end, length, inverts):
    """Whether the pattern of scan_in[chain] leaves scan_out[end] after length cycles."""
    cycles = len(pattern)
    for cycle in range(cycles - length):
        if observed_bit(lines[cycle + length], end) != ((pattern[cycle] >> chain) & 1) ^ inverts:
            return False
    return True


def measured(pattern, lines, chain, end):
    for length in range(len(pattern) - COMPARED // 4):
        for inverts in (0, 1):
            if shifted(pattern, lines, chain, end, length, inverts):
                return length, inverts
    return None


def polarity(inverts):
    return "inverted" if inverts else "true"


def check_level(level, module, modules, cells, block_chains, sources, work, args):
    work.mkdir(parents=True, exist_ok=True)
    tracer = Tracer(module, modules, cells, block_chains)
    chains, faults = tracer.trace_all()
    longest = max([chain.length for chain in chains.values()] or [0])
    cycles = longest + COMPARED

    start = time.time()
    pattern, lines = simulate(level, module, sorted(block_chains), sources, cycles, work, args)
    seconds = time.time() - start

    print(f"\n{level}: {module.name}, {len(tracer.scan_flops)} scan flops of its own, {cycles} shift cycles "
          f"in {seconds:.0f} s ({args.simulator})")
    print(f"{'chain':>5}  {'end':>12}  {'flops':>5}  {'blocks':>6}  {'length':>6}  {'polarity':>8}  shift")
    for index in range(CHAINS):
        chain = chains.get(index)
        if chain is None:
            found = measured(pattern, lines, index, index)
            seen = f"out after {found[0]}, {polarity(found[1])}" if found else "does not come out"
            print(f"{index:>5}  {'untraced':>12}  {'':>5}  {'':>6}  {'':>6}  {'':>8}  {seen}")
            continue
        if shifted(pattern, lines, index, chain.end, chain.length, chain.inverts):
            result = "pass"
        else:
            found = measured(pattern, lines, index, chain.end)
            result = f"FAIL, out after {found[0]}, {polarity(found[1])}" if found else "FAIL, does not come out"
            faults.append(f"chain {index}: the pattern {result[6:]}, traced {chain.length}, "
                          f"{polarity(chain.inverts)}")
        print(f"{index:>5}  {f'scan_out[{chain.end}]':>12}  {chain.flops:>5}  {chain.blocks:>6}  "
              f"{chain.length:>6}  {polarity(chain.inverts):>8}  {result}")
    for fault in faults:
        print(f"FAIL {level}: {fault}")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", help="tile database (.odb) or netlist")
    parser.add_argument("top", nargs="?", help="top database (.odb) or netlist")
    parser.add_argument("--work", default="build/gate/scan", help="output folder")
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()

    try:
        modules, tile_netlist, top_netlist = gatelib.load_netlists(args.tile, args.top, work, args.timeout)
        cells = gatelib.write_cell_models(gatelib.masters_of(modules), work / "cells.v")
        gatelib.check_masters(modules, cells)

        tile_chains, faults = check_level("tile", modules["nr_tile"], modules, cells, {},
                                          [work / "cells.v", tile_netlist], work / "tile", args)
        if top_netlist:
            _, top_faults = check_level("top", modules["nr_engine"], modules, cells,
                                        {"nr_tile": tile_chains},
                                        [work / "cells.v", tile_netlist, top_netlist, gatelib.RAM_MODEL],
                                        work / "top", args)
            faults += top_faults
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    print(f"\nscan shift: {'FAIL' if faults else 'pass'} in {time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
