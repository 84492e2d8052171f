#!/usr/bin/env python3
"""Layout picture of a placed or routed DEF: cells coloured by unit, SRAMs, spare cells and the outline.

usage: layout_picture.py DESIGN.def OUT.png [pixels per um] [--used=SPARE,SPARE,...]

Spare cells named under --used (those an ECO connected) get red rings.
"""
import re
import struct
import sys
import zlib

import numpy as np

UNIT_COLOURS = [
    (r"^g_group\[\d+\]\.", (60, 170, 60)),
    (r"^u_fft\.", (60, 90, 220)),
    (r"^u_rotate\.", (0, 190, 200)),
    (r"^u_peak\.", (200, 60, 200)),
    (r"^u_sample_in\.g_region\[\d+\]\.(leaf_|u_leaf_gate)", (250, 140, 0)),
    (r"^u_sample_in\.", (220, 40, 40)),
    (r"^u_code_gen\.", (240, 200, 0)),
    (r"^u_seq\.", (150, 80, 30)),
    (r"^u_regs\.", (120, 120, 120)),
]
OTHER = (190, 190, 190)
SPARE = (0, 0, 0)
USED_SPARE = (230, 0, 0)
SRAM = (40, 40, 40)
BACKGROUND = (255, 255, 255)
OUTSIDE = (225, 225, 235)
SRAM_SIZES = {"fakeram_256x128": (16.72, 84.0), "fakeregfile_128x64": (8.36, 33.6),
              "fakeregfile_64x64": (8.36, 28.0)}


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA ([^;]*);", text).group(1).replace("(", " ").replace(")", " ").split()]
    outline = list(zip(die[0::2], die[1::2]))
    components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    cells = []
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S):
        name, master, x, y, orient = match.groups()
        cells.append((name.replace("\\", ""), master, float(x) / units, float(y) / units, orient))
    return outline, cells


def inside(outline, x, y):
    count = 0
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            count += 1
    return count % 2 == 1


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    used = set()
    arguments = []
    for argument in sys.argv[1:]:
        if argument.startswith("--used="):
            used.update(name for name in argument[len("--used="):].split(",") if name)
        else:
            arguments.append(argument)
    def_path, png_path = arguments[0], arguments[1]
    scale = float(arguments[2]) if len(arguments) > 2 else 2.0
    outline, cells = read_def(def_path)
    width = max(x for x, _ in outline)
    height = max(y for _, y in outline)
    columns, rows = int(width * scale) + 1, int(height * scale) + 1
    image = np.zeros((rows, columns, 3), dtype=np.uint8)
    image[:] = OUTSIDE
    for row in range(rows):
        y = (rows - 1 - row) / scale
        for column in range(columns):
            if inside(outline, column / scale, y):
                image[row, column] = BACKGROUND
    patterns = [(re.compile(pattern), colour) for pattern, colour in UNIT_COLOURS]
    spares = []
    for name, master, x, y, orient in cells:
        if name.startswith("spare_"):
            spares.append((x, y, name in used))
            used.discard(name)
            continue
        if master in SRAM_SIZES:
            w, h = SRAM_SIZES[master]
            r0, r1 = rows - 1 - int((y + h) * scale), rows - 1 - int(y * scale)
            image[max(r0, 0):r1 + 1, int(x * scale):int((x + w) * scale) + 1] = SRAM
            continue
        if re.match(r"(TAPCELL|FILLER|DECAP|PHY_)", master) or master.startswith(("TAPCELL", "FILL")):
            continue
        colour = next((c for p, c in patterns if p.search(name)), OTHER)
        row, column = rows - 1 - int((y + 0.135) * scale), int((x + 0.1) * scale)
        if 0 <= row < rows and 0 <= column < columns:
            image[row, column] = colour

    if used:
        sys.exit(f"layout picture: no spare cell named {', '.join(sorted(used))}")

    # Spare cells as rings, drawn last so they stay visible, the used ones
    # larger and on top
    for x, y, in_use in sorted(spares, key=lambda spare: spare[2]):
        row, column = rows - 1 - int((y + 0.135) * scale), int((x + 0.1) * scale)
        reach = 7 if in_use else 4
        for dr in range(-reach, reach + 1):
            for dc in range(-reach, reach + 1):
                if max(abs(dr), abs(dc)) >= reach - 1 and 0 <= row + dr < rows and 0 <= column + dc < columns:
                    image[row + dr, column + dc] = USED_SPARE if in_use else SPARE
    write_png(png_path, image)


main()
