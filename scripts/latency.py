#!/usr/bin/env python3
"""Hit latency, fill latency and pending-queue occupancy of tmu_top, measured by probes inside the RTL."""

import argparse
import glob
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import fp32  # noqa: E402
from model.gen_cases import Builder, make_misses  # noqa: E402
from model.tmu_model import FORMAT_D32F, MODE_GATHER, MODE_PCF2, MODE_PCF3, MODE_PCF4  # noqa: E402

HARNESS = ["tb/tmu_tb_pkg.sv", "tb/tmu_shader_agent.sv", "tb/tmu_l2_model.sv",
           "tb/latency/icg_cell.sv", "tb/latency/tmu_latency_tb.sv"]

# footprint classes: name, mode, base texel, lines touched, passes, descriptors the cache lacks
CLASSES = [
    ("2x2_one_line", MODE_PCF2, (5, 5), 1, 1, 0),
    ("gather_one_line", MODE_GATHER, (5, 5), 1, 1, 0),
    ("2x2_four_lines", MODE_PCF2, (7, 7), 4, 1, 0),
    ("gather_four_lines", MODE_GATHER, (7, 7), 4, 1, 0),
    ("3x3_one_line", MODE_PCF3, (4, 4), 1, 4, 0),
    ("3x3_four_lines", MODE_PCF3, (7, 7), 4, 4, 0),
    ("4x4_one_line", MODE_PCF4, (5, 5), 1, 4, 0),
    ("4x4_four_lines", MODE_PCF4, (7, 7), 4, 4, 0),
    ("4x4_four_lines_four_new_descriptors", MODE_PCF4, (7, 7), 4, 4, 4),
]

# twelve descriptors in rotation on one texture, against the eight entries of the descriptor cache
ROTATION = list(range(8, 20))


def hit_case(folder):
    """Each class as a warm-up quad that brings its lines in, then the same quad alone as a hit.

    An event before a quad makes the bench wait for every earlier response, so the measured quad
    finds every queue empty. For the class with new descriptors, quads on the last eight of the
    rotation come between the two, so that the measured quad names four descriptors that the
    cache lacks, whatever entries it replaces, while its lines stay resident.
    """
    builder = Builder("latency_hits", 1201)
    texture = builder.texture(FORMAT_D32F, 64, 64)
    builder.write(5, texture, fp32.LESS_EQUAL, 0)
    for index in ROTATION:
        builder.write(index, texture, fp32.LESS_EQUAL, 0)
    measured = []
    for _, mode, (x0, y0), _, _, new in CLASSES:
        indices = ROTATION[:4] if new else [5] * 4
        pixels = [builder.pixel(index, x0, y0, 0, mode=mode) for index in indices]
        builder.event()
        builder.quad(mode, pixels)
        if new:
            for start in (4, 8, 4, 8):
                others = [builder.pixel(index, x0, y0, 0, mode=mode)
                          for index in ROTATION[start:start + 4]]
                builder.quad(mode, others)
        builder.event()
        measured.append(len(builder.packets))
        builder.quad(mode, pixels)
    builder.finish(folder)
    return builder.packets, measured


def trial_slice(folder, path, depth):
    """A copy of the slice with another default queue depth, for a trial build only."""
    with open(path) as handle:
        text = handle.read()
    text, found = re.subn(r"(parameter\s+int\s+PENDING_DEPTH\s*=\s*)\d+", r"\g<1>%d" % depth, text)
    if not found:
        print("FAIL: a probe was not found in the RTL: no PENDING_DEPTH parameter in " + path)
        sys.exit(1)
    copy = os.path.join(folder, "tmu_slice_depth%d.sv" % depth)
    with open(copy, "w") as handle:
        handle.write(text)
    return copy


def build(folder, jobs, sources, depth=None):
    with open(os.path.join(ROOT, "designs", "tmu_top.json")) as handle:
        design = json.load(handle)
    rtl = [os.path.join(sources, name) for name in design["files"]]
    if depth is not None:
        rtl = [trial_slice(folder, path, depth) if path.endswith("rtl/slice/tmu_slice.sv") else path for path in rtl]
    macros = sorted(glob.glob(os.path.join(sources, "rtl", "macros", "*.sv")))
    objects = os.path.join(folder, "obj" if depth is None else "obj_depth%d" % depth)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "--top-module", "tmu_latency_tb", "--Mdir", objects,
               "-o", "harness", "-j", str(jobs), *rtl, *macros, *HARNESS]
    done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    with open(objects + ".log", "w") as log:
        log.write(done.stdout + done.stderr)
    if done.returncode:
        errors = [line for line in (done.stdout + done.stderr).splitlines() if line.startswith("%Error")]
        missing = [line for line in errors if "tmu_latency_tb.sv" in line]
        if missing:
            print("FAIL: a probe was not found in the RTL: " + missing[0])
        else:
            print("FAIL: the harness does not build: " + (errors[0] if errors else "see " + objects + ".log"))
        sys.exit(1)
    return os.path.join(objects, "harness")


def simulate(program, folder, name, arguments):
    done = subprocess.run([program, *arguments], cwd=ROOT, capture_output=True, text=True, timeout=600)
    with open(os.path.join(folder, name + ".log"), "w") as log:
        log.write(done.stdout + done.stderr)
    probes = {}
    for line in done.stdout.splitlines():
        words = line.split()
        if words[:1] == ["PROBE"]:
            probes.setdefault(words[1], []).append([int(word) for word in words[2:]])
    if "timeout" in probes or "errors" not in probes:
        print("FAIL: the simulation did not finish (%s); see %s.log" % (" ".join(arguments), name))
        sys.exit(1)
    if probes["errors"][0][0]:
        print("FAIL: the bench reported %d errors (%s); see %s.log" % (probes["errors"][0][0], " ".join(arguments), name))
        sys.exit(1)
    return probes


