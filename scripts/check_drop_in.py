#!/usr/bin/env python3
"""Fail unless a block's abstract can take the place of another's.

usage: check_drop_in.py NEW.lef OLD.lef

Both abstracts must hold one macro of the same name, size, origin and
obstructions, and the same signal and supply pins in the same order, each
with the same direction, use, layers and rectangles. Every difference is
listed. A statement that the reader does not know fails.
"""
import re
import sys

if len(sys.argv) != 3:
    sys.exit(__doc__)


def fail(message):
    print(f"drop-in: FAIL, {message}")
    sys.exit(1)


def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{path}: {len(macros)} macros, expected one")
    name, body = macros[0]
    abstract = {"name": name, "header": [], "pins": [], "obstructions": []}
    lines = [line.strip() for line in body.splitlines() if line.strip() and not line.strip().startswith("#")]
    index = 0
    while index < len(lines):
        line = lines[index]
        if re.match(r"(FOREIGN|CLASS|SIZE|ORIGIN|SYMMETRY|SITE) ", line):
            abstract["header"].append(line)
            index += 1
        elif line.startswith("PIN "):
            pin = line.split()[1]
            end = lines.index(f"END {pin}", index)
            shapes = []
            layer = None
            attributes = []
            for item in lines[index + 1:end]:
                if item.startswith("LAYER "):
                    layer = item.split()[1]
                elif item.startswith(("RECT ", "POLYGON ")):
                    words = item.rstrip(" ;").split()
                    shapes.append((layer, words[0], tuple(float(value) for value in words[1:])))
                elif re.match(r"(DIRECTION|USE|SHAPE) ", item):
                    attributes.append(item)
                elif item not in ("PORT", "END"):
                    fail(f"{path}: pin {pin}: unknown statement '{item}'")
            abstract["pins"].append((pin, tuple(attributes), tuple(shapes)))
            index = end + 1
        elif line == "OBS":
            end = lines.index("END", index)
            layer = None
            for item in lines[index + 1:end]:
                if item.startswith("LAYER "):
                    layer = item.split()[1]
                elif item.startswith(("RECT ", "POLYGON ")):
                    words = item.rstrip(" ;").split()
                    abstract["obstructions"].append((layer, words[0], tuple(float(value) for value in words[1:])))
                else:
                    fail(f"{path}: obstruction: unknown statement '{item}'")
            index = end + 1
        else:
            fail(f"{path}: unknown statement '{line}'")
    return abstract


new = read(sys.argv[1])
old = read(sys.argv[2])
faults = []
if new["name"] != old["name"]:
    faults.append(f"macro {new['name']} against {old['name']}")
if new["header"] != old["header"]:
    faults.append(f"outline {new['header']} against {old['header']}")
if sorted(new["obstructions"]) != sorted(old["obstructions"]):
    faults.append("obstructions differ")
new_names = [pin[0] for pin in new["pins"]]
old_names = [pin[0] for pin in old["pins"]]
if new_names != old_names:
    faults.append(f"pin names or order differ ({len(new_names)} against {len(old_names)} pins)")
old_pins = {pin[0]: pin for pin in old["pins"]}
for pin in new["pins"]:
    if pin[0] in old_pins and pin != old_pins[pin[0]]:
        faults.append(f"pin {pin[0]}: {pin[1:]} against {old_pins[pin[0]][1:]}")
for fault in faults:
    print(f"  {fault}")
if faults:
    fail(f"{len(faults)} differences between {sys.argv[1]} and {sys.argv[2]}")
print(f"drop-in: PASS, {len(new_names)} pins, {new['header'][2] if len(new['header']) > 2 else new['header']}, "
      f"{len(new['obstructions'])} obstruction shapes as in {sys.argv[2]}")
