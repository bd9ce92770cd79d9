"""Bench runs on the tile netlist and the top netlist, with the workload's figures held to RTL"""

import argparse
import json
import re
import shutil
import sys
import time
from pathlib import Path

import gatelib
from gatelib import CheckError

RUNS = ["+test=workload", "+test=reset +seed=3", "+test=short_reset", "+test=reset_traffic +seed=3",
        "+test=feeder_reset"]
FIGURES = ("cycles", "group_cycles")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (-?\d+)$")
BENCH_TOP = "nr_engine_tb"


def design():
    return json.loads((gatelib.ROOT / "design.json").read_text())


def defined_modules(path):
    return set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), flags=re.M))


def rtl_sources(netlist_modules):
    """The design's RTL files, less those that define a module that a netlist stands for."""
    sources = []
    for name in design()["files"]:
        path = gatelib.ROOT / name
        if not path.is_file():
            raise CheckError(f"no such file: {path}")
        if not defined_modules(path) & netlist_modules:
            sources.append(path)
    return sources


def rtl_masters(sources):
    """Kit cells that the RTL instantiates, such as its clock gates."""
    masters = set()
    for path in sources:
        masters |= set(re.findall(r"\b(\w+_ASAP7_75t_[A-Z]+)\b", path.read_text()))
    return masters


def build(level, sources, blocks, work, args):
    # A hierarchical build in an old object folder can start Verilator over and over.
    shutil.rmtree(work / "obj", ignore_errors=True)
    work.mkdir(parents=True, exist_ok=True)
    options = []
    if blocks:
        (work / "blocks.vlt").write_text("`verilator_config\n" + "".join(
            f'hier_block -module "{block}"\n' for block in blocks))
        options = ["--hierarchical", str(work / "blocks.vlt")]
    bench = design()["bench"]
    files = [str(path) for path in sources] + [str(gatelib.ROOT / name) for name in bench["files"]]
    start = time.time()
    gatelib.run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", BENCH_TOP,
                 "--assert", "--x-initial", "unique", "--x-assign", "unique",
                 "-j", str(args.threads), "--build-jobs", str(args.threads),
                 "-CFLAGS", "-O1", "-Mdir", str(work / "obj"), "-o", "bench", *options, *files],
                work / "compile.log", args.timeout)
    print(f"{level}: built in {time.time() - start:.0f} s")
    return work / "obj/bench"


def run_name(plusargs):
    return ",".join(argument.lstrip("+") for argument in plusargs.split())


def simulate(level, executable, plusargs, work, args):
    """One run from a random start. Returns the failure text or None, and the figures."""
    period = design()["clocks"][0]["period_ns"]
    log = work / f"run.{run_name(plusargs)}.log"
    command = [str(executable), f"+verilator+seed+{args.seed}", "+verilator+rand+reset+2",
               *plusargs.split(), f"+period_ns={period}"]
    try:
        gatelib.run(command, log, args.timeout, cwd=gatelib.ROOT)
    except CheckError as error:
        return str(error).splitlines()[0], {}
    lines = [line.strip() for line in log.read_text(errors="replace").splitlines()]
    bench_lines = [line for line in lines if line and not line.startswith("- ")]
    figures = {}
    for line in bench_lines:
        match = FIGURE_LINE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))
    errors = [line for line in bench_lines if line.startswith("ERROR") or "%Error" in line]
    if any("BENCH FAIL" in line for line in bench_lines) or not bench_lines or bench_lines[-1] != "BENCH PASS":
        reason = errors[0] if errors else (bench_lines[-1] if bench_lines else "no output")
        return f"no BENCH PASS, see {log}: {reason}", figures
    return None, figures


def run_level(level, sources, blocks, work, args):
    executable = build(level, sources, blocks, work, args)
    results = {}
    for plusargs in args.runs:
        start = time.time()
        failure, figures = simulate(level, executable, plusargs, work, args)
        results[plusargs] = (failure, figures, time.time() - start)
    return results


def compare(reference, results, level):
    """Figures of every run that printed them at RTL must come out equal at this level."""
    faults = []
    for plusargs, (_, rtl_figures, _) in reference.items():
        figures = results[plusargs][1]
        for name in FIGURES:
            if name not in rtl_figures:
                continue
            if name not in figures:
                faults.append(f"{level} {run_name(plusargs)}: no FIGURE {name} to compare with RTL's {rtl_figures[name]}")
            elif figures[name] != rtl_figures[name]:
                faults.append(f"{level} {run_name(plusargs)}: {name} is {figures[name]}, RTL's is {rtl_figures[name]}")
    return faults


def report(level, results, reference, seed):
    print(f"\n{level}, from a random start (seed {seed}):")
    print(f"{'run':<28} {'cycles':>7} {'group_cycles':>12} {'seconds':>8}  result")
    for plusargs, (failure, figures, seconds) in results.items():
        cells = [str(figures.get(name, "-")) for name in FIGURES]
        print(f"{run_name(plusargs):<28} {cells[0]:>7} {cells[1]:>12} {seconds:>8.0f}  {failure or 'BENCH PASS'}")
    faults = [f"{level} {run_name(plusargs)}: {failure}" for plusargs, (failure, _, _) in results.items() if failure]
    if reference is not None:
        faults += compare(reference, results, level)
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tile", help="tile database (.odb) or netlist")
    parser.add_argument("top", nargs="?", help="top database (.odb) or netlist")
    parser.add_argument("--work", default="build/gate/bench", help="output folder")
    parser.add_argument("--runs", nargs="+", default=RUNS, help="plusargs of each run, one string a run")
    parser.add_argument("--seed", type=int, default=1, help="seed of the random start")
    parser.add_argument("--threads", type=int, default=3, help="Verilator build threads")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    start = time.time()
    faults = []

    try:
        modules, tile_netlist, top_netlist = gatelib.load_netlists(args.tile, args.top, work, args.timeout)
        tile_masters = gatelib.masters_of({"nr_tile": modules["nr_tile"]})

        # RTL first, as the reference of every figure
        levels = [("rtl", rtl_sources(set()), [], set())]
        levels.append(("tile", rtl_sources({"nr_tile"}), [tile_netlist], tile_masters))
        if top_netlist:
            levels.append(("top", rtl_sources({"nr_tile", "nr_engine"}), [tile_netlist, top_netlist],
                           gatelib.masters_of(modules)))

        kit_cells = set().union(*(rtl_masters(rtl) for _, rtl, _, _ in levels))
        cells = gatelib.write_cell_models(kit_cells | set().union(*(masters for *_, masters in levels)),
                                          work / "cells.v")
        gatelib.check_masters(modules, cells)
        missing = sorted(kit_cells - set(cells))
        if missing:
            raise CheckError(f"no Liberty model for {', '.join(missing)}")

        reference = None
        for level, rtl, netlists, _ in levels:
            sources = [work / "cells.v", gatelib.RAM_MODEL, *rtl, *netlists]
            blocks = ["nr_tile"] if netlists else []
            results = run_level(level, sources, blocks, work / level, args)
            faults += report(level, results, reference, args.seed)
            if reference is None:
                reference = results
                if not any("group_cycles" in figures for _, figures, _ in results.values()):
                    faults.append("rtl: no run printed FIGURE group_cycles")
        if not top_netlist:
            print("\ntop: no netlist given, not run")
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    print()
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"netlist bench: {'FAIL' if faults else 'pass'} in {time.time() - start:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