def fill_delays(probes):
    """Staging read to bank write, paired in order within each slice."""
    reads = {s: [] for s in range(4)}
    writes = {s: [] for s in range(4)}
    for cycle, row in probes.get("stage", []):
        reads[row >> 4].append(cycle)
    for cycle, slice_index in probes.get("bank", []):
        writes[slice_index].append(cycle)
    delays = {}
    for s in range(4):
        if len(reads[s]) != len(writes[s]):
            print("FAIL: slice %d had %d staging reads but %d bank writes" % (s, len(reads[s]), len(writes[s])))
            sys.exit(1)
        delays[s] = [write - read for read, write in zip(reads[s], writes[s])]
    return delays


def report_occupancy(probes, quads, l2_latency, suffix):
    depth = probes["pending_depth"][0][0]
    cycles = probes["cycles"][0][0]
    print("Pending queue under the miss workload (%d quads, L2 latency %d cycles, depth %d): %d sampler cycles"
          % (quads, l2_latency, depth, cycles))
    for slice_index, peak, full, busy in probes["peak"]:
        print("  slice %d: peak %d of %d, full in %d and occupied in %d cycles" % (slice_index, peak, depth, full, busy))
    print("FIGURE pending_peak%s %d" % (suffix, max(entry[1] for entry in probes["peak"])))
    print("FIGURE miss_workload_cycles%s %d" % (suffix, cycles))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--one-line-target", type=int, default=12, help="one-line 2x2 and gather hits, sampler cycles")
    parser.add_argument("--all-target", type=int, default=18, help="every hit, sampler cycles")
    parser.add_argument("--fill-target", type=int, default=5, help="staging read to the bank write, sampler cycles")
    parser.add_argument("--l2-latency", type=int, default=40, help="L2 latency of the miss workload, sampler cycles")
    parser.add_argument("--build", default="build/tb/latency", help="folder for cases, harness and logs")
    parser.add_argument("--trial-depth", type=int, nargs="*", default=[4, 16],
                        help="pending-queue depths to try beside the design's own")
    parser.add_argument("--sources", default=ROOT, help="folder holding the RTL that designs/tmu_top.json names")
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    folder = os.path.join(ROOT, options.build)
    cases = os.path.join(folder, "cases")
    os.makedirs(cases, exist_ok=True)
    packets, measured = hit_case(cases)
    miss_quads = len(make_misses(cases).responses)
    sources = os.path.abspath(options.sources)
    program = build(folder, options.jobs, sources)
    failures = []

    # hit latency
    probes = simulate(program, folder, "hits", ["+test=latency", "+cases=" + cases, "+case=latency_hits"])
    pops = [entry[0] for entry in probes.get("pop", [])]
    rows = [cycle for cycle, _ in probes.get("rob", [])]
    quads = [number for number, packet in enumerate(packets) if packet >> 378 == 0]
    if len(pops) != len(packets) or len(rows) != len(quads):
        print("FAIL: %d packets left the request FIFO and %d rows were written, for %d packets and %d quads"
              % (len(pops), len(rows), len(packets), len(quads)))
        sys.exit(1)
    print("Hit latency, from the request FIFO's head register to the reorder buffer's row, in sampler cycles")
    for (name, _, _, lines, passes, _), number in zip(CLASSES, measured):
        latency = rows[quads.index(number)] - pops[number]
        specified = 12 + (lines - 1) + (passes - 1)
        target = min(options.all_target, options.one_line_target if lines == 1 and passes == 1 else specified)
        verdict = "ok" if latency <= target else "MISSED"
        print("FIGURE hit_latency_%s %d" % (name, latency))
        print("  %-18s %2d cycles, target %d (%s)" % (name, latency, target, verdict))
        if latency > target:
            failures.append("%s hit takes %d cycles, target %d" % (name, latency, target))
    hit_fills = fill_delays(probes)

    # queue occupancy and fills under misses, at the design's depth and at trial depths
    miss_run = ["+test=latency", "+cases=" + cases, "+case=misses", "+latency=%d" % options.l2_latency]
    probes = simulate(program, folder, "misses", miss_run)
    miss_fills = fill_delays(probes)
    report_occupancy(probes, miss_quads, options.l2_latency, "")
    for depth in options.trial_depth:
        trial = build(folder, options.jobs, sources, depth)
        report_occupancy(simulate(trial, folder, "misses_depth%d" % depth, miss_run), miss_quads, options.l2_latency,
                         "_depth%d" % depth)

    print("Staging read to bank write, in sampler cycles")
    worst = 0
    for s in range(4):
        delays = hit_fills[s] + miss_fills[s]
        if not delays:
            failures.append("slice %d received no fill" % s)
            continue
        print("FIGURE fill_latency_slice%d %d" % (s, max(delays)))
        print("  slice %d: %d fills, %d to %d cycles" % (s, len(delays), min(delays), max(delays)))
        worst = max(worst, max(delays))
    print("FIGURE fill_latency %d" % worst)
    if worst > options.fill_target:
        failures.append("a fill takes %d cycles from the staging read, target %d" % (worst, options.fill_target))

    for failure in failures:
        print("FAIL: " + failure)
    print("LATENCY %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
