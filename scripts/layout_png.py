# ---------------------------------------------------------------------------
# layout_png.py    small layout picture of a placed or routed block
# ---------------------------------------------------------------------------
# Run as: openroad -python -exit scripts/layout_png.py --odb X.odb --png Y.png

import argparse
import struct
import sys
import zlib

import numpy as np
import odb


# ---------------------------------------------------------------------------
# Arguments and database
# ---------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--png", required=True)
parser.add_argument("--width", type=int, default=640)
parser.add_argument("--congestion", help="global-route congestion report to mark in orange")
parser.add_argument("--units", action="store_true", help="colour the cells of each top-level unit")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
die = block.getDieArea()

scale = arguments.width / die.dx()
height = int(die.dy() * scale) + 1
image = np.full((height, arguments.width, 3), 255, dtype=np.uint8)


def fill(box, colour, blend=1.0):
    x0 = int((box.xMin() - die.xMin()) * scale)
    x1 = max(x0 + 1, int((box.xMax() - die.xMin()) * scale))
    y0 = int((box.yMin() - die.yMin()) * scale)
    y1 = max(y0 + 1, int((box.yMax() - die.yMin()) * scale))
    rows = slice(height - y1, height - y0)
    region = image[rows, x0:x1].astype(float)
    image[rows, x0:x1] = (region * (1.0 - blend) + np.array(colour) * blend).astype(np.uint8)


# ---------------------------------------------------------------------------
# Cell density, macros, blockages, pins
# ---------------------------------------------------------------------------

density = np.zeros((height, arguments.width))
for instance in block.getInsts():
    master = instance.getMaster()
    if master.isBlock() or not instance.isPlaced():
        continue
    x, y = instance.getLocation()
    column = min(arguments.width - 1, int((x - die.xMin()) * scale))
    row = min(height - 1, int((y - die.yMin()) * scale))
    density[height - 1 - row, column] += master.getWidth() * master.getHeight()

pixel_area = (1.0 / scale) ** 2
shade = np.clip(density / pixel_area, 0.0, 1.0)
image[:] = (image * (1.0 - 0.75 * shade[..., None]) + np.array([60, 60, 60]) * 0.75 * shade[..., None]).astype(np.uint8)

# Cells of the top-level units, each in its own colour; the rest grey
UNIT_COLOURS = {
    "g_lane[0]": (220, 0, 0), "g_lane[1]": (0, 160, 0), "u_line_buffer": (0, 0, 230),
    "u_slope_ingress": (255, 140, 0), "u_run_encoder": (160, 0, 160), "u_run_labeler": (0, 170, 170),
    "u_feature_accumulator": (120, 120, 0), "u_lane_feed": (0, 0, 0), "u_apb_regs": (255, 0, 255),
}
if arguments.units:
    for instance in block.getInsts():
        if instance.getMaster().isBlock() or not instance.isPlaced():
            continue
        unit = instance.getName().replace("\\", "").split(".")[0]
        fill(instance.getBBox(), UNIT_COLOURS.get(unit, (170, 170, 170)))
    for unit, colour in UNIT_COLOURS.items():
        print(f"layout_png: {unit} {colour}", file=sys.stderr)

for blockage in block.getBlockages():
    fill(blockage.getBBox(), (220, 60, 60), 0.35)

for instance in block.getInsts():
    if instance.getMaster().isBlock():
        fill(instance.getBBox(), (70, 110, 200), 0.85)

for terminal in block.getBTerms():
    for pin in terminal.getBPins():
        for box in pin.getBoxes():
            fill(box, (0, 160, 0))

# Overflowing global-route tiles, from the router's report in microns
if arguments.congestion:
    import re
    units = block.getDbUnitsPerMicron()
    marked = 0
    with open(arguments.congestion) as report:
        for line in report:
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x0, y0, x1, y1 = (int(float(value) * units) for value in match.groups())
                fill(odb.Rect(x0, y0, x1, y1), (255, 140, 0), 0.8)
                marked += 1
    print(f"layout_png: {marked} congested tiles marked", file=sys.stderr)

image[0, :] = image[-1, :] = 0
image[:, 0] = image[:, -1] = 0


# ---------------------------------------------------------------------------
# PNG
# ---------------------------------------------------------------------------

def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)


raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
header = struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0)
with open(arguments.png, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", header))
    output.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    output.write(chunk(b"IEND", b""))

print(f"layout_png: {arguments.png} {arguments.width} x {height}", file=sys.stderr)
