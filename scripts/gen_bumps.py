#!/usr/bin/env python3
"""Write the drop analysis feed points: one bump every 50 um on each supply's M9 straps.

usage: gen_bumps.py FINAL.def signoff/acq_engine.bumps.toml

The chip's bumps sit 50 um apart on each rail. Each net's M9 straps are 25 um
apart, so a bump lands on every other strap of its net, every 50 um along
it. The VSS bumps are moved 25 um along the strap from the VDD ones, which
makes a chequered array.
"""
import re
import sys

PITCH = 50.0
FIRST_Y = {"VDD": 25.0, "VSS": 50.0}

def_path, toml_path = sys.argv[1], sys.argv[2]
text = open(def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M).group(1)

straps = {}
for block in re.split(r"^\s*- ", special, flags=re.M)[1:]:
    net = block.split()[0]
    for x0, y0, x1, y1 in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
        if x0 == x1:
            straps.setdefault(net, []).append((int(x0) / units, int(y0) / units, int(y1) / units))

lines = ["# Drop analysis feed points, written by scripts/gen_bumps.py from the final DEF", "[power]"]
for net in ("VDD", "VSS"):
    if net not in straps:
        sys.exit(f"no M9 straps of {net} in {def_path}")
    columns = sorted(straps[net])
    points = []
    for index, (x, bottom, top) in enumerate(columns):
        if index % 2:
            continue
        y = FIRST_Y[net]
        while y <= top - 1.0:
            if y >= bottom + 1.0:
                points.append(f'["M9", {x:.3f}, {y:.3f}]')
            y += PITCH
    lines.append(f"sources.{net} = [{', '.join(points)}]")
open(toml_path, "w").write("\n".join(lines) + "\n")
print(f"{toml_path}: " + ", ".join(f"{net} {len(straps[net])} straps" for net in ("VDD", "VSS")))
