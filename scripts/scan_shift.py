#!/usr/bin/env python3
"""Scan shift simulation of each level's netlist through every chain."""

import argparse
import glob
import os
import re
import subprocess
import sys
import tkinter

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("tmu_slice", "tmu_top")
SLICE_INSTANCES = 4
SLICE_CHAINS = 10
STAGES = ("final", "eco", "route_detail", "route_global", "cts", "placed", "place_global")
BENCHES = {"tmu_slice": "scan_shift_tb_slice", "tmu_top": "scan_shift_tb_top"}


def platform():
    """The flow's own platform settings, read as the flow reads them."""
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::env(FLOW_HOME) {%s}" % os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    interpreter.eval("source {%s}" % os.path.join(ROOT, "flow", "platform.tcl"))
    return interpreter


def run(command, log, timeout, environment=None):
    """A tool run whose output goes to a log and is returned; a failure or time-out stops the script."""
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT,
                                    env=dict(os.environ, TMPDIR="/tmp", **(environment or {})))
        except subprocess.TimeoutExpired:
            sys.exit("FAIL: %s timed out after %d s, see %s" % (command[0], timeout, log))
    with open(log) as handle:
        output = handle.read()
    if result.returncode != 0:
        print("\n".join(output.splitlines()[-15:]))
        sys.exit("FAIL: %s stopped with code %d, see %s" % (command[0], result.returncode, log))
    return output


def latest_database(level):
    """The level's latest database that is no older than those of the stages before it."""
    chosen = None
    for stage in reversed(STAGES):
        path = os.path.join(ROOT, "build", level, stage + ".odb")
        if os.path.exists(path) and (chosen is None or os.path.getmtime(path) >= os.path.getmtime(chosen[0])):
            chosen = (path, stage)
    if chosen is None:
        sys.exit("FAIL: build/%s has no database of the stages %s" % (level, ", ".join(STAGES)))
    return chosen


def netlist(level, build):
    """The level's latest netlist: final.v, or its latest database written out as Verilog."""
    final = os.path.join(ROOT, "build", level, "final.v")
    database, stage = latest_database(level)
    if stage == "final" and os.path.exists(final) and os.path.getmtime(final) >= os.path.getmtime(database):
        return final, "final"
    written = os.path.join(build, level, stage + ".v")
    if not os.path.exists(written) or os.path.getmtime(written) < os.path.getmtime(database):
        script = os.path.join(build, level, "write_netlist.tcl")
        with open(script, "w") as handle:
            handle.write("read_db %s\nwrite_verilog %s\n" % (database, written))
        run(["openroad", "-no_init", "-exit", script], os.path.join(build, level, "write_netlist.log"), 600)
    return written, stage


def chain_lengths(level):
    """Chain index to length, as the flow stitched them."""
    path = os.path.join(ROOT, "build", level, "scan_chains.txt")
    if not os.path.exists(path):
        sys.exit("FAIL: %s is missing" % path)
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or not fields[0].isdigit() or not fields[2].isdigit():
                sys.exit("FAIL: %s: unreadable line '%s'" % (path, line.strip()))
            lengths[int(fields[0])] = int(fields[2])
    return lengths


def legal_copy(path, part, level_dir):
    """A copy of a netlist without unconnected cells (taps, fill) and with no instance named as a net.

    The fanout trees name each buffer as the net it drives, which OpenROAD writes out as it is
    and Verilog forbids, so those instances take a suffix here.
    """
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"^\s*\w+\s+\S+\s*\(\s*\);\n", "", text, flags=re.MULTILINE)
    nets = set(re.findall(r"^\s*(?:wire|input|output)\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", text, re.MULTILINE))
    text = re.sub(r"^(\s*\w+\s+)(\w+)(\s+\()",
                  lambda found: found.group(0) if found.group(2) not in nets
                  else found.group(1) + found.group(2) + "_cell" + found.group(3), text, flags=re.MULTILINE)
    copy = os.path.join(level_dir, "netlist_%s.v" % part)
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def scan_flops(path):
    """Scan flops of each module of a netlist."""
    counts = {}
    module = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*module\s+(\w+)", line)
            if found:
                module = found.group(1)
                counts[module] = 0
            elif re.match(r"\s*SDFH\w+\s", line):
                counts[module] += 1
    return counts


def cell_models(build, netlists):
    """Cell models from the platform's Liberty, and the clock gates from a hand-written model."""
    models = os.path.join(build, "cells.v")
    settings = platform()
    flavours = settings.eval("concat $vt_flavours $vt_repair_flavours")
    libraries = settings.splitlist(settings.eval("cell_libraries TT {%s}" % flavours))
    commands = ["read_liberty -ignore_miss_func %s" % library for library in libraries]
    commands.append("write_verilog -noattr %s" % models)
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(build, "cells.log"), 600)

    return [models] + clock_gate_models(netlists, os.path.join(build, "clock_gates.v"))


