#!/usr/bin/env python3
"""Four-state simulation of tmu_top's RTL from reset through idle and a little traffic."""

import argparse
import json
import os
import sys

from scan_shift import clock_gate_models, platform, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402
from model.gen_cases import Builder  # noqa: E402
from model.tmu_model import FORMAT_D16, FORMAT_D32F, MODE_GATHER, MODE_PCF2, MODE_PCF3, MODE_PCF4  # noqa: E402


def traffic(folder):
    """Descriptor writes, quads of every footprint mode that miss and hit, and an invalidate."""
    builder = Builder("four_state", 4021)
    depth = builder.texture(FORMAT_D32F, 48, 40)
    shadow = builder.texture(FORMAT_D16, 64, 32)
    builder.write(3, depth, fp32.LESS_EQUAL, 0)
    builder.write(40, shadow, fp32.GREATER, 0)
    modes = [MODE_PCF2, MODE_GATHER, MODE_PCF3, MODE_PCF4]
    for number in range(12):
        builder.quad(modes[number % 4], [builder.random_pixel(3 if pixel % 2 else 40) for pixel in range(4)])
        if number == 7:
            builder.invalidate()
    builder.quad(MODE_PCF2, [builder.pixel(3, 5, 5) for _ in range(4)])
    builder.quad(MODE_PCF2, [builder.pixel(3, 5, 5) for _ in range(4)])
    case = builder.finish(folder)
    return os.path.join(folder, "four_state"), len(case.responses)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the RTL file FILE")
    parser.add_argument("--build", default="build/four_state", help="folder for the case, netlist and logs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for each tool run")
    options = parser.parse_args()

    build = os.path.join(ROOT, options.build)
    os.makedirs(build, exist_ok=True)
    with open(os.path.join(ROOT, "designs", "tmu_top.json")) as handle:
        files = json.load(handle)["files"]
    for entry in options.replace:
        original, _, copy = entry.partition("=")
        if original not in files or not os.path.exists(copy):
            sys.exit("FAIL: --replace %s names no RTL file of the top or no copy" % entry)
        files[files.index(original)] = os.path.abspath(copy)
        print("%s replaced by %s" % (original, copy))

    # Icarus cannot elaborate the RTL's indexed members of packed structs, so yosys-slang
    # elaborates it first: processes become registers and multiplexers, nothing is optimized,
    # and no register gets an initial value. The clock-gate cell keeps its own model.
    settings = platform()
    libraries = settings.splitlist(settings.eval("cell_libraries TT $vt_flavours"))
    elaborated = os.path.join(build, "tmu_top_elaborated.v")
    commands = ["read_liberty -lib %s" % library for library in libraries]
    commands += [
        "read_slang --top tmu_top --ignore-assertions --keep-hierarchy -y %s %s"
        % (os.path.join(ROOT, "rtl", "macros"), " ".join(files)),
        "hierarchy -check -top tmu_top",
        "proc",
        "bwmuxmap",
        "write_verilog -noattr %s" % elaborated,
    ]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(build, "elaborate.log"), options.timeout)

    # bench and case
    case, quads = traffic(os.path.join(build, "cases"))
    program = os.path.join(build, "four_state.vvp")
    sources = [elaborated] + clock_gate_models([elaborated], os.path.join(build, "clock_gates.v"))
    sources.append(os.path.join(ROOT, "tb", "four_state", "four_state_tb.sv"))
    run(["iverilog", "-g2012", "-o", program, "-s", "four_state_tb"] + sources, os.path.join(build, "compile.log"),
        options.timeout)
    log = os.path.join(build, "simulate.log")
    run(["vvp", "-n", program, "+case=" + case], log, options.timeout)
    with open(log) as handle:
        lines = handle.read().splitlines()
    print("\n".join(lines))
    verdicts = [line for line in lines if line.startswith("FOUR_STATE ")]
    passed = len(verdicts) == 1 and verdicts[0].startswith("FOUR_STATE PASS")
    if not verdicts:
        print("FOUR_STATE FAIL: the bench gave no verdict, see %s" % log)
    print("%d quads in the case" % quads)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
