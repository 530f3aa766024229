#!/usr/bin/env python3
"""Figures for the targets that signoff does not measure: SLVT share, slice utilization, channels, latency."""

import argparse
import os
import re
import subprocess
import sys

from scan_shift import latest_database, run

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
SLICE_INSTANCES = len(SLICES)
SLVT_LIMIT = 35.0
CHANNEL_LIMIT = 12.0

# Cells by flavour without taps, fill and decap, the area they and the macros take, the core,
# and the slice boxes of a top
DATABASE_FIGURES = r"""
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set counts [dict create L 0 R 0 SL 0 other 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] == "tmu_slice"} {
      set box [$inst getBBox]
      puts [format "slice %s %.3f %.3f %.3f %.3f" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
        [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }
    continue
  }
  set type [$master getType]
  if {$type == "CORE_SPACER"} {
    continue
  }
  if {$type == "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts other
  }
}
set core [$block getCoreArea]
puts [format "core %.3f" [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]]
puts [format "area %.3f %.3f %.3f" $cell_area $tap_area $macro_area]
puts "cells [dict get $counts L] [dict get $counts R] [dict get $counts SL] [dict get $counts other]"
"""


def database_figures(path, log):
    """Cell counts by flavour, areas, core and slice boxes of one database."""
    script = os.path.join(os.path.dirname(log), "database_figures.tcl")
    with open(script, "w") as handle:
        handle.write(DATABASE_FIGURES)
    output = run(["openroad", "-no_init", "-exit", script], log, 1800, {"DATABASE": path})
    figures = {"slices": {}}
    for line in output.splitlines():
        fields = line.split()
        if fields and fields[0] == "slice":
            figures["slices"][fields[1]] = [float(value) for value in fields[2:6]]
        elif fields and fields[0] == "core":
            figures["core"] = float(fields[1])
        elif fields and fields[0] == "area":
            figures["cell_area"], figures["tap_area"], figures["macro_area"] = (float(value) for value in fields[1:4])
        elif fields and fields[0] == "cells":
            figures["cells"] = dict(zip(("L", "R", "SL", "other"), (int(value) for value in fields[1:5])))
    if not {"core", "cell_area", "cells"} <= set(figures):
        sys.exit("FAIL: the database figures of %s could not be read, see %s" % (path, log))
    return figures


def slvt_line(name, cells):
    total = sum(cells.values())
    share = 100.0 * cells["SL"] / total if total else float("nan")
    verdict = "ok" if share <= SLVT_LIMIT else "OVER"
    return share, "%-26s %6d cells, %5d SLVT, %4.1f%% (limit %g%%, %s)" % (name, total, cells["SL"], share,
                                                                        SLVT_LIMIT, verdict)


