"""Port timing of a level's Liberty view against flat timing of its routed netlist.

Usage: python3 flow/checks/views_liberty.py DESIGN CORNER LIBERTY NETLIST SPEF --work DIR
           [--macro-lib LIB ...] [--estimate-cell CELL ...] [--clock-port clk] [--period 1250]
"""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Nominal conditions of the ASAP7 corners
CONDITIONS = {"slow": (0.63, 100.0), "fast": (0.77, 0.0)}

# The view lumps each output's wire into its load table, which moves the outputs at the end of
# long wires by a few picoseconds. 5 ps stays under the 8 ps hold uncertainty of both levels.
TOLERANCE_PS = 5.0
TOLERANCE_PCT = 1.0

FIGURE = re.compile(r"^(\S+) (setup|hold|late|early) (rise|fall) (none|-?\d+\.\d+)( estimate)?$")
END = re.compile(r"^end (\d+) inputs (\d+) outputs (\d+) figures$")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\\?\S+)\s*;\s*$")
SCRIPT = Path(__file__).with_name("port_timing.tcl")


class Miss(Exception):
    pass


def readable(path, what):
    if not os.path.isfile(path) or not os.access(path, os.R_OK):
        raise Miss(f"{what} {path} can't be read")
    return path


# The view is timed as an instance of its cell, in a wrapper with the netlist's ports.
def write_wrapper(design, netlist, path):
    text = Path(netlist).read_text()
    module = re.search(rf"^module\s+{re.escape(design)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if module is None:
        raise Miss(f"{netlist} holds no module {design}")
    ports = [name.strip() for name in module.group(1).split(",")]
    declared = {}
    for line in module.group(2).splitlines():
        if not re.match(r"^\s*(input|output|inout)\b", line):
            continue
        match = DECLARATION.match(line)
        if match is None:
            raise Miss(f"{netlist}: unparsed port declaration: {line.strip()}")
        declared[match.group(3)] = (match.group(1), match.group(2) or "")
    if sorted(ports) != sorted(declared):
        raise Miss(f"{netlist}: the port list of {design} and its declarations differ")
    lines = [f"module {design}_model ({', '.join(ports)});"]
    lines += [f"  {declared[port][0]} {declared[port][1]}{port};" for port in ports]
    lines.append(f"  {design} block ({', '.join(f'.{port}({port})' for port in ports)});")
    lines.append("endmodule")
    Path(path).write_text("\n".join(lines) + "\n")


def check_conditions(liberty, corner):
    voltage, temperature = CONDITIONS[corner]
    found = {}
    with open(liberty) as file:
        for number, line in enumerate(file):
            match = re.match(r"^\s*(nom_voltage|nom_temperature)\s*:\s*(-?[\d.]+)\s*;", line)
            if match:
                found[match.group(1)] = float(match.group(2))
            if re.match(r"^\s*cell\s*\(", line) or number > 200:
                break
    if set(found) != {"nom_voltage", "nom_temperature"}:
        raise Miss(f"{liberty} gives no nominal voltage and temperature ahead of its cell")
    if abs(found["nom_voltage"] - voltage) > 1e-6 or abs(found["nom_temperature"] - temperature) > 1e-6:
        raise Miss(f"{liberty} is at {found['nom_voltage']} V and {found['nom_temperature']} C,"
                   f" not {corner} ({voltage} V, {temperature} C)")
    return voltage, temperature


def run_view(view, environment, log_path, timeout):
    command = ["sta", "-no_init", "-exit", "-threads", str(environment["CHECK_THREADS"]), str(SCRIPT)]
    try:
        result = subprocess.run(command, env={**os.environ, **environment, "CHECK_VIEW": view},
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
    except FileNotFoundError:
        raise Miss("sta is not on the path")
    except subprocess.TimeoutExpired:
        raise Miss(f"the {view} session ran past {timeout} s")
    Path(log_path).write_text(result.stdout)
    for line in result.stdout.splitlines():
        if line.startswith("FAIL"):
            print(f"{view}: {line}")
    if result.returncode != 0:
        raise Miss(f"the {view} session exited {result.returncode} (log {log_path})")


def read_figures(path):
    if not os.path.isfile(path):
        raise Miss(f"{path} was not written")
    figures = {}
    lines = Path(path).read_text().splitlines()
    if not lines or END.match(lines[-1]) is None:
        raise Miss(f"{path} ends without its summary line")
    written = 0
    for line in lines[:-1]:
        match = FIGURE.match(line)
        if match is None:
            raise Miss(f"{path}: unparsed line: {line}")
        port, kind, edge, value, estimate = match.groups()
        key = (port, kind, edge)
        if key in figures:
            raise Miss(f"{path}: {port} {kind} {edge} appears twice")
        figures[key] = (None if value == "none" else float(value), bool(estimate))
        if value != "none":
            written += 1
    if written != int(END.match(lines[-1]).group(3)):
        raise Miss(f"{path}: {written} figures, but the summary counts {END.match(lines[-1]).group(3)}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("corner", choices=sorted(CONDITIONS))
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("spef")
    parser.add_argument("--work", required=True)
    parser.add_argument("--macro-lib", action="append", default=[])
    parser.add_argument("--estimate-cell", action="append", default=[])
    parser.add_argument("--clock-port", default="clk")
    parser.add_argument("--period", default="1250")
    parser.add_argument("--load", default="5")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stem = f"{args.design}_{args.corner}"
    try:
        for path, what in [(args.liberty, "Liberty"), (args.netlist, "netlist"), (args.spef, "SPEF"),
                           *[(lib, "Liberty") for lib in args.macro_lib]]:
            readable(path, what)
        voltage, temperature = check_conditions(args.liberty, args.corner)
        wrapper = work / f"{stem}_model.v"
        write_wrapper(args.design, args.netlist, wrapper)
        environment = {
            "CHECK_CORNER": args.corner, "CHECK_DESIGN": args.design, "CHECK_CLOCK_PORT": args.clock_port,
            "CHECK_PERIOD": args.period, "CHECK_LOAD": args.load, "CHECK_THREADS": args.threads,
            "CHECK_LIBERTY": os.path.abspath(args.liberty), "CHECK_WRAPPER": str(wrapper.resolve()),
            "CHECK_NETLIST": os.path.abspath(args.netlist), "CHECK_SPEF": os.path.abspath(args.spef),
            "CHECK_MACRO_LIBS": " ".join(os.path.abspath(lib) for lib in args.macro_lib),
            "CHECK_ESTIMATE_CELLS": " ".join(args.estimate_cell),
        }
        figures = {}
        for view in ("model", "flat"):
            out = work / f"{stem}_{view}.txt"
            if out.exists():
                out.unlink()
            run_view(view, {**environment, "CHECK_OUT": str(out.resolve())}, work / f"{stem}_{view}.log",
                     args.timeout)
            figures[view] = read_figures(out)
    except Miss as miss:
        print(f"FAIL {miss}")
        return 1

    ports = {key[0] for key in figures["flat"]}
    print(f"{args.design} at {args.corner} ({voltage} V, {temperature} C), {len(ports)} ports besides the clock")
    print(f"  Liberty  {args.liberty}")
    print(f"  netlist  {args.netlist}")
    print(f"  SPEF     {args.spef}")
    print(f"tolerance {TOLERANCE_PS:g} ps or {TOLERANCE_PCT:g}% of the flat figure, whichever is larger")
    print()

    failures = []
    if set(figures["model"]) != set(figures["flat"]):
        only = sorted(set(figures["model"]) ^ set(figures["flat"]))
        failures.append(f"the two views list different ports, e.g. {' '.join(only[0])}")
    rows = {}
    unmatched = []
    timed = set()
    absent = []
    estimates = 0
    for key in sorted(set(figures["model"]) & set(figures["flat"])):
        port, kind, edge = key
        model, _ = figures["model"][key]
        flat, estimate = figures["flat"][key]
        if model is None and flat is None:
            absent.append(port)
            continue
        timed.add(port)
        if model is None or flat is None:
            unmatched.append(f"{port} {kind} {edge}: model {model}, flat {flat}")
            continue
        difference = model - flat
        limit = max(TOLERANCE_PS, TOLERANCE_PCT / 100.0 * abs(flat))
        row = rows.setdefault(kind, {"count": 0, "worst": None, "misses": []})
        row["count"] += 1
        if row["worst"] is None or abs(difference) > abs(row["worst"][0]):
            row["worst"] = (difference, f"{port} {edge}", model, flat)
        if abs(difference) > limit:
            row["misses"].append((abs(difference), f"{port} {edge}: model {model:.1f}, flat {flat:.1f} ps"))
        estimates += estimate

    print(f"{'figure':<22} {'compared':>8} {'misses':>7} {'worst ps':>9}  {'at':<26} {'model':>9} {'flat':>9}")
    labels = {"setup": "input setup", "hold": "input hold", "late": "clock-to-output late",
              "early": "clock-to-output early"}
    for kind in ("setup", "hold", "late", "early"):
        row = rows.get(kind)
        if row is None:
            print(f"{labels[kind]:<22} {0:>8}")
            failures.append(f"no {labels[kind]} figure was compared")
            continue
        difference, where, model, flat = row["worst"]
        print(f"{labels[kind]:<22} {row['count']:>8} {len(row['misses']):>7} {difference:>9.2f}  {where:<26}"
              f" {model:>9.1f} {flat:>9.1f}")
        for _, text in sorted(row["misses"], reverse=True)[:10]:
            print(f"  miss {text}")
        if row["misses"]:
            failures.append(f"{len(row['misses'])} {labels[kind]} figures differ by more than the tolerance")
    for text in unmatched[:10]:
        print(f"  one-sided {text}")
    if unmatched:
        failures.append(f"{len(unmatched)} figures exist in one view only")
    untimed = sorted({key[0] for key in figures["flat"]} - timed)
    if untimed:
        print(f"ports with no path in the flat view and no arc in the model: {', '.join(untimed)}")
    absent = [port for port in absent if port in timed]
    if absent:
        print(f"{len(absent)} figures of timed ports have no path and no arc in either view")

    print()
    if estimates:
        print(f"note: {estimates} figures pass through {', '.join(args.estimate_cell)}, whose typical-only"
              f" view or abstract makes them estimates")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    total = sum(row["count"] for row in rows.values())
    print(f"PASS {args.design} Liberty at {args.corner}: {total} port figures within tolerance of flat timing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
