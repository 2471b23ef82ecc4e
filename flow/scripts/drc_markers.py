#!/usr/bin/env python3
"""Sort the detailed router's markers by layer and by where they lie in the floorplan."""
import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="the router's DRC report (5_route_drc.rpt)")
parser.add_argument("--macro-rows", default="", help="y ranges of the macro row, as LOW:HIGH[,LOW:HIGH] in um")
parser.add_argument("--strap-offset", type=float, default=1.168, help="x of the first VDD strap's centre, in um")
parser.add_argument("--strap-pitch", type=float, default=5.376)
parser.add_argument("--strap-pair", type=float, default=0.256, help="VDD to VSS strap distance, in um")
parser.add_argument("--near", type=float, default=0.3, help="how close to a strap column counts as at a stack")
arguments = parser.parse_args()

bands = []
for text in filter(None, arguments.macro_rows.split(",")):
    low, high = text.split(":")
    bands.append((float(low), float(high)))

marker = re.compile(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")
kinds = collections.Counter()
places = collections.Counter()
kind = None
total = 0
with open(arguments.report) as report:
    for line in report:
        if line.startswith("violation type:"):
            kind = line.split(":", 1)[1].strip()
            continue
        found = marker.search(line)
        if not found:
            continue
        if kind is None:
            sys.exit(f"drc_markers: marker without a type: {line.strip()}")
        x0, y0, x1, y1 = (float(value) for value in found.groups()[:4])
        layer = found.group(5)
        x = (x0 + x1) / 2
        y = (y0 + y1) / 2
        total += 1
        kinds[(layer, kind)] += 1

        # distance to the nearest VDD or VSS strap column
        phase = (x - arguments.strap_offset) % arguments.strap_pitch
        distance = min(phase, abs(phase - arguments.strap_pair), arguments.strap_pitch - phase)
        over_macros = any(low <= y <= high for low, high in bands)
        where = "macro row" if over_macros else "cell rows"
        column = "at a stack column" if distance <= arguments.near else "elsewhere"
        places[(layer, where, column)] += 1
        kind = None

if total == 0:
    sys.exit("drc_markers: no marker read")

print(f"markers: {total}")
print("by layer and type:")
for (layer, name), count in sorted(kinds.items(), key=lambda item: -item[1]):
    print(f"  {layer:4} {name:28} {count:7}")
print(f"by layer and place (stack column: within {arguments.near} um of a strap centre):")
for (layer, where, column), count in sorted(places.items()):
    print(f"  {layer:4} {where:10} {column:18} {count:7}")
