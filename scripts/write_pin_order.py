#!/usr/bin/env python3
"""Write the pin order of the routed block: every signal pin by the die edge it lies on.

usage: write_pin_order.py FINAL.def PINS.csv [--inset UM]

The edges are those of the die outline, named bottom, right, top and left
after the side of the box they lie on, and notch_lower, notch_left (or
notch_upper, notch_right) for the two edges of an L's notch. Rows follow the
outline anticlockwise from the bottom edge. The position is the centre of
the pin along its edge, from the edge's west or south end, and the width is
the pin's extent along the edge. A pin must lie within --inset um (0.2) of
exactly one edge. Anything in the PINS section that is not understood fails.
"""
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_path")
parser.add_argument("csv_path")
parser.add_argument("--inset", type=float, default=0.2)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"pin order: FAIL, {message}")


def statements(lines):
    words = []
    for line in lines:
        for word in line.split():
            words.append(word)
            if word == ";":
                yield words
                words = []
    if words:
        fail(f"statement without ';': {' '.join(words[:12])}")


# Header and PINS section
units = None
outline = None
pins_expected = None
pin_lines = []
try:
    source = open(arguments.def_path)
except OSError as error:
    fail(f"cannot read {arguments.def_path}: {error.strerror}")
with source:
    for line in source:
        stripped = line.strip()
        if stripped.startswith("#") or not stripped:
            continue
        if pins_expected is None:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", stripped)
            if match:
                units = int(match.group(1))
            elif stripped.startswith("DIEAREA"):
                while not stripped.endswith(";"):
                    stripped += " " + next(source).strip()
                outline = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", stripped)]
            elif stripped.startswith("PINS "):
                match = re.fullmatch(r"PINS (\d+) ;", stripped)
                if not match:
                    fail(f"unparsed line: {stripped}")
                pins_expected = int(match.group(1))
        elif stripped == "END PINS":
            break
        else:
            pin_lines.append(stripped)
    else:
        fail(f"no complete PINS section in {arguments.def_path}")
if units is None or not outline:
    fail(f"no UNITS or DIEAREA in {arguments.def_path}")

# Outline
if len(outline) == 2:
    (x1, y1), (x2, y2) = outline
    outline = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
area = sum(x1 * y2 - x2 * y1 for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]))
if area < 0:
    outline.reverse()
xs = [x for x, _ in outline]
ys = [y for _, y in outline]
left, bottom, right, top = min(xs), min(ys), max(xs), max(ys)
if len(outline) not in (4, 6):
    fail(f"the die outline has {len(outline)} corners, neither a rectangle nor an L")
inner = [(x, y) for x, y in outline if left < x < right and bottom < y < top]
missing = [corner for corner in ((left, bottom), (right, bottom), (right, top), (left, top)) if corner not in outline]
if len(outline) == 6 and (len(inner) != 1 or len(missing) != 1):
    fail("the die outline is not an L")
notch = None
if inner:
    (inner_x, inner_y), (corner_x, corner_y) = inner[0], missing[0]
    notch = (min(inner_x, corner_x), min(inner_y, corner_y), max(inner_x, corner_x), max(inner_y, corner_y))

edges = []
for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
    if x1 != x2 and y1 != y2:
        fail(f"die edge ({x1} {y1}) to ({x2} {y2}) is not horizontal or vertical")
    horizontal = y1 == y2
    if (x1, y1) in inner or (x2, y2) in inner:
        if horizontal:
            name = "notch_lower" if y1 == notch[1] else "notch_upper"
        else:
            name = "notch_left" if x1 == notch[0] else "notch_right"
    elif horizontal:
        name = "bottom" if y1 == bottom else "top"
    else:
        name = "left" if x1 == left else "right"
    # Anticlockwise, so the die lies to the left of each edge
    if horizontal:
        inward = 1 if x2 > x1 else -1
    else:
        inward = -1 if y2 > y1 else 1
    edges.append({"name": name, "horizontal": horizontal, "level": y1 if horizontal else x1,
                  "start": min(x1, x2) if horizontal else min(y1, y2),
                  "end": max(x1, x2) if horizontal else max(y1, y2), "inward": inward})
first = next((index for index, edge in enumerate(edges) if edge["name"] == "bottom"), 0)
edges = edges[first:] + edges[:first]

