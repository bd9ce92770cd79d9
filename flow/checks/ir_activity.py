"""Switching activity of the bench's workload on one level's netlist, as a SAIF file"""

import argparse
import json
import re
import shlex
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests/gate"))

import gatelib  # noqa: E402
from gatelib import CheckError  # noqa: E402

# The design file of each level names its bench, its runs and the instance that the bench
# holds the level under.
DESIGNS = {"nr_tile": ROOT / "designs/nr_tile.json", "nr_engine": ROOT / "design.json"}
RTL_CELLS = {"ICGx1_ASAP7_75t_R"}
TILES = 8


def workload_run(bench):
    """The bench's run named after the workload, else its first, as sign-off picks it."""
    runs = bench["plusargs"]
    for plusargs in runs:
        name = ",".join(argument.lstrip("+") for argument in plusargs.split())
        if "workload" in name:
            return plusargs
    return runs[0]


def wrapper(saif):
    return f"""`timescale 1ns/1ps

module ir_activity;
  nr_engine_tb bench ();

  initial begin
    $dumpfile("{saif}");
    $dumpvars;
  end
endmodule
"""


def saif_scope(path, scope):
    """The run's length in ns from a SAIF header, once the file is seen to hold the scope."""
    header = []
    stack = []
    found = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(INSTANCE "):
                stack.append(text.split(None, 1)[1])
                if stack == scope:
                    found = True
                    break
            elif text == "(NET":
                stack.append(None)
            elif text == ")" and stack:
                stack.pop()
            elif not stack:
                header.append(text)
    if not found:
        raise CheckError(f"{path} has no scope {'/'.join(scope)}")
    text = " ".join(header)
    duration = re.search(r"\(DURATION\s+(\d+(?:\.\d+)?)\)", text)
    timescale = re.search(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    if not duration or not timescale or timescale.group(2) not in units:
        raise CheckError(f"{path} has no DURATION or TIMESCALE in its header")
    return float(duration.group(1)) * int(timescale.group(1)) * units[timescale.group(2)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(DESIGNS))
    parser.add_argument("netlist", help="the level's database (.odb) or netlist")
    parser.add_argument("--saif", required=True, help="the SAIF file to write")
    parser.add_argument("--work", default="build/checks/ir/activity", help="output folder")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()
    started = time.time()

    try:
        design = json.loads(DESIGNS[args.design].read_text())
        bench = design["bench"]
        instance = bench.get("instance", "dut")
        run = f"{workload_run(bench)} +period_ns={design['clocks'][0]['period_ns']}"
        work = Path(args.work).resolve() / args.design
        work.mkdir(parents=True, exist_ok=True)
        saif = Path(args.saif).resolve()
        saif.unlink(missing_ok=True)

        # Netlist and cell models
        netlist = gatelib.netlist_from(args.netlist, work, args.design, args.timeout)
        modules = gatelib.read_netlist(netlist)
        if args.design not in modules:
            raise CheckError(f"{netlist} has no module {args.design}")
        cells = gatelib.write_cell_models(gatelib.masters_of(modules) | RTL_CELLS, work / "cells.v")

        # The netlist replaces the RTL files that define its modules, so the tile's netlist
        # stands in every column. At the top the tiles stay RTL, as sign-off simulates a
        # macro that has no model of its own.
        sources = [work / "cells.v", gatelib.RAM_MODEL, netlist]
        rtl_modules = {}
        for name in design["files"] + bench["files"]:
            path = ROOT / name
            defined = set(re.findall(r"^\s*module\s+(\w+)", path.read_text(), flags=re.M))
            if path not in sources and not defined & set(modules):
                sources.append(path)
                rtl_modules.update((module, gatelib.Module(module)) for module in defined)
        gatelib.check_masters({**rtl_modules, **modules}, cells)
        (work / "ir_activity.sv").write_text(wrapper(saif))

        # Build and run

        # Only the level's own instance is read, so the tile's netlist is traced in column 0
        # alone, and the build is not optimised. Both cut the build of eight netlists, which
        # took over an hour. A hierarchical block would build faster, but Verilator writes
        # nothing of its inside into a SAIF file. Most netlist names begin with an underscore,
        # which Verilator leaves out of a trace unless told otherwise.
        others = [instance.replace("column[0]", f"column[{k}]") for k in range(1, TILES)]
        switches = [f'tracing_off -scope "ir_activity.bench.{other}*"' for other in others if other != instance]
        (work / "trace.vlt").write_text("\n".join(["`verilator_config", *switches, ""]))
        gatelib.run(["verilator", "--binary", "--timing", "--trace-saif", "--trace-underscore",
                     "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "ir_activity",
                     "-j", str(args.threads), "--build-jobs", str(args.threads), "-CFLAGS", "-O0",
                     "-Mdir", str(work / "obj"), "-o", "activity_sim", str(work / "trace.vlt"),
                     str(work / "ir_activity.sv"), *map(str, sources)],
                    work / "compile.log", args.timeout)
        log = work / "run.log"
        gatelib.run([str(work / "obj/activity_sim"), *shlex.split(run)], log, args.timeout, cwd=ROOT)

        # The run must pass as a bench run does
        lines = log.read_text(errors="replace").splitlines()
        printed = [line for line in lines if not line.startswith("- ")]
        if not printed or printed[-1].strip() != "BENCH PASS":
            raise CheckError(f"the run {run} did not end in BENCH PASS, see {log}")
        if any("BENCH FAIL" in line or line.startswith("%Error") for line in lines):
            raise CheckError(f"the run {run} reported an error, see {log}")
        cycles = [line.split()[-2] for line in lines if line.startswith("INFO run took")]
        if not saif.is_file():
            raise CheckError(f"the run {run} wrote no {saif}")
        scope = ["ir_activity", "bench", *instance.split(".")]
        duration = saif_scope(saif, scope)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1

    print(f"{args.design}: run {run} on {netlist}, {cycles[0] if cycles else 'an unknown number of'} cycles, "
          f"{duration:.1f} ns, in {saif} under {'/'.join(scope)}")
    print(f"run time {time.time() - started:.0f} s")
    print(f"PASS activity of {args.design}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
