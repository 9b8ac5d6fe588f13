#!/usr/bin/env python3
"""Hold a placed database and the flow's settings to the plan's floorplan and scan targets.

The facts come from flow/floorplan_report.tcl (JSON). Exits with 1 and one
line for each miss.
"""

import argparse
import fnmatch
import json
import re
import sys

# the plan's targets for each level
TARGETS = {
    "flt_lane": {
        "utilization_pct": 46.0,
        "top_routing_layer": "M6",
        "top_supply_layer": "M6",
        "macros": {"fakeram_256x128": 4, "fakeram7_64x256": 2},
        "reserved_m6_every": 3,
        "pin_sides": [
            ("south", ["in_*", "scan_*", "test_mode", "core_clk", "rst_n"]),
            ("east", ["vrd_*", "rdb_*", "cfg_*", "now*", "default_verdict*", "lane_id*"]),
            ("west", ["upd_*", "evt_*"]),
        ],
    },
    "sta_stats": {
        "utilization_pct": 52.0,
        "top_routing_layer": "M6",
        "top_supply_layer": "M6",
        "macros": {"fakeram_256x64": 9},
        "reserved_m6_every": 0,
        "pin_sides": [
            ("south", ["core_clk"]),
            ("east", ["*"]),
        ],
    },
    "ifw_top": {
        "utilization_pct": None,
        "top_routing_layer": "M7",
        "top_supply_layer": "M9",
        "macros": {"flt_lane": 4, "sta_stats": 1},
        "reserved_m6_every": 0,
        "pin_sides": [
            ("west", ["ing*"]),
            ("east", ["vrd_*"]),
            ("north", ["ahb_*", "irq", "hclk"]),
            ("south", ["core_clk"]),
        ],
    },
}

ORIENTATIONS = {"R0", "MY"}
MAX_CHANNEL = 12.0
MAX_SLVT_PCT = 25.0
TOLERANCE = 0.0005