# Pins
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
}


def number(words, index):
    try:
        return int(words[index])
    except (IndexError, ValueError):
        fail(f"expected a number at word {index} of: {' '.join(words)}")


def point(words, index):
    if words[index:index + 1] != ["("] or words[index + 3:index + 4] != [")"]:
        fail(f"expected a point at word {index} of: {' '.join(words)}")
    return number(words, index + 1), number(words, index + 2)


pins = []
count = 0
for words in statements(pin_lines):
    if words[0] != "-" or len(words) < 3:
        fail(f"unparsed pin: {' '.join(words)}")
    count += 1
    pin = {"name": words[1], "direction": "", "use": "SIGNAL", "ports": []}
    port = None
    index = 2
    while words[index] != ";":
        if words[index] != "+":
            fail(f"unparsed word '{words[index]}' in pin {pin['name']}")
        keyword = words[index + 1]
        index += 2
        if keyword in ("NET", "DIRECTION", "USE"):
            pin[keyword.lower()] = words[index]
            index += 1
        elif keyword == "SPECIAL":
            pass
        elif keyword == "PORT":
            port = {"shapes": [], "place": None}
            pin["ports"].append(port)
        elif keyword == "LAYER":
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            layer = words[index]
            index += 1
            while words[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                number(words, index + 1)
                index += 2
            port["shapes"].append((layer, point(words, index), point(words, index + 4)))
            index += 8
        elif keyword in ("PLACED", "FIXED", "COVER"):
            if port is None:
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
            orientation = words[index + 4] if index + 4 < len(words) else ""
            if orientation not in ORIENTATIONS:
                fail(f"pin {pin['name']} has orientation '{orientation}', which this script does not handle")
            port["place"] = (point(words, index), orientation)
            index += 5
        else:
            fail(f"unparsed keyword '{keyword}' in pin {pin['name']}")
    pins.append(pin)
if count != pins_expected:
    fail(f"PINS gives {pins_expected} pins, the section holds {count}")

rows = []
for pin in pins:
    if pin["use"] in ("POWER", "GROUND"):
        continue
    if not pin["ports"]:
        fail(f"pin {pin['name']} has no shape")
    for port in pin["ports"]:
        if port["place"] is None or not port["shapes"]:
            fail(f"pin {pin['name']} is not placed or has no shape")
        (place_x, place_y), orientation = port["place"]
        for layer, corner_a, corner_b in port["shapes"]:
            corners = [ORIENTATIONS[orientation](*corner) for corner in (corner_a, corner_b)]
            x1, x2 = sorted(place_x + x for x, _ in corners)
            y1, y2 = sorted(place_y + y for _, y in corners)
            matches = []
            for order, edge in enumerate(edges):
                low, high = (x1, x2) if edge["horizontal"] else (y1, y2)
                near, far = (y1, y2) if edge["horizontal"] else (x1, x2)
                inset = (near - edge["level"]) if edge["inward"] > 0 else (edge["level"] - far)
                if low >= edge["start"] and high <= edge["end"] and 0 <= inset <= arguments.inset * units:
                    matches.append((order, edge, low, high, inset))
            if len(matches) != 1:
                where = f"({x1 / units:.3f} {y1 / units:.3f}) ({x2 / units:.3f} {y2 / units:.3f})"
                fail(f"pin {pin['name']} at {where} lies on {len(matches)} edges, not one")
            order, edge, low, high, inset = matches[0]
            rows.append((order, (low + high) / 2 - edge["start"], edge["name"], pin["name"], pin["direction"].lower(),
                         layer, high - low, inset))

rows.sort(key=lambda row: (row[0], row[1], row[3]))
with open(arguments.csv_path, "w", newline="") as target:
    writer = csv.writer(target)
    writer.writerow(["edge", "pin", "direction", "layer", "position_um", "width_um", "inset_um"])
    for _, position, edge, name, direction, layer, width, inset in rows:
        writer.writerow([edge, name, direction, layer, f"{position / units:.3f}", f"{width / units:.3f}", f"{inset / units:.3f}"])
counts = ", ".join(f"{edge['name']} {sum(1 for row in rows if row[2] == edge['name'])}" for edge in edges)
print(f"{arguments.csv_path}: {len(rows)} signal pins, {counts}")