def clock_gate_models(netlists, path):
    """Each clock-gate cell that the netlists use, as the hand-written model under its own name."""
    gates = set()
    for netlist_path in netlists:
        with open(netlist_path) as handle:
            gates.update(re.findall(r"^\s*(ICG\w+)\s", handle.read(), re.MULTILINE))
    with open(path, "w") as handle:
        for name in sorted(gates):
            handle.write("module %s (input CLK, input ENA, input SE, output GCLK);\n" % name)
            handle.write("  clock_gate_cell u_cell (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n")
            handle.write("endmodule\n")
    return [path, os.path.join(ROOT, "tb", "scan", "clock_gate_cell.v")]


def simulate(level, netlists, chains, build, timeout):
    level_dir = os.path.join(build, level)
    chain_file = os.path.join(level_dir, "chains.txt")
    with open(chain_file, "w") as handle:
        for index, length in sorted(chains.items()):
            handle.write("%d %d\n" % (index, length))

    sources = cell_models(build, netlists)
    sources += sorted(glob.glob(os.path.join(ROOT, "rtl", "macros", "*.sv")))
    sources += netlists
    sources += [os.path.join(ROOT, "rtl", "tmu_pkg.sv"),
                os.path.join(ROOT, "tb", "scan", "scan_chain_checker.sv"),
                os.path.join(ROOT, "tb", "scan", BENCHES[level] + ".sv")]
    program = os.path.join(level_dir, "scan_shift.vvp")
    run(["iverilog", "-g2012", "-o", program, "-s", BENCHES[level]] + sources,
        os.path.join(level_dir, "compile.log"), timeout)
    log = os.path.join(level_dir, "simulate.log")
    run(["vvp", "-n", program, "+chains=" + chain_file], log, timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    results = [line for line in lines if re.match(r"chain \d+ length \d+: ", line)]
    verdicts = [line for line in lines if line.startswith("SCAN_SHIFT ")]
    for line in results:
        if "FAIL" in line:
            print("  " + line)
    if len(results) != len(chains) or len(verdicts) != 1:
        print("FAIL %s: %d chain results and %d verdicts for %d chains, see %s"
              % (level, len(results), len(verdicts), len(chains), log))
        return False
    print("%s %s" % (verdicts[0], level))
    return verdicts[0].startswith("SCAN_SHIFT PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="*", metavar="LEVEL", help="tmu_slice, tmu_top or both (the default)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=PATH",
                        help="simulate this netlist of a level instead of its latest one")
    parser.add_argument("--build", default="build/scan_shift", help="folder for models, bench and logs")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each tool run")
    options = parser.parse_args()
    levels = options.levels or list(LEVELS)
    if not set(levels) <= set(LEVELS):
        sys.exit("FAIL: levels %s, known %s" % (levels, LEVELS))

    build = os.path.join(ROOT, options.build)
    given = {}
    for entry in options.netlist:
        level, _, path = entry.partition("=")
        if level not in LEVELS or not os.path.exists(path):
            sys.exit("FAIL: --netlist %s names no level or no file" % entry)
        given[level] = os.path.abspath(path)
    for level in LEVELS:
        os.makedirs(os.path.join(build, level), exist_ok=True)

    # Chains as stitched. Slice s brings its chain j out on the top's chain 10s + j.
    own_chains = {level: chain_lengths(level) for level in levels + ["tmu_slice"]}
    if sorted(own_chains["tmu_slice"]) != list(range(SLICE_CHAINS)):
        sys.exit("FAIL: slice chains %s, the top expects 0 to %d" % (sorted(own_chains["tmu_slice"]), SLICE_CHAINS - 1))
    chains = {"tmu_slice": own_chains["tmu_slice"]}
    if "tmu_top" in levels:
        chains["tmu_top"] = dict(own_chains["tmu_top"])
        for instance in range(SLICE_INSTANCES):
            for chain, length in own_chains["tmu_slice"].items():
                chains["tmu_top"][instance * SLICE_CHAINS + chain] = length
    parts = {"tmu_slice": ["tmu_slice"], "tmu_top": ["tmu_slice", "tmu_top"]}

    passed = True
    for level in levels:
        netlists = []
        for part in parts[level]:
            path, stage = (given[part], "given") if part in given else netlist(part, build)
            flops = scan_flops(path).get(part, 0)
            stitched = sum(own_chains[part].values())
            print("%s: %s netlist %s, %d scan flops, %d on chains" % (level, stage, os.path.relpath(path, ROOT),
                                                                      flops, stitched))
            if flops != stitched:
                print("FAIL %s: %s has scan flops off its chains, or chains longer than its flops" % (level, part))
                passed = False
            netlists.append(legal_copy(path, part, os.path.join(build, level)))
        passed = simulate(level, netlists, chains[level], build, options.timeout) and passed
    print("SCAN_SHIFT %s" % ("PASS" if passed else "FAIL"))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