def read_settings(path):
    settings = {}
    for line in open(path):
        match = re.match(r"^\s*([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def side_of(box, die):
    x0, y0, x1, y1 = box
    sides = []
    if abs(x0 - die[0]) < TOLERANCE:
        sides.append("west")
    if abs(x1 - die[2]) < TOLERANCE:
        sides.append("east")
    if abs(y0 - die[1]) < TOLERANCE:
        sides.append("south")
    if abs(y1 - die[3]) < TOLERANCE:
        sides.append("north")
    return sides


def on_grid(value, pitch):
    steps = value / pitch
    return abs(steps - round(steps)) < 1e-6 * max(1.0, abs(steps))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("facts", help="JSON from flow/floorplan_report.tcl")
    parser.add_argument("--settings", required=True, help="the level's flow settings (flow/levels/LEVEL.mk)")
    args = parser.parse_args()

    facts = json.load(open(args.facts))
    settings = read_settings(args.settings)
    level = facts["design"]
    misses = []
    if level not in TARGETS:
        sys.exit(f"check_floorplan: no targets for design {level}")
    target = TARGETS[level]
    if settings.get("DESIGN_TOP") != level:
        misses.append(f"settings are for {settings.get('DESIGN_TOP')}, the database holds {level}")

    die = facts["die"]
    core = facts["core"]
    layers = facts["routing_layers"]

    # start utilization: synthesized cells of the floorplan over the core less the macros
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    free_area = core_area - facts["macro_area"]
    utilization = 100.0 * facts["netlist_cell_area"] / free_area
    if target["utilization_pct"] is not None:
        if abs(utilization - target["utilization_pct"]) > 1.0:
            misses.append(f"start utilization {utilization:.2f}% is not within a point of "
                          f"{target['utilization_pct']}%")
        if abs(float(settings.get("CORE_UTILIZATION", "nan")) * 100 - target["utilization_pct"]) > 0.01:
            misses.append(f"flow setting CORE_UTILIZATION {settings.get('CORE_UTILIZATION')} is not "
                          f"the plan's {target['utilization_pct']}%")

    # macros
    halo = float(settings.get("MACRO_HALO", "nan"))
    counts = {}
    for macro in facts["macros"]:
        name = macro["name"]
        counts[macro["master"]] = counts.get(macro["master"], 0) + 1
        x0, y0, x1, y1 = macro["box"]
        if macro["orient"] not in ORIENTATIONS:
            misses.append(f"macro {name} has orientation {macro['orient']}, not N or MY")
        if macro["status"] not in ("FIRM", "LOCKED", "COVER"):
            misses.append(f"macro {name} is {macro['status']}, not fixed")
        if x0 < core[0] - TOLERANCE or y0 < core[1] - TOLERANCE or x1 > core[2] + TOLERANCE or y1 > core[3] + TOLERANCE:
            misses.append(f"macro {name} at {macro['box']} is not inside the core {core}")
        if level != "ifw_top" and not (on_grid(x0, 0.054) and on_grid(y0, 0.048)):
            misses.append(f"macro {name} at ({x0}, {y0}) is off the site (0.054) and M4 (0.048) grid")
        if macro["row_clearance"] < halo - TOLERANCE:
            misses.append(f"macro {name} has a placement row {macro['row_clearance']:.3f} um away, "
                          f"inside its {halo} um keep-out")
    for index, first in enumerate(facts["macros"]):
        for second in facts["macros"][index + 1:]:
            a, b = first["box"], second["box"]
            if a[0] < b[2] - TOLERANCE and b[0] < a[2] - TOLERANCE and a[1] < b[3] - TOLERANCE and b[1] < a[3] - TOLERANCE:
                misses.append(f"macros {first['name']} and {second['name']} overlap")
    if counts != target["macros"]:
        misses.append(f"macros {counts}, the plan has {target['macros']}")

    # plain channels between neighbouring partitions
    if level == "ifw_top":
        boxes = sorted(macro["box"] for macro in facts["macros"])
        for left, right in zip(boxes, boxes[1:]):
            channel = right[0] - left[2]
            if channel > MAX_CHANNEL + TOLERANCE:
                misses.append(f"channel of {channel:.3f} um at x {left[2]}, wider than {MAX_CHANNEL} um")

    # threshold flavours
    flavours = facts["cells_by_flavour"]
    total = sum(flavours.values())
    if total == 0:
        misses.append("no standard cells counted by flavour")
    elif 100.0 * flavours.get("SL", 0) / total > MAX_SLVT_PCT:
        misses.append(f"SLVT on {100.0 * flavours['SL'] / total:.1f}% of the cells, over {MAX_SLVT_PCT}%")

    # pins: side and layer
    top_layer = target["top_routing_layer"]
    top_index = layers.index(top_layer)
    signal_pins = [pin for pin in facts["pins"] if pin["use"] not in ("POWER", "GROUND")]
    for pin in signal_pins:
        name = pin["name"]
        sides = side_of(pin["box"], die)
        wanted = next((side for side, patterns in target["pin_sides"]
                       if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
        if not sides:
            misses.append(f"pin {name} at {pin['box']} is not on the die edge")
        elif wanted and wanted not in sides:
            misses.append(f"pin {name} is on the {'/'.join(sides)} edge, the plan puts it on the {wanted} edge")
        if layers.index(pin["layer"]) > top_index:
            misses.append(f"pin {name} is on {pin['layer']}, above {top_layer}")
    if not signal_pins:
        misses.append("the database has no signal pins")

    # routing and supply layers
    if settings.get("TOP_ROUTING_LAYER") != top_layer:
        misses.append(f"flow setting TOP_ROUTING_LAYER {settings.get('TOP_ROUTING_LAYER')} is not {top_layer}")
    supply_index = layers.index(target["top_supply_layer"])
    for layer in facts["supply_layers"]:
        if layers.index(layer) > supply_index:
            misses.append(f"supply wires on {layer}, above {target['top_supply_layer']}")
    for layer in facts["obstruction_layers"]:
        if layers.index(layer) > top_index:
            misses.append(f"routing obstruction on {layer}, above {top_layer}")
    if sorted(facts["supply_nets"]) != ["VDD", "VSS"]:
        misses.append(f"supply nets {facts['supply_nets']}, not VDD and VSS")

    # M6 tracks left to the top
    every = target["reserved_m6_every"]
    if every:
        if int(settings.get("RESERVED_M6_EVERY", "0")) != every:
            misses.append(f"flow setting RESERVED_M6_EVERY is not {every}")
        tracks = facts["m6_tracks"]
        reserved = [track for index, track in enumerate(tracks) if index % every == 0]
        blocked = sorted(facts["m6_obstruction_tracks"])
        if len(blocked) != len(reserved) or any(abs(a - b) > TOLERANCE for a, b in zip(blocked, reserved)):
            misses.append(f"{len(blocked)} M6 tracks are obstructed, the plan reserves every {every}rd "
                          f"of {len(tracks)} ({len(reserved)})")
        for low, high in facts["m6_supply_spans"]:
            taken = [track for track in reserved if low - TOLERANCE < track < high + TOLERANCE]
            if taken:
                misses.append(f"M6 supply strap {low}-{high} sits on reserved track {taken[0]}")
            if high - low > 0.032 + TOLERANCE:
                misses.append(f"M6 supply strap {low}-{high} is wider than the minimum 0.032 um")

    # scan
    if facts["scan_flops"] == 0:
        misses.append("no scan flops")
    for name in facts["other_flops"][:10]:
        misses.append(f"flop {name} is not a mux-D scan flop (SDFH)")
    for name in facts["scan_enable_elsewhere"][:10]:
        misses.append(f"scan flop {name} has SE from elsewhere than scan_en")
    if len(facts["other_flops"]) > 10 or len(facts["scan_enable_elsewhere"]) > 10:
        misses.append(f"{len(facts['other_flops'])} flops without scan and "
                      f"{len(facts['scan_enable_elsewhere'])} scan flops off scan_en in all")

    print(f"{level}: start utilization {utilization:.2f}%, with taps and repair "
          f"{100.0 * facts['cell_area'] / free_area:.2f}%, {len(facts['macros'])} macros, "
          f"{len(signal_pins)} pins, {facts['scan_flops']} scan flops, "
          f"cells by flavour {flavours} ({facts['database']})")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("check_floorplan: pass")


if __name__ == "__main__":
    main()
