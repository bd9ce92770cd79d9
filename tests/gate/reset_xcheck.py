"""Four-state reset check of the tile, and of the top with the tile netlist in its eight columns"""

import argparse
import sys
import time
from pathlib import Path

import gatelib
from gatelib import CheckError

# Control outputs and the first edge, counted from the first edge that samples rst_n low,
# from which each must hold no X or Z. The tile alone registers rst_n once, so its
# registers are in reset from edge 1.
TOP_CONTROL = {
    "s_axis_tready": 2,
    "m_axis_tvalid": 2,
    "m_axis_tuser": 3,
    "m_axis_tlast": 3,
    "bank_conflict": 3,
}
TILE_CONTROL = {
    "cw_valid_out": 1,
    "rc_out_valid": 1,
    "rc_out_tag": 1,
    "fd_req_valid": 1,
    "fd_req_write": 1,
    "fd_req_bank": 1,
    "fd_req_row": 1,
    "queue_full": 1,
}

# Inputs held during the run, all others at 0
TOP_INPUTS = {"s_axis_tvalid": "1'b0", "m_axis_tready": "1'b1", "scan_en": "1'b0", "test_mode": "1'b0"}
TILE_INPUTS = {"run": "run_level", "chain_run": "run_level", "cw_valid_in": "1'b0",
               "rc_in_valid": "1'b0", "fd_rvalid": "1'b0", "scan_en": "1'b0", "test_mode": "1'b0"}

# The tile runs once with run and chain_run high, and once with both low, as after
# back-pressure, so that the clock gates that reset holds open are checked too.
TILE_RUNS = {"running": 1, "stopped": 0}


def bench(module, inputs, hold, cycles):
    outputs = [port for port in module.ports if module.directions[port] == "output"]
    wires = []
    for port in outputs:
        width = len(module.port_bits(port))
        wires.append(f"  wire [{width - 1}:0] {port};")
    connections = ["    .clk(clk),", "    .rst_n(rst_n),"]
    for port in module.ports:
        if port in ("clk", "rst_n"):
            continue
        value = port if port in outputs else inputs.get(port, "'0")
        connections.append(f"    .{port}({value}),")
    connections[-1] = connections[-1].rstrip(",")
    formats = " ".join("%b" for _ in outputs)
    return f"""`timescale 1ns/1ps

module reset_bench;
  reg clk;
  reg rst_n = 1'b0;
  reg run_level = 1'b1;
{chr(10).join(wires)}
  integer cycle;
  integer log;

  {module.name} dut (
{chr(10).join(connections)}
  );

  // The clock leaves X at 1 ns, once every flop model waits on it, so that edge 0 is clean
  initial begin
    #1 clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("run=%d", run_level))
      run_level = 1'b1;
    log = $fopen("ports.log", "w");
    #2;
    for (cycle = 0; cycle < {hold + cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(log, "%0d {formats}\\n", cycle, {", ".join(outputs)});
      if (cycle == {hold - 1})
        rst_n = 1'b1;
    end
    $fclose(log);
    $finish;
  end
endmodule
""", outputs


def simulate(module, inputs, sources, runs, work, args):
    work.mkdir(parents=True, exist_ok=True)
    text, outputs = bench(module, inputs, args.hold, args.cycles)
    (work / "bench.sv").write_text(text)
    start = time.time()
    gatelib.run(["iverilog", "-g2012", "-o", str(work / "reset_sim.vvp"), "-s", "reset_bench",
                 str(work / "bench.sv"), *map(str, sources)], work / "compile.log", args.timeout)
    results = {}
    for name, level in runs.items():
        log = work / "ports.log"
        log.unlink(missing_ok=True)
        gatelib.run(["vvp", "-n", str(work / "reset_sim.vvp"), f"+run={level}"],
                    work / f"run_{name}.log", args.timeout, cwd=work)
        if not log.is_file():
            raise CheckError(f"the simulation in {work} wrote no ports.log")
        samples = []
        for line in log.read_text().splitlines():
            fields = line.split()
            if len(fields) != len(outputs) + 1:
                raise CheckError(f"cannot read {log}: {line[:80]}")
            samples.append(dict(zip(outputs, fields[1:])))
        if len(samples) != args.hold + args.cycles:
            raise CheckError(f"{log} has {len(samples)} of {args.hold + args.cycles} cycles")
        log.rename(work / f"ports_{name}.log")
        results[name] = samples
    return outputs, results, time.time() - start


def defined(value):
    return all(bit in "01" for bit in value)


def report(level, outputs, samples, control):
    faults = []
    print(f"{'port':<15} {'class':<8} {'from':>4} {'first defined':>13}  result")
    for port in sorted(outputs, key=lambda port: (port not in control, port)):
        first = next((edge for edge, sample in enumerate(samples) if defined(sample[port])), None)
        first_text = "never" if first is None else str(first)
        if port not in control:
            print(f"{port:<15} {'other':<8} {'':>4} {first_text:>13}  not checked")
            continue
        deadline = control[port]
        undefined = [edge for edge in range(deadline, len(samples)) if not defined(samples[edge][port])]
        if undefined:
            value = samples[undefined[0]][port]
            result = f"FAIL, {value} at edge {undefined[0]}, undefined on {len(undefined)} edges"
            faults.append(f"{level}: {port} is {value} at edge {undefined[0]}, "
                          f"undefined on {len(undefined)} of {len(samples) - deadline} edges from edge {deadline}")
        else:
            result = "pass"
        print(f"{port:<15} {'control':<8} {deadline:>4} {first_text:>13}  {result}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", help="tile database (.odb) or netlist")
    parser.add_argument("top", nargs="?", help="top database (.odb) or netlist")
    parser.add_argument("--work", default="build/gate/reset", help="output folder")
    parser.add_argument("--hold", type=int, default=16, help="cycles with rst_n low")
    parser.add_argument("--cycles", type=int, default=300, help="cycles after rst_n rises")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    if args.hold < 8 or args.cycles < 1:
        parser.error("hold rst_n low for 8 cycles or more, so that the tiles are reset at the top")
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    faults = []

    try:
        modules, tile_netlist, top_netlist = gatelib.load_netlists(args.tile, args.top, work, args.timeout)
        cells = gatelib.write_cell_models(gatelib.masters_of(modules), work / "cells.v")
        gatelib.check_masters(modules, cells)

        levels = [("tile", modules["nr_tile"], TILE_INPUTS, TILE_CONTROL, TILE_RUNS,
                   [work / "cells.v", tile_netlist])]
        if top_netlist:
            levels.append(("top", modules["nr_engine"], TOP_INPUTS, TOP_CONTROL, {"running": 1},
                           [work / "cells.v", tile_netlist, top_netlist, gatelib.RAM_MODEL]))
        for level, module, inputs, control, runs, sources in levels:
            missing = sorted(set(control) - set(module.ports))
            if missing:
                raise CheckError(f"{module.name} has no port {', '.join(missing)}")
            outputs, results, seconds = simulate(module, inputs, sources, runs, work / level, args)
            for name, samples in results.items():
                print(f"\n{level}, {name}: {module.name}, rst_n low on edges 0 to {args.hold - 1}, "
                      f"{args.cycles} edges after it, {seconds:.0f} s (Icarus)")
                faults += report(f"{level} {name}", outputs, samples, control)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"reset X check: {'FAIL' if faults else 'pass'} in {time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
