#!/usr/bin/env python3
"""Fail where a partition's abstract covers an M6 track that the top reserves.

The reserved tracks are every third M6 track of the partition's own track
grid (index 0, 3, 6 and so on), read from the partition's final DEF.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the partition's abstract")
parser.add_argument("--def", dest="def_file", required=True, help="the partition's final DEF")
parser.add_argument("--blockages", required=True, help="the partition's M6 blockages that the top places")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layer", default="M6")
parser.add_argument("--every", type=int, default=3)
args = parser.parse_args()


def fail(message):
    print(f"reserved tracks: FAIL {message}")
    sys.exit(1)


tech = open(args.tech_lef).read()
layer = re.search(rf"^LAYER {args.layer}\s*$(.*?)^END {args.layer}\s*$", tech, re.M | re.S)
if not layer:
    fail(f"no layer {args.layer} in {args.tech_lef}")
width = re.search(r"^\s*WIDTH ([\d.]+) ;", layer.group(1), re.M)
if not width:
    fail(f"no width of {args.layer} in {args.tech_lef}")
half_width = float(width.group(1)) / 2

design = open(args.def_file).read()
units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", design)
tracks = re.findall(rf"^TRACKS Y (-?\d+) DO (\d+) STEP (\d+) LAYER {args.layer} ;", design, re.M)
if not units or len(tracks) != 1:
    fail(f"expected one TRACKS Y pattern of {args.layer} and the units in {args.def_file}, found {len(tracks)}")
scale = float(units.group(1))
start, count, step = (int(value) for value in tracks[0])
reserved = [(start + index * step) / scale for index in range(0, count, args.every)]

abstract = open(args.lef).read()
macros = re.findall(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", abstract, re.M | re.S)
if len(macros) != 1:
    fail(f"expected one macro in {args.lef}, found {len(macros)}")
name, body = macros[0]

# every rectangle on the layer, in pins and obstructions alike
shapes = []
current = None
for line in body.splitlines():
    words = line.split()
    if not words:
        continue
    if words[0] == "LAYER":
        current = words[1]
    elif words[0] == "RECT" and current == args.layer:
        x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
        shapes.append((x_low, y_low, x_high, y_high))
    elif words[0] in ("PIN", "OBS", "END"):
        current = None

# and every blockage that the top places over the partition
try:
    lines = open(args.blockages).read().splitlines()
except OSError as error:
    fail(f"cannot read {args.blockages}: {error}")
blockages = [line for line in lines if line.strip() and not line.startswith("#")]
if not blockages:
    fail(f"no blockages in {args.blockages}")
for line in blockages:
    try:
        shapes.append(tuple(float(value) for value in line.split()[:4]))
    except ValueError:
        fail(f"unreadable blockage line in {args.blockages}: {line}")

covered = []
for x_low, y_low, x_high, y_high in shapes:
    for y in reserved:
        if y_low < y + half_width and y_high > y - half_width:
            covered.append((y, (x_low, y_low, x_high, y_high)))
if covered:
    for y, box in covered[:10]:
        print(f"reserved tracks: {args.layer} track at y {y:.3f} covered by {box}")
    fail(f"{len(covered)} shapes of {name} cover reserved {args.layer} tracks")
print(f"reserved tracks: PASS {name}, {len(reserved)} reserved {args.layer} tracks open, "
      f"{len(shapes)} {args.layer} shapes in the abstract and its blockages")
