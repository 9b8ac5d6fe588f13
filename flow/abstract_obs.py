#!/usr/bin/env python3
"""Rewrite the routing obstructions of a partition's abstract for the top."""

# The abstract as written holds every wire, via landing and pin shape of the
# partition as a rectangle of its own. Global routing merges all of a
# block's obstructions on a layer into their bounding box and widens it by
# the layer's largest spacing, so the lanes' M6, with the spine's reserved
# tracks between their wires, counted as blocked whole: in run full-1 most
# gcells over lanes 1 and 2 had no M6 capacity left. Here the layers that
# the partition owns are blocked whole. For a partition with reserved M6
# tracks, M6 leaves the abstract and goes to a list of blockages that the
# top places as routing obstructions of its own, which global routing takes
# one by one: a wire-wide rectangle on each of the partition's own tracks
# across the core, and the shapes in the margins between the die edge and
# the core, where the pins are, as they were. A partition without reserved
# tracks keeps M6 in the abstract, blocked whole but for its margins.
#
# A shape in a margin that touches a signal pin on the same layer is that
# pin's own metal (the via landing that joins the pin from inside), so it
# joins the pin's port rather than the obstructions. As an obstruction it
# stood 0.043 um from the pin's inner end, inside the end-of-line keep-out
# of every top wire that ended on the pin: the top's route-5 kept 204 such
# violations at the lanes' east-edge M6 pins to the router's end.

import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--out", required=True)
    parser.add_argument("--blockages", help="file for the track layer's blockages, with --every above 0")
    parser.add_argument("--margin", type=float, required=True, help="die edge to core, um")
    parser.add_argument("--owned", nargs="+", default=["M1", "M2", "M3", "M4"], help="layers blocked whole")
    parser.add_argument("--pin-layer", default="M5",
                        help="blocked whole but for its shapes in the north and south margins")
    parser.add_argument("--track-layer", default="M6")
    parser.add_argument("--first-track", type=float, required=True, help="first track of the track layer, um")
    parser.add_argument("--pitch", type=float, required=True)
    parser.add_argument("--width", type=float, required=True, help="wire width of the track layer, um")
    parser.add_argument("--tracks", type=int, required=True)
    parser.add_argument("--every", type=int, required=True, help="every n-th track, from the first, is open; 0 for none")
    return parser.parse_args()


def fmt(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def clip(rect, box):
    x1, y1, x2, y2 = rect
    bx1, by1, bx2, by2 = box
    clipped = (max(x1, bx1), max(y1, by1), min(x2, bx2), min(y2, by2))
    if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
        return None
    return clipped


def touches(rect, other):
    return (rect[0] <= other[2] and other[0] <= rect[2] and
            rect[1] <= other[3] and other[1] <= rect[3])


def signal_pins(text):
    """Signal pins' rectangles by layer: {layer: [(rect, pin name)]}."""
    found = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for port in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", pin.group(2)):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", port.group(2)):
                found.setdefault(port.group(1), []).append((tuple(float(v) for v in rect), pin.group(1)))
    return found


def join_pins(text, joined):
    """Add the rectangles in joined ({(pin, layer): [rect]}) to the pins' ports."""
    for (name, layer), rects in joined.items():
        pin = re.search(r"^  PIN " + re.escape(name) + r"\n(.*?)^  END " + re.escape(name) + r"\n",
                        text, re.M | re.S)
        port = re.search(r"LAYER " + re.escape(layer) + r" ;\n((?:\s+RECT .*\n)+)", pin.group(1))
        if not port:
            sys.exit(f"abstract_obs: pin {name} has no {layer} port")
        at = pin.start(1) + port.end()
        added = "".join(f"        RECT  {' '.join(fmt(value) for value in rect)} ;\n" for rect in rects)
        text = text[:at] + added + text[at:]
    return text


