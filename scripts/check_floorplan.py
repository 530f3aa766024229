#!/usr/bin/env python3
"""Hold a placed level and its flow settings to the floorplan and scan targets."""
import argparse
import json
import os
import sys
import tkinter

SPEC = {
    "tmu_slice": {"route_layer": "M6", "supply_layer": "M6", "chains": range(0, 10), "macro_orient": "R0"},
    "tmu_top": {"route_layer": "M7", "supply_layer": "M9", "chains": range(40, 56), "macro_orient": "R0"},
}
# Top SRAMs by instance, mirrored where their pins must face east
SRAM_ORIENT = {
    "u_front.u_collector.u_rob_ram.u_ram": "MY",
    "u_front.u_descriptor_cache.u_descriptor_ram.u_ram": "MY",
    "u_l2_side.u_staging.u_staging_low.u_ram": "R0",
    "u_l2_side.u_staging.u_staging_high.u_ram": "R0",
}
# Starting utilization of the slice by floorplan, cells and macros over the core, in percent.
# A slice more than a point under its figure is oversized, so that fails too.
SLICE_UTILIZATION = {"A": 50.0, "B": 56.0}
SLICE_UTILIZATION_SPAN = 1.0
CHAIN_LIMIT = 1000
PIN_FLOOR = 0.12
CHANNEL_LIMIT = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
EPSILON = 0.01


def read_settings(path, build_dir):
    """The flow's settings, read by a Tcl interpreter as the flow reads them."""
    interpreter = tkinter.Tcl()
    interpreter.eval("set ::env(FLOW_HOME) {%s}" % os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    interpreter.eval("set ::env(BUILD_DIR) {%s}" % build_dir)
    interpreter.eval("source flow/platform.tcl")
    interpreter.eval("source {%s}" % path)
    return interpreter


def setting(interpreter, name):
    return interpreter.eval("set %s" % name)


def setting_list(interpreter, name):
    return interpreter.splitlist(setting(interpreter, name))


def polygon_area(points):
    area = 0.0
    for index, (x0, y0) in enumerate(points):
        x1, y1 = points[(index + 1) % len(points)]
        area += x0 * y1 - x1 * y0
    return abs(area) / 2


def inset(points, margin):
    """A rectilinear outline moved inward by a margin on every edge."""
    if polygon_area(points) <= 0:
        return points
    clockwise = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1])) < 0
    count = len(points)
    lines = []
    for index in range(count):
        (x0, y0), (x1, y1) = points[index], points[(index + 1) % count]
        dx, dy = x1 - x0, y1 - y0
        length = abs(dx) + abs(dy)
        normal = (-dy / length, dx / length) if not clockwise else (dy / length, -dx / length)
        lines.append(((x0 + normal[0] * margin, y0 + normal[1] * margin), (dx, dy)))
    result = []
    for index in range(count):
        (px, py), (dx, dy) = lines[index - 1]
        (qx, qy), (ex, ey) = lines[index]
        result.append((qx, py) if dx != 0 else (px, qy))
    return result


def pin_side(box, die):
    x0, y0, x1, y1 = box
    if abs(x0 - die[0]) < EPSILON:
        return "west"
    if abs(y0 - die[1]) < EPSILON:
        return "south"
    if abs(x1 - die[2]) < EPSILON:
        return "east"
    if abs(y1 - die[3]) < EPSILON:
        return "north"
    return "inner"


def interface_side(design, name):
    if design == "tmu_slice":
        return "south"
    if name.startswith("shd_") or name == "clk_shd":
        return "west"
    if name.startswith("l2_") or name == "clk_smp":
        return "east"
    return "south"