def latency_figures(options):
    """The latency script's figures, from a run made now or from its saved output."""
    if options.latency_log:
        with open(options.latency_log) as handle:
            output = handle.read()
        source = options.latency_log
    else:
        log = os.path.join(options.build, "latency.log")
        command = ["python3", "scripts/latency.py", "--jobs", "4", "--build", os.path.join(options.build, "latency"),
                   "--trial-depth"]
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
        with open(log) as handle:
            output = handle.read()
        source = "scripts/latency.py, run now (exit %d)" % result.returncode
    figures = re.findall(r"^FIGURE (\S+) (\S+)$", output, re.MULTILINE)
    verdict = re.findall(r"^LATENCY (PASS|FAIL)$", output, re.MULTILINE)
    return source, figures, verdict[-1] if verdict else "gave no verdict"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--latency-log", help="saved output of scripts/latency.py, instead of running it")
    parser.add_argument("--slice-start", type=float, default=50.0,
                        help="highest starting utilization of the slice, percent (floorplan B allows 56)")
    parser.add_argument("--build", default="build/figures", help="folder for logs")
    options = parser.parse_args()
    options.build = os.path.join(ROOT, options.build)
    os.makedirs(options.build, exist_ok=True)
    failures = []

    commit = subprocess.run(["git", "describe", "--always", "--dirty"], cwd=ROOT, capture_output=True,
                            text=True).stdout.strip()
    print("Figures of commit %s" % (commit or "unknown"))

    # databases: the slice's latest and its floorplan, the top's latest
    slice_path, slice_stage = latest_database("tmu_slice")
    top_path, top_stage = latest_database("tmu_top")
    start_path = os.path.join(ROOT, "build", "tmu_slice", "floorplan.odb")
    figures = {}
    for name, path in (("slice", slice_path), ("slice_start", start_path), ("top", top_path)):
        if not os.path.exists(path):
            sys.exit("FAIL: %s is missing" % path)
        figures[name] = database_figures(path, os.path.join(options.build, name + ".log"))
        print("%-12s %s" % (name, os.path.relpath(path, ROOT)))
    if slice_stage != "final" or top_stage != "final":
        print("NOTE: no final database at every level; the slice's figures are from its %s stage and the top's "
              "from its %s stage" % (slice_stage, top_stage))

    # SLVT share at each level and of the whole design, the slice counted four times
    print("\nSLVT share of cells (taps, fill and decap left out)")
    whole = {key: figures["top"]["cells"][key] + SLICE_INSTANCES * figures["slice"]["cells"][key]
             for key in figures["top"]["cells"]}
    for name, cells in (("tmu_slice", figures["slice"]["cells"]), ("tmu_top, own cells", figures["top"]["cells"]),
                        ("design, four slices", whole)):
        share, line = slvt_line(name, cells)
        print("  " + line)
        if not share <= SLVT_LIMIT:
            failures.append("SLVT share %s %.1f%%" % (name, share))
        if cells["other"]:
            failures.append("%s has %d cells of no known flavour" % (name, cells["other"]))

    # Slice utilization: cells and macros over the core, the plan's basis, and with the taps
    # that the floorplan check counts too. The four instances share it.
    print("\nSlice utilization of the core")
    for name, stage in (("slice_start", "floorplan"), ("slice", slice_stage)):
        entry = figures[name]
        utilization = 100.0 * (entry["cell_area"] + entry["macro_area"]) / entry["core"]
        with_taps = 100.0 * (entry["cell_area"] + entry["tap_area"] + entry["macro_area"]) / entry["core"]
        print("  %-10s %5.1f%%, %5.1f%% with taps, of %.0f um2" % (stage, utilization, with_taps, entry["core"]))
        if stage == "floorplan" and round(utilization, 1) > options.slice_start:
            failures.append("slice starts at %.1f%%, over %g%%" % (utilization, options.slice_start))

    # channels between the slices, from their boxes at the top
    print("\nChannels between the slices (limit %g um)" % CHANNEL_LIMIT)
    boxes = figures["top"]["slices"]
    if sorted(boxes) != SLICES:
        failures.append("slices found at the top: %s" % sorted(boxes))
    else:
        for west, east, axis in (("u_slice0", "u_slice1", 0), ("u_slice2", "u_slice3", 0), ("u_slice0", "u_slice2", 1),
                                 ("u_slice1", "u_slice3", 1)):
            width = boxes[east][axis] - boxes[west][axis + 2]
            print("  %s to %s: %.3f um" % (west, east, width))
            if not 0 < width <= CHANNEL_LIMIT:
                failures.append("channel %s to %s is %.3f um" % (west, east, width))

    # latency
    source, latency, verdict = latency_figures(options)
    print("\nLatency in sampler cycles, from %s: %s" % (source, verdict))
    for name, value in latency:
        print("  %-28s %s" % (name, value))
    if verdict != "PASS" or not latency:
        failures.append("the latency script %s" % ("gave no figures" if not latency else "reported " + verdict))

    for failure in failures:
        print("FAIL: " + failure)
    print("FIGURES %s" % ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