def main():
    args = arguments()
    if args.every and not args.blockages:
        sys.exit("abstract_obs: reserved tracks need --blockages")
    text = open(args.lef).read()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    obs = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not size or not obs:
        sys.exit(f"abstract_obs: no SIZE or OBS section in {args.lef}")
    width, height = float(size.group(1)), float(size.group(2))
    margin = args.margin

    # the shapes as written, by layer
    shapes = {}
    layer = None
    for line in obs.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            shapes.setdefault(layer, [])
        elif words[0] == "RECT":
            shapes[layer].append(tuple(float(word) for word in words[1:5]))
        else:
            sys.exit(f"abstract_obs: unexpected line in OBS: {line.strip()}")
    if args.track_layer not in shapes:
        sys.exit(f"abstract_obs: no {args.track_layer} shapes in {args.lef}")

    # supply pins on the track layer, whose tracks stay out of the blockages
    pin_tracks = set()
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if not re.search(r"USE (POWER|GROUND)", pin.group(2)):
            continue
        for port in re.finditer(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", pin.group(2)):
            if port.group(1) != args.track_layer:
                continue
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", port.group(2)):
                middle = (float(rect[1]) + float(rect[3])) / 2
                pin_tracks.add(round((middle - args.first_track) / args.pitch))

    core = (margin, margin, width - margin, height - margin)
    north_south = [(0, 0, width, margin), (0, height - margin, width, height)]
    east_west = [(0, 0, margin, height), (width - margin, 0, width, height)]

    pins = signal_pins(text)
    joined = {}

    def kept(rects, boxes, layer):
        parts = [part for rect in rects for box in boxes for part in [clip(rect, box)] if part]
        left = []
        for part in parts:
            owners = {name for rect, name in pins.get(layer, []) if touches(part, rect)}
            if len(owners) > 1:
                sys.exit(f"abstract_obs: {layer} shape {part} touches pins {sorted(owners)}")
            if owners:
                joined.setdefault((owners.pop(), layer), []).append(part)
            else:
                left.append(part)
        return left

    rows = [(name, [(0.0, 0.0, width, height)]) for name in args.owned]
    rows.append((args.pin_layer, [(0.0, margin, width, height - margin)] +
                 kept(shapes.get(args.pin_layer, []), north_south, args.pin_layer)))
    blockages = []
    open_tracks = 0
    core_tracks = 0
    # A signal pin on the track layer in the east or west margin continues
    # on its track as the partition's own wire, which the margin's clip cut
    # at the core's edge, where the track's blockage began: every top wire
    # that ended on such a pin touched the blockage at the pin's inner end
    # (the top's route-8 and route-6b kept 320 and 322 end-of-line
    # keep-outs there to the router's end, at the lanes' pins of event
    # data and counter updates). The track's blockage now starts two
    # pitches past the pin's own wire, or at the partition's next shape on
    # that track if that is nearer, and at most two pitches inside the
    # core's edge. Where the pin's wire runs on into the core, those two
    # pitches of it are left out of the port and of the blockages (49
    # pins of route-7's lane): too short for a via's landing beside the
    # blockage, and joining them to the port would change the abstract's
    # pins, which restarts the top from its floorplan.
    track_span = {}
    if args.every:
        on_track = {}
        for rect in shapes[args.track_layer]:
            index = round(((rect[1] + rect[3]) / 2 - args.first_track) / args.pitch)
            on_track.setdefault(index, []).append(rect)
        for rect, name in pins.get(args.track_layer, []):
            west = rect[2] <= margin + 1e-6
            east = rect[0] >= width - margin - 1e-6
            if not (west or east):
                continue
            index = round(((rect[1] + rect[3]) / 2 - args.first_track) / args.pitch)
            track = sorted(on_track.get(index, []), key=lambda r: r[0], reverse=east)
            low, high = rect[0], rect[2]
            for other in track:
                if other[0] <= high + 1e-6 and low - 1e-6 <= other[2]:
                    low, high = min(low, other[0]), max(high, other[2])
            start, end = track_span.get(index, (core[0], core[2]))
            if west:
                following = [other[0] for other in track if other[0] > high + 1e-6]
                start = max(core[0], min(following + [high + 2 * args.pitch, core[0] + 2 * args.pitch]))
            else:
                following = [other[2] for other in track if other[2] < low - 1e-6]
                end = min(core[2], max(following + [low - 2 * args.pitch, core[2] - 2 * args.pitch]))
            track_span[index] = (start, end)
        for index in range(args.tracks):
            position = args.first_track + index * args.pitch
            inside = core[1] < position - args.width / 2 and position + args.width / 2 < core[3]
            if not inside or index in pin_tracks:
                continue
            core_tracks += 1
            if index % args.every == 0:
                open_tracks += 1
            else:
                start, end = track_span.get(index, (core[0], core[2]))
                if start < end:
                    blockages.append((start, position - args.width / 2, end, position + args.width / 2))
        # The margins along the north and south edges too: the lane routes
        # M6 wires there (57 shapes in route-7's south margin), and the
        # top, which saw none of them, put its wires to the lane's south
        # pins on M6 across them, where the GDS joined them (sign-off's
        # LVS on the top's route-8: 24 shorts between nets into lane pins).
        blockages += kept(shapes[args.track_layer], east_west + north_south, args.track_layer)
    else:
        rows.append((args.track_layer, [(margin, 0.0, width - margin, height)] +
                     kept(shapes[args.track_layer], east_west, args.track_layer)))
    replaced = set(args.owned) | {args.pin_layer, args.track_layer}
    rows.extend((name, rects) for name, rects in shapes.items() if name not in replaced)

    lines = ["  OBS"]
    for name, rects in rows:
        lines.append(f"    LAYER {name} ;")
        lines.extend(f"      RECT {' '.join(fmt(value) for value in rect)} ;" for rect in rects)
    lines.append("  END")
    out = text[:obs.start()] + "\n".join(lines) + "\n" + text[obs.end():]
    out = join_pins(out, joined)
    open(args.out, "w").write(out)
    if args.blockages:
        with open(args.blockages, "w") as stream:
            stream.write(f"# {args.track_layer} blockages of the partition, um from its origin, "
                         f"written by abstract_obs.py\n")
            stream.write(f"# open {open_tracks} of {core_tracks} signal tracks\n")
            stream.writelines(f"{' '.join(fmt(value) for value in rect)}\n" for rect in blockages)
    print(f"abstract_obs: {sum(len(r) for r in shapes.values())} shapes replaced by "
          f"{sum(len(r) for _, r in rows)}; {len(blockages)} {args.track_layer} blockages for the top, "
          f"{len(pin_tracks)} supply tracks left open, "
          f"{sum(len(r) for r in joined.values())} margin shapes joined to {len(joined)} pins")


if __name__ == "__main__":
    main()