def check(design, settings_path, layout_path, floorplan):
    failures = []
    spec = SPEC[design]
    settings = read_settings(settings_path, os.path.dirname(layout_path))
    with open(layout_path) as handle:
        layout = json.load(handle)

    # Utilization of the core by cells, taps and macros. The slice's target is its starting
    # figure, from the floorplan's own report beside the layout report.
    margin = float(setting(settings, "core_margin"))
    outline = [tuple(point) for point in layout["outline"]]
    core_area = polygon_area(inset(outline, margin))
    basis = setting(settings, "utilization_basis")
    if design == "tmu_slice":
        with open(os.path.join(os.path.dirname(layout_path), "start.json")) as handle:
            start = json.load(handle)
        if start["stage"] != "floorplan" or start["macro_area_um2"] != layout["macro_area_um2"]:
            failures.append(f"start report of stage {start['stage']}, macros {start['macro_area_um2']} um2")
        placed = 100 * (layout["cell_area_um2"] + layout["macro_area_um2"]) / core_area
        print(f"utilization {placed:.2f}% at the {layout['stage']} stage")
        layout = dict(layout, cell_area_um2=start["cell_area_um2"])
    if basis == "core":
        utilization = 100 * (layout["cell_area_um2"] + layout["macro_area_um2"]) / core_area
    elif basis == "free":
        utilization = 100 * layout["cell_area_um2"] / (core_area - layout["macro_area_um2"])
    else:
        raise ValueError(f"utilization_basis {basis}")
    if design == "tmu_slice":
        if basis != "core":
            failures.append(f"utilization_basis {basis}, the slice's target counts over the core")
        high = SLICE_UTILIZATION[floorplan]
        low = high - SLICE_UTILIZATION_SPAN
    else:
        low, high = (float(value) for value in setting_list(settings, "target_utilization_pct"))
    label = "starting utilization" if design == "tmu_slice" else "utilization"
    print(f"{label} {utilization:.2f}% ({basis}, core {core_area:.0f} um2, floorplan {floorplan}, "
          f"range {low:g} to {high:g})")
    if not low <= utilization <= high:
        failures.append(f"utilization {utilization:.2f}% outside {low:g} to {high:g}")

    # Keep-outs and macro orientation, as placed and as set
    halo = float(setting(settings, "macro_halo"))
    if halo <= 0:
        failures.append(f"macro halo {halo} um in the settings")
    if layout["halo_rows"]:
        failures.append(f"{layout['halo_rows']} rows reach into a macro keep-out")
    # Global placement is not legal yet, so cells over a keep-out count only once placed
    if layout["stage"] == "placed" and layout["halo_intrusions"]:
        failures.append(f"{layout['halo_intrusions']} cells inside a macro keep-out")
    elif layout["stage"] not in ("placed", "global"):
        failures.append(f"layout report of stage {layout['stage']}")
    orient_settings = ["bank_orient", "tag_orient"] if design == "tmu_slice" else ["slice_orient"]
    for name in orient_settings:
        value = setting(settings, name)
        if value != spec["macro_orient"]:
            failures.append(f"setting {name} is {value}, the floorplan needs {spec['macro_orient']}")
    planned = {}
    if design == "tmu_top":
        places = settings.splitlist(setting(settings, "sram_places"))
        for name, place in zip(places[0::2], places[1::2]):
            orient = settings.splitlist(place)[2]
            planned[name] = orient
            if orient != SRAM_ORIENT.get(name):
                failures.append(f"setting for {name} is {orient}, the floorplan needs {SRAM_ORIENT.get(name)}")
        if sorted(planned) != sorted(SRAM_ORIENT):
            failures.append(f"SRAMs in the settings: {sorted(planned)}")
    for macro in layout["macros"]:
        needed = SRAM_ORIENT.get(macro["name"], spec["macro_orient"]) if design == "tmu_top" else spec["macro_orient"]
        if macro["orient"] != needed:
            failures.append(f"macro {macro['name']} placed {macro['orient']}, the floorplan needs {needed}")
    print(f"macros {len(layout['macros'])}, keep-out {halo:g} um, rows in it {layout['halo_rows']}, "
          f"cells over it {layout['halo_intrusions']} (at the {layout['stage']} stage)")

    # Slices in a 2x2 grid with narrow channels
    if design == "tmu_top":
        slices = {macro["name"]: macro["box"] for macro in layout["macros"] if macro["master"] == "tmu_slice"}
        if sorted(slices) != ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]:
            failures.append(f"slices found: {sorted(slices)}")
        else:
            pairs = [("u_slice0", "u_slice1", 0), ("u_slice2", "u_slice3", 0), ("u_slice0", "u_slice2", 1),
                     ("u_slice1", "u_slice3", 1)]
            for west, east, axis in pairs:
                channel = slices[east][axis] - slices[west][axis + 2]
                print(f"channel {west} to {east}: {channel:.2f} um")
                if not 0 < channel <= CHANNEL_LIMIT:
                    failures.append(f"channel {west} to {east} is {channel:.2f} um")

    # Partitions inside their fences, and no logic but repeaters in the channels
    if design == "tmu_top":
        partitions_path = os.path.join(os.path.dirname(layout_path), "partitions.json")
        with open(partitions_path) as handle:
            partitions = json.load(handle)
        if setting(settings, "place_fences") != "1":
            failures.append("fences are off in the settings")
        for module, figures in sorted(partitions["fences"].items()):
            print(f"fence {module}: {figures['cells']} cells, {figures['outside']} outside")
            if figures["outside"]:
                failures.append(f"{figures['outside']} cells of {module} outside its fence")
        logic = partitions["channel_logic"]
        print(f"channels: {partitions['channel_repeaters']} repeaters, {len(logic)} other cells")
        if logic:
            failures.append(f"{len(logic)} cells other than repeaters in the channels, such as {logic[0]}")

    # Nothing in the notch
    if layout.get("notch_shapes", 0):
        failures.append(f"{layout['notch_shapes']} cells or supply shapes in the notch")

    # Pins on their interface's edge, none below the floor on the east and west edges
    die = layout["die"]
    floor = PIN_FLOOR * (die[3] - die[1])
    notch_floor = float(setting(settings, "notch_y")) if design == "tmu_top" else die[3]
    misplaced = 0
    for pin in layout["pins"]:
        side = pin_side(pin["box"], die)
        wanted = interface_side(design, pin["name"])
        if side != wanted:
            failures.append(f"pin {pin['name']} on the {side} edge, wanted {wanted}")
            misplaced += 1
        if side in ("east", "west") and pin["box"][1] < floor:
            failures.append(f"pin {pin['name']} at y {pin['box'][1]:.2f} below {floor:.2f}")
            misplaced += 1
        if side == "east" and pin["box"][3] > notch_floor:
            failures.append(f"pin {pin['name']} beside the notch")
            misplaced += 1
    print(f"pins {len(layout['pins'])}, misplaced {misplaced}")

    # Scan chains: count, length, one domain, ending on their own output
    chains = {chain["index"]: chain for chain in layout["chains"] if chain["index"] in spec["chains"]}
    if sorted(chains) != list(spec["chains"]):
        failures.append(f"chains {sorted(chains)}, wanted {list(spec['chains'])}")
    limit = int(setting(settings, "scan_max_length"))
    if limit > CHAIN_LIMIT:
        failures.append(f"setting scan_max_length {limit} over {CHAIN_LIMIT}")
    for index, chain in sorted(chains.items()):
        if not 0 < chain["length"] <= min(limit, CHAIN_LIMIT):
            failures.append(f"chain {index} holds {chain['length']} flops")
        if len(chain["domains"]) != 1:
            failures.append(f"chain {index} clock domains {chain['domains']}")
        if chain["out"] != f"scan_out[{index}]":
            failures.append(f"chain {index} ends on '{chain['out']}'")
        if "sync" in chain["last"] and "stage1" in chain["last"]:
            failures.append(f"chain {index} ends on a synchronizer's first stage {chain['last']}")
    lengths = [chain["length"] for _, chain in sorted(chains.items())]
    print(f"chains {len(chains)}, lengths {lengths}")

    # Routing and supply layers
    route_layer = setting(settings, "max_route_layer")
    if route_layer != spec["route_layer"] or layout["route_layers"][1] != spec["route_layer"]:
        failures.append(f"signal routing up to {route_layer}, wanted {spec['route_layer']}")
    supply_top = max(layout["supply_layers"], key=LAYER_ORDER.index) if layout["supply_layers"] else "none"
    if supply_top != spec["supply_layer"]:
        failures.append(f"supply straps up to {supply_top}, wanted {spec['supply_layer']}")
    print(f"routing up to {route_layer}, supply up to {supply_top}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", choices=sorted(SPEC))
    parser.add_argument("--settings", help="flow settings (default flow/DESIGN/config.tcl)")
    parser.add_argument("--layout", help="layout report (default build/DESIGN/layout.json)")
    parser.add_argument("--floorplan", choices=sorted(SLICE_UTILIZATION), default="A")
    arguments = parser.parse_args()
    settings = arguments.settings or f"flow/{arguments.design}/config.tcl"
    layout = arguments.layout or f"build/{arguments.design}/layout.json"
    for path in (settings, layout):
        if not os.path.exists(path):
            print(f"FAIL {arguments.design}: {path} is missing")
            return 2
    try:
        failures = check(arguments.design, settings, layout, arguments.floorplan)
    except (KeyError, ValueError, OSError, tkinter.TclError) as error:
        print(f"FAIL {arguments.design}: a report or setting could not be read ({error})")
        return 2
    for failure in failures:
        print(f"violation: {failure}")
    print(f"{'FAIL' if failures else 'PASS'} {arguments.design}: {len(failures)} violations")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
