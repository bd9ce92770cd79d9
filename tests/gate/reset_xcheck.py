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

# Inputs during the run, all others at 0. In the traffic run the top takes one-beat
# configuration packets, first offered on edge 4 after the release, while m_axis_tready
# toggles, and the tile passes rows from the west while chain_run stops it every third cycle.
TOP_INPUTS = {"s_axis_tvalid": "traffic && cycle >= offer_edge",
              "s_axis_tdata": "traffic ? {8{cycle[15:0]}} : 128'd0",
              "s_axis_tuser": "traffic ? 2'd2 : 2'd0", "s_axis_tlast": "traffic",
              "m_axis_tready": "!traffic || cycle[0]", "scan_en": "1'b0", "test_mode": "1'b0"}
TILE_INPUTS = {"run": "run_level", "chain_run": "traffic ? cycle % 3 != 0 : run_level",
               "cw_valid_in": "1'b0", "rc_in_valid": "traffic", "rc_in_tag": "traffic ? cycle[4:0] : 5'd0",
               "rc_in_data": "traffic ? {8{cycle[15:0]}} : 128'd0",
               "fd_rvalid": "1'b0", "scan_en": "1'b0", "test_mode": "1'b0"}

# Runs and their plusargs. The tile runs once with run and chain_run high, and once with both
# low, as after back-pressure, so that the clock gates that reset holds open are checked too.
TOP_RUNS = {"running": ["+run=1"], "traffic": ["+run=1", "+traffic=1"]}
TILE_RUNS = {"running": ["+run=1"], "stopped": ["+run=0"], "traffic": ["+run=1", "+traffic=1"]}

# The traffic run resets again this many edges after the first release, for RESET_AGAIN_EDGES edges
TRAFFIC_EDGES = 40
RESET_AGAIN_EDGES = 8


def traffic_levels(level, hold, total):
    """Levels that the traffic run must show, as (port, value, first edge, last edge), and
    ports that must be 1 on some edge of a window. Edges count from the first edge that
    samples rst_n low. The top's handshakes are low from edge 2 of a reset to edge 2 of its
    release, and s_axis_tready is high from edge 3 on while beats keep coming. No pass
    starts, so no east row is shown. The tile's chain slot is empty from edge 1 of a reset
    to its release, and takes the west's rows again after it."""
    again = hold + TRAFFIC_EDGES
    release = again + RESET_AGAIN_EDGES
    if level == "top":
        held = [("s_axis_tready", "0", 2, hold + 2), ("s_axis_tready", "1", hold + 3, again + 1),
                ("s_axis_tready", "0", again + 2, release + 2), ("s_axis_tready", "1", release + 3, total - 1),
                ("m_axis_tvalid", "0", 2, total - 1)]
        return held, []
    held = [("rc_out_valid", "0", 1, hold), ("rc_out_valid", "0", again + 1, release)]
    return held, [("rc_out_valid", release + 1, release + 8)]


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
  reg traffic = 1'b0;
  integer offer_edge = {hold + 4};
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
    if (!$value$plusargs("traffic=%d", traffic))
      traffic = 1'b0;
    log = $fopen("ports.log", "w");
    #2;
    for (cycle = 0; cycle < {hold + cycles}; cycle = cycle + 1) begin
      @(negedge clk);
      $fwrite(log, "%0d {formats}\\n", cycle, {", ".join(outputs)});
      if (cycle == {hold - 1})
        rst_n = 1'b1;
      if (traffic && cycle == {hold + TRAFFIC_EDGES - 1})
        rst_n = 1'b0;
      if (traffic && cycle == {hold + TRAFFIC_EDGES + RESET_AGAIN_EDGES - 1})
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
    for name, plusargs in runs.items():
        log = work / "ports.log"
        log.unlink(missing_ok=True)
        gatelib.run(["vvp", "-n", str(work / "reset_sim.vvp"), *plusargs],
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


def check_levels(run, level, samples, args):
    held, reached = traffic_levels(level, args.hold, len(samples))
    faults = []
    for port, value, first, last in held:
        wrong = [edge for edge in range(first, last + 1) if samples[edge][port] != value]
        result = f"FAIL, {samples[wrong[0]][port]} at edge {wrong[0]}" if wrong else "pass"
        print(f"{port:<15} is {value} on edges {first} to {last}: {result}")
        if wrong:
            faults.append(f"{run}: {port} is {samples[wrong[0]][port]} at edge {wrong[0]}, "
                          f"expected {value} on edges {first} to {last}")
    for port, first, last in reached:
        seen = [edge for edge in range(first, last + 1) if samples[edge][port] == "1"]
        result = f"pass, first at edge {seen[0]}" if seen else "FAIL"
        print(f"{port:<15} is 1 on some edge from {first} to {last}: {result}")
        if not seen:
            faults.append(f"{run}: {port} is never 1 on edges {first} to {last}")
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
    if args.hold < 8 or args.cycles < TRAFFIC_EDGES + RESET_AGAIN_EDGES + 8:
        parser.error("hold rst_n low for 8 cycles or more, so that the tiles are reset at the top, "
                     f"and run {TRAFFIC_EDGES + RESET_AGAIN_EDGES + 8} cycles or more after it")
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
            levels.append(("top", modules["nr_engine"], TOP_INPUTS, TOP_CONTROL, TOP_RUNS,
                           [work / "cells.v", tile_netlist, top_netlist, gatelib.RAM_MODEL]))
        for level, module, inputs, control, runs, sources in levels:
            missing = sorted(set(control) - set(module.ports))
            if missing:
                raise CheckError(f"{module.name} has no port {', '.join(missing)}")
            outputs, results, seconds = simulate(module, inputs, sources, runs, work / level, args)
            for name, samples in results.items():
                again = ""
                if name == "traffic":
                    first = args.hold + TRAFFIC_EDGES
                    again = f", and again on edges {first} to {first + RESET_AGAIN_EDGES - 1}"
                print(f"\n{level}, {name}: {module.name}, rst_n low on edges 0 to {args.hold - 1}{again}, "
                      f"{args.cycles} edges after it, {seconds:.0f} s (Icarus)")
                faults += report(f"{level} {name}", outputs, samples, control)
                if name == "traffic":
                    faults += check_levels(f"{level} {name}", level, samples, args)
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
