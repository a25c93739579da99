import argparse
import re
import struct
import sys
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--prefix", required=True, help="instances drawn in red")
parser.add_argument("--nets", help="file of net names whose routes are drawn in yellow")
parser.add_argument("--scale", type=float, default=5.0, help="pixels per micron")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    sys.exit(f"layout_overlay: FAIL {text}")


sizes = {}
for path in arguments.lef:
    for master, width, height in re.findall(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(),
                                            re.M | re.S):
        sizes[master] = (float(width), float(height))
text = open(arguments.def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
if not die:
    fail(f"{arguments.def_file} has no die area")
width_um = float(die.group(3)) / units
height_um = float(die.group(4)) / units
scale = arguments.scale
image = numpy.zeros((int(height_um * scale) + 1, int(width_um * scale) + 1, 3), dtype=numpy.uint8)


def box(x0, y0, x1, y1, colour):
    rows = image.shape[0]
    c0, c1 = int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))
    r0, r1 = rows - max(int(y0 * scale) + 1, int(y1 * scale)), rows - int(y0 * scale)
    image[max(r0, 0):max(r1, 0), max(c0, 0):max(c1, 0)] = colour


section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
if not section:
    fail(f"{arguments.def_file} has no components")
highlighted = []
count = 0
for name, master, x, y, orient in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM|LOCKED) "
                                             r"\( (-?\d+) (-?\d+) \) (\S+)", section.group(1), re.M):
    if master not in sizes:
        fail(f"no LEF gives the size of {master}")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = float(x) / units, float(y) / units
    count += 1
    if master.startswith("fake"):
        box(x, y, x + width, y + height, (120, 170, 90))
    elif master.startswith("FILL") or master.startswith("TAP"):
        continue
    elif name.startswith(arguments.prefix):
        highlighted.append((x, y, width, height))
    else:
        box(x, y, x + width, y + height, (90, 90, 90))
if count == 0:
    fail("no placed components were read")
for x, y, width, height in highlighted:
    box(x - 0.3, y - 0.3, x + width + 0.3, y + height + 0.3, (235, 40, 40))

drawn = 0
if arguments.nets:
    wanted = {line.strip() for line in open(arguments.nets) if line.strip()}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    for block in section.group(1).split(";"):
        match = re.match(r"\s*- (\S+)", block)
        if not match or match.group(1).replace("\\", "") not in wanted:
            continue
        drawn += 1
        for route in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            points = []
            for px, py in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", route):
                last = points[-1] if points else (0, 0)
                points.append((last[0] if px == "*" else float(px) / units, last[1] if py == "*" else float(py) / units))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                box(min(x0, x1) - 0.25, min(y0, y1) - 0.25, max(x0, x1) + 0.25, max(y0, y1) + 0.25, (250, 220, 40))
    if drawn == 0:
        fail(f"none of the {len(wanted)} nets of {arguments.nets} is in {arguments.def_file}")

rows = b"".join(b"\x00" + row.tobytes() for row in image)
with open(arguments.out, "wb") as handle:
    def chunk(kind, data):
        handle.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
    handle.write(b"\x89PNG\r\n\x1a\n")
    chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
    chunk(b"IDAT", zlib.compress(rows, 9))
    chunk(b"IEND", b"")
print(f"layout_overlay: {len(highlighted)} {arguments.prefix}* cells and {drawn} nets drawn over {count} cells")
